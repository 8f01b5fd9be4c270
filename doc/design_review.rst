Geneseo-PSR design review
=========================

The plan was reviewed against the requirements before design work, by
reading alone, and a second reading of the plan added four cases (S1 to S4).
Each row gives the failing case as it was found, the fix that the
specification now carries, and the bench run, model run or check that covers
it. Bench runs are named by their plusargs, as in the testbench's own
documentation.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A store of ``BYPASS_DEPTH`` entries freed at A1 returns a credit ten
       cycles after it is spent, so two clusters with one slice run at 8/10
       of a row a cycle.
     - serious
     - We size the store at ``BYPASS_DEPTH + LINK_LOOP`` entries with one
       credit each, derive the loop edge by edge (6 cycles) and free entries
       as the row leaves P1.
     - ``test=workload`` (rate 100 with one slice and west rows leading by
       ``BYPASS_DEPTH``), link model
   * - R2
     - At depth 4 with one slice, four rows in P1 to M3 hold every entry,
       the fifth waits for a west row that needs a credit, and nothing frees.
     - serious
     - Same sizing as R1, so the entries always exceed the rows between
       the match and the read.
     - link model at depth 4, ``test=workload``
   * - R3
     - A west row one cycle late lets its local row leave P1 with a stale
       index and add the wrong ``nbr`` without an error.
     - serious
     - The store is a FIFO whose head is the next row needed, a row waits in
       P1 until the head is valid, and the tag compare is an order check.
     - ``test=west_timing`` (late by 1, 2 and 20), pipeline model
   * - R4
     - A lone reset at one end of a link leaves the sender with too few or
       too many credits, which the pins cannot repair.
     - serious
     - Neighbors' core resets are asserted together (integration notes). A
       west row that finds the store full is dropped and sets ``OVERFLOW``.
     - ``test=reset_core``, link model with a lone reset
   * - R5
     - In reset ``stall_q`` is 1, so clock gates are shut, gated registers
       with synchronous reset never reset, and valid bits start unknown.
     - serious
     - We hold every clock gate open during reset.
     - four-state simulation after reset, gate-level runs from random starts
   * - R6
     - A stall with a row in A3 re-reads SRAM with the A2 address, so the
       row merges the next row's running sum. East and write events would
       repeat during a stall.
     - serious
     - While stalled the read address is the A3 row's. One-cycle events fire
       only on advancing edges.
     - ``test=stalls``, pipeline model
   * - R7
     - A read of a core register during a core reset waits forever, and a
       toggle handshake reset on one side completes the next read with stale
       data.
     - serious
     - Four-phase handshake that either reset returns to idle, the core
       reset state synchronized into ``hclk``, reads complete at once while
       the core is in reset.
     - ``test=reset_ahb``, ``test=reset_core``
   * - R8
     - A chain's last cluster has no credited sink and a first cluster never
       returns west credits, so splitting a line into chains stalls it.
     - serious
     - ``CHAIN`` marks first and last. A first cluster discards west rows
       and returns their credits. The last cluster feeds a credited result
       sink (integration notes).
     - ``test=chain``
   * - R9
     - Absent operands of +0.0 turn -0.0 results into +0.0.
     - minor
     - Absent operands are -0.0.
     - ``test=fp``
   * - R10
     - ``CTRL.ENABLE`` low did not stop traffic, so a slice count changed
       mid-tile left a counter past its new last slice.
     - minor
     - Enable low stops intake, configuration is captured when enable rises
       with the pipeline empty, and capture clears the arrival counters.
     - ``test=config``
   * - R11
     - A credit counter cleared by reset has no credits, and the first east
       row stalls forever.
     - minor
     - The sender's count resets to ``LINK_ENTRIES``.
     - first east row of every run, ``test=credits``
   * - R12
     - ``loc_ready`` stays high in the first cycle of an asynchronous reset,
       so a row is taken and lost.
     - minor
     - ``loc_ready`` is forced low directly by the core reset.
     - ``test=reset_core``
   * - R13
     - Two upright SRAMs side by side need 16.7 um of an 11 um channel, and
       an east column's bank faces away from its tile.
     - serious
     - We stack the banks of one row, place east-column banks MY and plan
       channels of about 14 um.
     - floorplan check in CI (macro orientation, pin sides, channel widths)
   * - R14
     - The cell limits of 50,000 and 30,000 admit three times the
       floorplan's tile.
     - serious, no change
     - The limits are ceilings at twice each estimate. The floorplan follows
       the measured count.
     - cell count of the first synthesis, in the specification (Sizes)
   * - R15
     - Tile power pins on M6 and top straps on M8 are both horizontal, so
       they meet only by chance.
     - minor
     - We join each tile to the top through M7 straps.
     - grid and drop checks at both levels
   * - S1
     - Enable low was a stall condition, so accepted rows froze in the
       pipeline, it never emptied, and the next configuration could not be
       captured. A lone ``hresetn`` did the same.
     - serious
     - Enable is not a stall condition. It only holds ``loc_ready`` low, and
       ready stays low after enable rises until the pipeline is empty and
       the configuration is captured.
     - ``test=config``, ``test=reset_ahb``
   * - S2
     - A cluster that is enabled after its upstream neighbor still acts on
       a stale ``CHAIN.FIRST`` and discards the first west rows.
     - serious
     - While the core-side enable is low, west rows are parked under normal
       credits. The discard applies only after the new ``CHAIN`` is
       captured.
     - ``test=chain``
   * - S3
     - Flushing products "at the smallest normal" has two readings, and
       0x20000800 x 0x1FFFF000 gives 0x00800000 under one and zero under the
       other.
     - serious
     - Results are rounded as IEEE binary32 with gradual underflow first,
       then flushed only if still subnormal.
     - ``test=fp``, the units' own vectors
   * - S4
     - The first AHB write after ``hresetn`` is lost while the synchronizer
       still holds the slave in reset.
     - serious
     - The address-phase register is reset from the ``hresetn`` pin directly,
       and the data phase waits until the internal reset has ended.
     - ``test=reset_ahb``

Release 1.1: ORDER_COUNT counts rows
------------------------------------

The change request for release 1.1 (``ORDER_COUNT`` steps once for each row
with an order error of either kind or both) was reviewed by reading alone
before any RTL was written. The reading had the specification, the interface
and the change request as its only design input, and none of the RTL, model
or testbench. Its twelve findings and what release 1.1 does with each are
below. The last column names where the answer stands.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - finding
     - severity
     - answer
     - where
   * - C1
     - The change does not say on which edge the single step falls for each
       kind of row.
     - must fix
     - A row with a wrong local tag steps the counter as it leaves P0, as in
       release 1.0. A row with only a wrong west tag steps it as it pops the
       store at P1. A row with both steps it once, as it leaves P0.
     - specification, Errors and counters
   * - C2
     - Moving every step to P1 would let ``STATUS.ORDER`` lead the count for
       as long as a stall holds the row, and a row that never leaves P1 would
       never be counted.
     - must fix
     - The reviewer's second proposal is taken: the local step stays at P0
       and the carried bit only suppresses the west step, so every step
       falls on the edge where ``ORDER`` is set, as in release 1.0.
     - RTL, ``test=order``
   * - C3
     - The new bit belongs in the top's copy of the merge tag, must load only
       when P0 advances, and must count only with the P1 valid bit.
     - should fix
     - ``p1_order`` in the merge control's tag pipeline loads on the advance
       of P0 and is read only through the pop, which holds the P1 valid bit.
       It has no reset, like the other tag fields, because no reset state of
       it is ever read.
     - RTL, specification, Pipeline
   * - C4
     - Most rows never pop the store (every slice but the last, and all rows
       under ``CHAIN.FIRST``). A step tied to the pop would miss their local
       errors, and heads discarded by a FIRST cluster must not count.
     - must fix
     - Local errors still step at P0 for every row, popping or not. A
       discarded west row steps nothing and sets nothing, as before.
     - specification, ``test=order``, ``test=chain``
   * - C5
     - ``ORDER_COUNT / MERGE_COUNT`` can still pass one for a while, because
       ``MERGE_COUNT`` steps eleven stages later and the two reads fall on
       different edges.
     - should fix
     - The interface states that the share is exact when ``STATUS.IDLE``
       reads 1 before and after the two reads.
     - interface, Where requests meet
   * - C6
     - Several passages of the specification and interface become wrong.
     - must fix
     - Reworded for release 1.1, each with one sentence on release 1.0.
     - specification, interface
   * - C7
     - The documents do not fix the edge on which ``ORDER`` is set, so a
       rewrite could delay it without breaking a written rule.
     - should fix
     - ``ORDER`` keeps its logic and its two event inputs. The west event of
       a row whose local event came first is dropped, which cannot change
       ``ORDER`` because that row's local event has set it and no capture can
       clear it while the row is still in the pipeline. The bench, which
       sees only the ports, compares ``STATUS.ORDER`` with its model at every
       register read, also while order rows are held in P0 and P1. ``ORDER``
       is not compared on every edge.
     - RTL comment, ``test=order``
   * - C8
     - Two rows can still step the counter on one edge (a local error
       leaving P0 beside a west error leaving P1), and the 2^32 wrap cannot
       be reached in simulation.
     - note
     - Two steps on one edge belong to two rows, which the change allows.
       The interface says so. The wrap is unchanged from release 1.0 and is
       not simulated.
     - interface
   * - C9
     - The nearest chain may be one without top registers, or the hclk chain.
     - must fix
     - The ECO takes the nearest scan flop on the same clock net as the new
       flop, which is a top clk register, and stitches the new flop just
       ahead of it. The scan shift simulation traces the chains from the
       netlist, so it follows the new length.
     - ECO record, ``make scan-shift``
   * - C10
     - The new flop needs a leaf of the frozen tree, and the count enable is
       a new path through frozen placement.
     - should fix
     - The flop takes the clock leaf of the nearest clk register. Flat
       timing, the stall report and the clock report run on the changed top.
     - ECO record
   * - C11
     - The bench's model counts two for a row with both errors, and the
       change names no test.
     - must fix
     - The reference model and the bench's control model count rows.
       ``test=order`` covers local only, west only and both, each also held
       in P0 and in P1 by a stall.
     - ``test=order``, testbench documentation
   * - C12
     - ``PARAMS`` is unchanged, so software cannot tell release 1.0 from 1.1.
     - note
     - We leave it as it is, because the change keeps every other register
       value. The integration notes say how to tell them apart. From release
       1.3 ``PARAMS[31:24]`` reads the release's minor number (3), while
       releases 1.0 to 1.2 read 0 there and stay alike in ``PARAMS``.
     - integration notes; interface, Registers

Release 1.2: the top implemented again
--------------------------------------

The plan for release 1.2 (the top placed and routed again with one delay
cell for each port path, repeaters at the slew-limited spacing and spare
cells, at release 1.1's function) was read before the flow was changed. The
reading found five faults (P1 to P5), each answered in the plan as it was
carried out, and the release run found a sixth (P6).

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - finding
     - severity
     - answer
     - where
   * - P1
     - The hold need of a port path is mostly derating over the clock's
       insertion, about 25 ps at FF, with no common path to credit. Moving
       the port registers' clocks earlier cannot meet it alone, because the
       port registers are most of the top's registers and the mean arrival
       moves with them.
     - must fix
     - We leave the port registers' clocks where they are. Each port path
       is padded with one of the kit's delay cells, sized to its need at FF,
       and a port buffer on a short net may become a delay cell too. The clock
       structure of the port registers is release 1.1's.
     - specification, Buffers added by the layout; buffer classes of the
       release run (run record: Release 1.2)
   * - P2
     - A fixed hold bar of +6.5 ps at sign-off would force padding beyond
       the need.
     - must fix
     - The bar is no hold violation at sign-off. The flow's hold repair
       keeps 5 ps, from the measured gap between its own worst hold at FF
       and sign-off's on four layouts (0.6 to 3.5 ps, run record: Top
       implemented again).
     - specification, Buffers added by the layout; ``signoff/psr_top.toml``
       goals
   * - P3
     - The flat setup worst lies inside the tile, which does not change, so
       a setup target on flat timing cannot be met by the top's work.
     - must fix
     - The setup target of +25 ps applies to the top's own paths and the
       paths across the tile boundary. The flat worst may stay on the
       tile's own path.
     - flat timing of the release run
   * - P4
     - A spare flop needs a clock, or sign-off's ``constrained`` check fails,
       and a place in the chain rule, or the chain check fails or passes
       for the wrong reason.
     - must fix
     - We join spare flops to ``clk`` before the clock tree stage, which hangs
       them on a leaf. Whether they sit on a chain is stated in the
       specification (Spare cells), and the chain check follows that rule.
     - specification, Spare cells; ``make scan-shift``
   * - P5
     - Releases 1.0 and 1.1 fail the lock check at their own commits once the
       lock holds release 1.1's bench.
     - note
     - They stay buildable from their own commits, and the README says how
       and that their lock check now fails there.
     - README, Releases 1.0 and 1.1
   * - P6
     - Found by the first clean-checkout release run, not by the reading:
       the floorplan deals the pins by ``place_pins``, whose assignment
       follows the synthesized netlist, so release 1.1's change moved 2,205
       of the 3,260 signal pins and the top's LEF was no longer release
       1.0's. Nothing in the project compared the pins.
     - must fix
     - The floorplan places each signal pin as ``flow/psr_top/pins.tsv``
       lists it, from release 1.0's routed top, and the top's floorplan
       check fails on any pin that differs from the list.
     - specification, Floorplan; run record: Release 1.2

Release 1.3: a change in metal
------------------------------

The plan for release 1.3 (``STATUS.WEST_ORDER`` and ``PARAMS.REVISION`` from
release 1.2's spare cells, in metal alone) was read before the patch and the
ECO stage were written. The reading found five faults (R21 to R25), each
answered in the plan as it was carried out.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - finding
     - severity
     - answer
     - where
   * - R21
     - A ``WEST_ORDER`` that also fires when both tags are wrong needs the
       7-bit compare of the store head against ``{slot, row}``, which
       release 1.2's netlist does not hold as a net, and the clusters near
       the merge control hold four XOR2 where it needs seven.
     - must fix
     - We define the bit by the registered west-only order event, which is a
       register. A row with both tags wrong sets ``ORDER`` alone.
     - interface, Where requests meet; bench run ``test=west_order``
   * - R22
     - The flow's ECO repair loop adds and resizes cells, and dont_touch on
       the spares and ties blocks their rewiring.
     - must fix
     - The metal-only stage is a script of its own that runs no repair, lifts
       dont_touch only from the spares and tie nets that it rewires, and stops
       on any fault.
     - ``[frozen]`` goals: 0 cells added, removed, moved and resized
   * - R23
     - The ECO's ``design.json`` is made from the root's, so a run that the
       patch adds never reaches sign-off.
     - must fix
     - make builds the ECO's ``design.json`` from the patched copy's. The
       bench allows twelve runs, so the new cases run as
       ``test=west_order`` in place of ``test=order``, which they extend.
     - ECO sign-off bench report, run ``test=west_order``
   * - R24
     - A start on the routed database before fill makes every filler an added
       cell, and a reroute of whole nets on M2 to M7 changes layers beyond
       the plan.
     - must fix
     - The stage starts on release 1.2's final DEF with its fill, routes only
       the changed connections on M2 to M4 with every other net held, and
       ``[frozen]`` holds M5 to M9 and V4 to V9 with ``layers``.
     - ``[frozen]`` base_layers and layers; ``make eco-gds-layers``
   * - R25
     - With ``CTRL.ENABLE`` set, the capture after a core reset clears
       ``WEST_ORDER`` anyway, so a reset test in traffic cannot see the
       reset's own clear.
     - must fix
     - The reset case clears the enable, lets the fabric drain, resets the
       core and reads ``STATUS`` after ``CORE_RESET`` falls and before the
       enable is set again.
     - bench run ``test=west_order``

Release 1.4: the 1,150 MHz speed grade
--------------------------------------

The plan for release 1.4 (a 1,150 MHz grade on the 1,000 MHz grade's
outline, pins and register map, both built from one set of sources) was read
before the grade's flow and constraints were written. The reading found three
faults (R26 to R28), each answered as the plan was carried out.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - finding
     - severity
     - answer
     - where
   * - R26
     - At 0.869 ns every top path loses 131 ps while the port budgets stay in
       picoseconds. ``west_valid`` into the enable of the west port's clock
       gate and ``loc_tag`` through the arrival counter lookup into
       ``p0_order`` fail by up to about 100 ps once the tree is built and
       the port hold cells are in, which SLVT and useful skew cannot make
       up. Placement hides it, since its clocks are ideal.
     - must fix
     - The top takes every core input into a register before any gate
       enable or logic: the west port register runs ungated, P0's gate
       opens on ``ready_q`` and P0 takes the raw tag, and the counters are
       read from P0's tag. No stage is added, and the locked bench passes
       unchanged.
     - ``make top-port-paths``; run record: Port paths at 0.869 ns
   * - R27
     - The tile's floorplan deals its pins by ``place_pins``, which follows
       the netlist, and the grade's netlist differs. The grade's pins would
       move unseen, since the floorplan check looks only at edges and
       layers.
     - must fix
     - The grade's tile places its pins from ``flow/psr_tile/pins.tsv``,
       taken from the routed 1,000 MHz tile, whose views have release 1.0's
       checksums. The tile floorplan check holds every pin to the list in
       both grades.
     - ``make tile-check-floorplan``, ``make tile-pin-test``
   * - R28
     - The lock's new limits files must be in ``signoff/`` in the same
       commit as the lock's release 1.3 bench, and release 1.3's ECO starts
       from release 1.2's top, which the changed sources no longer rebuild.
       Otherwise CI stays red.
     - must fix
     - One commit applies release 1.3's patch to the sources, copies both
       limits files and takes the ECO out of CI, ``make signoff`` and
       ``make handoff``. Release 1.3 is built from its own commit a8ea3ce.
     - CI lock step; README, Building and testing

Release 1.5: the wide derivative
--------------------------------

The plan for release 1.5 (the 1,000 MHz grade laid out again on an outline of
about 2:1, longer east to west, with its east link pins at the y and layer of
their west partners, as a third build of the same sources) was read before
the derivative's floorplan and flow were written. The reading found three
faults (R29 to R31), each answered as the plan was carried out.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - finding
     - severity
     - answer
     - where
   * - R29
     - A check that every channel between tile columns is at most 12 um
       wide fails on every bank channel, which is derived from the nets
       that turn into the tiles (12.528 um) and was never meant to be
       bounded so. The limit of the specification is on the plain channels
       between tiles.
     - must fix
     - The floorplan check holds the plain channels to 12 um and reports
       the bank channels as derived; both builds' checks say so line by
       line.
     - ``make BUILD=wide top-check-floorplan`` (check "channels")
   * - R30
     - One pass of ``make signoff`` with three builds and six ``--release``
       runs takes about four hours, and a failed step doubles it.
     - should fix
     - ``make signoff`` signs off every level of the three builds from a
       clean checkout, at most two top sign-offs at once; ``--release``
       runs on the derivative alone; the 1,000 MHz and 1,150 MHz builds
       are shown unchanged by the SHA-256 of their DEF, GDS and hand-off
       views against release 1.4's (``make release-kept``).
     - ``scripts/signoff.sh``; ``make release-kept``, ``make
       release-kept-test``; run record: Release 1.5
   * - R31
     - The top's own power goal of the derivative was not derived. Its buses
       and broadcast grow with the die's width, and so does the clock
       trunk.
     - must fix
     - The goal is 21.0 mW, derived in the specification (Wide derivative)
       from the power classes of the 1,000 MHz top.
     - ``make power-classes``; ``signoff/psr_top_wide.toml``
