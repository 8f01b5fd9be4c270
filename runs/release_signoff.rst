Whole sign-off from a clean checkout
====================================

State: commit dac85c3, cloned afresh with an empty build folder, run with
``make signoff`` (22 minutes on 15 cores, 8 threads a layout stage). It
rebuilt both levels from the RTL to GDS, ran ``signoff run`` on each against
the figures recorded at 0c2323b, then the project's own checks. Between those
commits only the testbench, its cases and the documents changed.

=========================================== ========================
step                                        result
=========================================== ========================
tile to GDS                                 passed, 31 s
tile sign-off                               SIGNOFF PASS, 332 s
top to GDS                                  passed, 116 s
top sign-off                                SIGNOFF PASS, 743 s
flat timing, stall and clock reports        passed, 52 s
scan shift                                  passed, 31 s
four-state reset check                      passed
floorplan checks                            passed
=========================================== ========================

Both levels came out with the recorded figures (tile setup +24.8 ps and hold
+5.4 ps, top +46.4 ps and +5.5 ps), so the layouts rebuild exactly from the
committed files at a fixed thread count. The flat reports gave the figures of
the run record "Flat timing and reports of the final layouts" again. The
mutant check caught 28 of 30 mutants at the tile (15 of 20 control, three more
proved equivalent) and 29 of 30 at the top (19 of 20 control). The last line
read::

    signoff: 8 passed, 0 failed

Two earlier runs of the same command, at a8fdc68 and at 3964091, also passed
all eight steps, before the release latency check and the ``nan_payloads``
case were added to the testbench.
