West order bench
================

Release 1.3 adds ``STATUS.WEST_ORDER`` and ``PARAMS.REVISION`` as a patch,
``eco/west_order.patch``, to the RTL, model, case generator, testbench and
``design.json``. This record gives the testbench runs of the patched copy
that ``make eco-src ECO=west_order`` writes, made with the sign-off command
1.6d and the ECO's configuration ``signoff/psr_top_west_order.toml``.

The patched bench adds three cases (``order_west_only``,
``order_local_only`` and ``order_both``), a core reset with ``WEST_ORDER``
set, and ``PARAMS`` checks in every run. The sign-off command takes twelve
runs at most and release 1.2's list already has twelve, so the new cases run
at the end of the ``order`` run. The copy's ``design.json`` names that run
``+test=west_order`` in place of ``+test=order``. The testbench description
(WEST_ORDER and REVISION) gives the steps.

Runs
----

=========================================== ============================ ==========================
command                                     folder (``--out``)           result
=========================================== ============================ ==========================
``--only lock,design,bench``                ``build/signoff/h1_bench``   PARTIAL, lock, design and
                                                                         bench pass, 12 of 12 runs
``--only lock,design,bench,coverage,``      ``build/signoff/h1_mutants`` PARTIAL, all five pass
``mutants``
``--only design,bench`` on release 1.2's    ``build/signoff/``           FAIL, 0 of 12 runs pass
RTL                                         ``h1_bench_on_1_2``
=========================================== ============================ ==========================

Each command is ``signoff run CONFIG ... -j 4 --out FOLDER`` from the
project's root, with ``CONFIG`` the ECO's configuration except in the last
row. The bench reports the new run as ``run/test=west_order: BENCH PASS``,
and its log ends with these lines::

    core reset after WEST_ORDER: STATUS 00000004 from read 3, the first to reach the core
    RUN test=west_order seed=1: 20268 checks, 0 errors, 4009 core cycles, 832 rows taken, 800 east rows
    BENCH PASS

The coverage and mutant run gave:

================================ ======================= =======================
figure                           release 1.1 ECO         release 1.3 ECO
================================ ======================= =======================
bench runs passed                12 of 12                12 of 12
checks of the order run          15,290 (``order``)      20,268 (``west_order``)
lines covered                    432 of 432              434 of 434
branches covered                 179 of 180              179 of 180
mutants caught                   29 of 30                29 of 30
control mutants caught           19 of 20                19 of 20
================================ ======================= =======================

The release 1.1 column is that of the testbench description (Mutants). The
branch left is the test-mode bypass of ``psr_reset_sync``. One mutant of
the draw is in the new logic (the reset value of ``error_west_order``
inverted), and ``test=config`` caught it, since its first ``STATUS`` read
after reset gave bit 7. Six changes of the new logic, made in a scratch copy
of the patched RTL and listed in the testbench description, each failed the
``west_order`` run.

Release 1.2's RTL
-----------------

The patched bench must fail on the RTL that it replaces. We made a second
copy under ``build/west_order_on_1_2`` as ``make eco-src`` does, with the
patch applied and the release's own ``rtl/`` copied back over it, generated
its cases with the patched generator, wrote its ``design.json`` with
``scripts/eco_design.py``, and ran the bench on it with a configuration that
differs from the ECO's only in ``design``. Every run fails, first on
``PARAMS``::

    fail run/test=workload: BENCH FAIL, after: 58000 ERROR PARAMS gives REVISION 0, expected 3

The ``west_order`` run gives 29 errors, and its first lines show the
``WEST_ORDER`` checks failing as well::

    59000 ERROR PARAMS gives REVISION 0, expected 3
    87000 ERROR PARAMS changed to 00061610
    189000 ERROR case order_local: PARAMS 00061610, the model gives 03061610
    473000 ERROR case order_west: PARAMS 00061610, the model gives 03061610
    591000 ERROR wrong west tags: STATUS 0000000e, expected 0000008e
    671000 ERROR case order_rows: PARAMS 00061610, the model gives 03061610
    855000 ERROR order_rows, row 39 held in P1 for its west row: STATUS 0000000e, expected 0000008e
    1589000 ERROR order_rows, row 42 held in P1 for its west row: WEST_ORDER 0 during the hold, the rule gives 1
    2973000 ERROR west tag alone wrong: STATUS 0000000e, expected 0000008e
    3645000 ERROR STATUS 0000000c with the fabric stopped, expected 0000008c
    RUN test=west_order seed=1: 20268 checks, 29 errors, 4009 core cycles, 832 rows taken, 800 east rows

The other eleven runs fail with 4 to 24 errors each, all of them on
``PARAMS``, since only the ``west_order`` run plays cases with wrong west
tags.

Misses
------

Two mutants survive, the same two as at release 1.1, and no test was found
that kills them:

* survivor 4, ``west_index[4]`` stuck at 0 in the match of store entry 7 of
  a tile. It changes only the match of index 23, and the index never
  exceeds ``LINK_ENTRIES - 1`` (21).
* survivor 95, ``p1_valid`` of tile 8 stuck at 1. It only keeps a clock gate
  open, because the top's tag pipeline decides which results are taken.

Not run
-------

This record covers the bench, coverage and mutants alone. Not run on the
patch: gate-level simulation, synthesis of the patched copy
(``make eco-synth``), so the names in ``eco/west_order.registers`` were not
checked against a synthesized register record, equivalence, the ECO's layout
and the rest of its sign-off, and ``make eco-xcheck``.

Outside the sign-off command, the twelve runs of the patched copy were also
run in the project's four-state simulator (see ``tools/``), with the file
list of the copy's ``design.json`` and the two models of ``tb/models``. All
twelve passed, ``west_order`` with 20,270 checks in 4,010 core cycles (two
checks and one cycle more than in the two-state runs, as in every run). The bench ran at the package's ``BYPASS_DEPTH`` of 16
only.
