Whole sign-off from a clean checkout
====================================

State: commit a8fdc68, cloned afresh with an empty build folder, run with
``make signoff`` (22 minutes on 15 cores, 8 threads a layout stage). It
rebuilt both levels from the RTL to GDS, ran ``signoff run`` on each against
the figures recorded at 0c2323b, then the project's own checks.

=========================================== ========================
step                                        result
=========================================== ========================
tile to GDS                                 passed, 30 s
tile sign-off                               SIGNOFF PASS, 338 s
top to GDS                                  passed, 125 s
top sign-off                                SIGNOFF PASS, 769 s
flat timing, stall and clock reports        passed, 48 s
scan shift                                  passed, 27 s
four-state reset check                      passed
floorplan checks                            passed
=========================================== ========================

Both levels came out with the recorded figures, so the layouts rebuild exactly
from the committed files at a fixed thread count. The last line read::

    signoff: 8 passed, 0 failed

The limits of these checks are those of the run records "First routed top and
its sign-off" and "Flat timing and reports of the final layouts".
