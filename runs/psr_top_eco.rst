ECO stage on a routed top with hold left open
=============================================

Each level now has an ECO stage between detailed routing and the final stage
(``make tile-eco``, ``make top-eco``, script ``flow/lib/eco.tcl``). It reads
``5_route.odb``, extracts the wires with the flow's rules and times modes func
and shift at SS and FF. If nothing fails, it copies the routed database to
``5_1_eco.odb`` unchanged. Otherwise it repairs only what fails (sizing, then
buffering for setup and limits, hold last, with the margins of the level's last
repair), legalizes the changed cells with every other cell locked, unwires the
nets whose pins changed and routes them incrementally. Up to three rounds are
run while the extracted result still fails. The final stage reads
``5_1_eco.odb``.

To show that the stage clears a real violation, a routed top was built with
one repair left out and the stage was run on it. This record covers that run and
the run of the committed flow through the new stage.

How the test database was built
-------------------------------

The test top is not the committed flow's. It was built from the top's
``4_global_route.odb`` of the signed-off layout by a scratch copy of
``flow/psr_top/detail_route.tcl`` from which the routed repair of setup,
hold and limits at its end was taken out. The build went to a folder of its
own (``FLOW_BUILD=build/eco_demo/psr_top``, with the tile views of
``build/psr_tile/abstract``), so ``build/psr_top`` stayed the committed
flow's. Detailed routing without that repair ended with no router violation
and with hold open at both corners::

    Stage 5_route
    cells 37726, area 66250.8 um2, core 91870.3 um2, utilization 72.1%
    worst setup slack at SS: 57.8
    worst hold slack at SS: -0.7
    worst setup slack at FF: 222.9
    worst hold slack at FF: -10.0

The ECO stage then ran on it as make runs ``top-eco``, with only
``FLOW_BUILD`` pointed at that folder, at commit af1963a.

ECO on the test database
------------------------

The stage found three hold endpoints below 0 ps at FF, the same in both
modes. All three are local port inputs into the P0 registers, whose minimum
input delay is 0 ps (``loc_data[514]`` to ``p0_data[514]`` at -10.0 ps,
``loc_data[78]`` at -4.8 ps, ``loc_data[142]`` at -1.5 ps). Setup and the
limits passed, so only hold repair ran, with the top's routed hold margin of
3 ps, which puts nine endpoints in its reach::

    ECO round 1: repairing hold
    [INFO RSZ-0046] Found 9 endpoints with hold violations.
    [INFO RSZ-0132] Resized 95 instances.
    [INFO RSZ-0032] Inserted 560 hold buffers.
    ECO round 1: 647 cells new, resized or moved, 1205 nets touched, 149 still wired and unwired now
    [INFO DRT-0199]   Number of violations = 0.
    antenna violations: 0

Legalization moved no cell (total displacement 0.0 um), the incremental
route ended with no router violation, and one round was enough. The whole
stage took 16 s on 8 threads.

=========================== ============ ============ ============ ============
figure                      func before  func after   shift before shift after
=========================== ============ ============ ============ ============
worst setup at SS (ps)      57.8         57.8         418.8        418.8
worst hold at FF (ps)       -10.0        6.4          -10.0        6.4
setup endpoints failing     0            0            0            0
hold endpoints failing      3            0            3            0
max slew violations         0            0            0            0
max cap violations          0            0            0            0
max fanout violations       0            0            0            0
cells of the top            37,726       38,286       --           --
cell area (um2)             66,250.8     66,294.5     --           --
=========================== ============ ============ ============ ============

The final stage on the result read the same at SS (setup +57.8 ps) and
+6.3 ps of hold at FF. The stage ran three times on the test database, the
last at af1963a and the first two with a copy that differed only in how the
rounds were counted, and wrote the same ``5_1_eco.odb`` and ``5_1_eco.def``
each time (equal SHA-256).

The stage counts failing endpoints from the timer's reports and stops if a
slack below 0 comes with no endpoint in them. On a scratch copy of the stage
whose report counts were forced to zero, it stopped there on this database
with "slack below 0 but no violating endpoint found in the report" and wrote
no ``5_1_eco.odb``.

The sign-off command's timing group also ran on the test top before and
after the stage, each time from an uncommitted copy of
``signoff/psr_top.toml`` whose ``def`` and ``gds`` point at a test folder
(``signoff run ... --only timing -j 4``, about 11 minutes each). The layout
before the stage went through the final stage as it was. Sign-off saw the
same hold misses as the flow, and the stage cleared them::

    before  FAIL  slack  42 of 48 items passed
            fail hold/func/FF: -0.00931 ns (at least 0), loc_data[514] to p0_data[514]$_DFF_P_/D; 4 of 12880 endpoints miss
            fail hold/func/SS: -0.002588 ns (at least 0), loc_data[78] to p0_data[78]$_DFF_P_/D; 1 of 12880 endpoints miss
    after   PASS  slack  48 of 48 items passed
            slack hold/func/FF pass 0.005521 ns (at least 0), loc_data[16] to p0_data[16]$_DFF_P_/D

=========================== ============ ============
sign-off figure             before       after
=========================== ============ ============
setup at SS, func (ps)      +65.8        +65.8
hold at FF, func (ps)       -9.3         +5.5
hold at SS, func (ps)       -2.6         +24.7
hold at FF, shift (ps)      -9.3         +5.5
endpoints missing hold, FF  4            0
timing checks passed        7 of 8       8 of 8
=========================== ============ ============

After the stage, hold at FF equals the signed-off top's (+5.5 ps).

A first version failed
----------------------

The first version of the stage ran every repair in every round. On the same
test database ``repair_design`` found no limit broken but still buffered 141
long nets into and over the tiles, and after routing two setup endpoints
failed at SS::

    5_1_eco_after                      func      shift
    worst setup at SS (ps)            -51.9      418.6
    worst hold at FF (ps)               6.4        6.4
    setup endpoints failing               2          0

The worst path ran from ``g_tile[0].u_tile/result[28]`` to
``east_data[28]`` through ten of the new buffers, whose wires came out longer
than the repair's estimate. The stage now runs each repair only for the kind
of failure that it found (setup, hold or limits), and a further round repairs
what a round's extracted result still shows.

The committed flow through the stage
------------------------------------

On the signed-off layouts in ``build/``, ``make tile-final tile-abstract``
and then ``make top-final`` ran the new stage at both levels, at commit
af1963a. Neither level had anything to repair in the flow's own extraction,
so both copied the routed database, in 4 s for the tile and 7 s for the top::

    ECO: nothing fails in either mode, so 5_1_eco is the routed database unchanged.

=========================== ============ ============ ============ ============
figure                      tile func    tile shift   top func     top shift
=========================== ============ ============ ============ ============
worst setup at SS (ps)      18.4         9018.4       21.4         418.6
worst hold at FF (ps)       6.3          6.3          6.4          6.4
endpoints failing           0            0            0            0
slew, cap, fanout failing   0            0            0            0
=========================== ============ ============ ============ ============

The final stages ran again because they now read ``5_1_eco.odb``. Their
databases, DEF, netlists, SPEF and constraints came out byte for byte equal to
the signed-off ones, and the tile's abstract views and both GDS files were not
rebuilt. The whole sign-off of the tile on the result (``signoff run
signoff/psr_tile.toml -j 4``) gave ``SIGNOFF PASS psr_tile: 28 passed``. The
top's whole sign-off was not run here.

What was not checked
--------------------

* Case analysis holds ``scan_en`` in both modes, so the stage does not see a
  slew or load violation on the scan enable's tree. The top's flow repairs that
  tree on its own after placement and global routing, and the ECO stage does
  not.
* The retry after DRT-1231 and the antenna repair after the ECO route were
  never exercised. Neither case came up, and ASAP7's LEF has no antenna rules.
* No functional or metal-only edit has been made yet, so the path through a
  level's ``eco_edits.tcl`` is untested.
* The whole sign-off of the test database was not run, only its timing group.
