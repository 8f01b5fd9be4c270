Geneseo-PSR specification
=========================

Geneseo-PSR is the split-K partial-sum reduction fabric of one compute
cluster. Every core cycle it can merge one row of 32 binary32 partial sums
(1,024 bits) as ``acc + (nbr + s * local)``. ``local`` is the row from the
cluster's systolic array, ``s`` is that row's binary32 block scale, ``nbr`` is
the finished row of the upstream (west) cluster and ``acc`` is the running sum
of the output row, kept in SRAM. The fabric is built in ASAP7 and closes at
1.0 GHz at the SS corner (0.63 V, 100 C).

The fabric has two levels. The tile ``psr_tile`` is a logic-only partition
that owns two columns of the row, and sixteen instances of it sit in the top
``psr_top``. The top registers the ports, runs the merge control and the
stall, holds sixteen SRAM banks and serves an AHB-Lite register port. Ports
and registers are specified in the companion document, Geneseo-PSR interface.

Arithmetic
----------

Each of the three operations (one multiply and two adds) is IEEE 754
binary32 with round to nearest, ties to even, with these changes:

* A subnormal input (exponent field 0, fraction non-zero) is taken as a zero
  of the same sign.
* A result is first rounded exactly as IEEE binary32 rounds it, with gradual
  underflow on the grid of 2^-149. If the rounded value is subnormal, it is
  replaced by a zero of the same sign. A value that rounds up to the
  smallest normal number 0x00800000 is kept.
* Every NaN result is the canonical quiet NaN 0x7FC00000. This covers NaN
  inputs, ``inf * 0`` and ``inf - inf``.

Overflow gives an infinity of the result's sign, and zeros follow IEEE
(``x + (-x)`` is +0, ``(-0) + (-0)`` is -0, a zero product has the exclusive
or of the signs).

The rounding rule matters only for products. For example ``s`` = 0x20000800
((1 + 2^-12) x 2^-63) and ``local`` = 0x1FFFF000 ((1 - 2^-12) x 2^-63) have
the exact product (1 - 2^-24) x 2^-126. On the subnormal grid this is a tie
between 0x007FFFFF and 0x00800000, which goes to the even 0x00800000, so the
result is the smallest normal number. A multiplier that rounds to 24 bits with
an unbounded exponent would find 1.11...1 x 2^-127 and flush it to zero, which
is not our result. A sum below 2^-126 is always exact on that grid, because
both operands are multiples of 2^-149, so for adds the rule is a plain flush.

The order is fixed as ``acc + (nbr + s * local)``. We take an absent operand
(``acc`` in the first slice, ``nbr`` when there is no west row) as -0.0, not
+0.0, because ``x + (-0.0)`` equals ``x`` for every ``x`` under round to
nearest. With +0.0 a product of -0.0 would turn into +0.0.

Rows, slots and slices
----------------------

Column ``c`` (0 to 31) of a row occupies bits ``32c+31:32c`` of every data bus.
Tile ``i`` owns columns ``2i`` and ``2i+1``, that is bits ``64i+63:64i``.

Up to four output tiles of 32 x 32 are in flight, one per slot. The AHB
register ``SLICES[t]`` gives the number of K slices that this cluster
contributes to slot ``t`` (1 to 512). The systolic array delivers slice 0 of a
slot as rows 0 to 31 in order, then slice 1, and so on. Rows of different
slots may interleave in any way.

The local tag is ``{kslice[8:0], slot[1:0], row[4:0]}`` and the west and east
tags are ``{slot[1:0], row[4:0]}``. Each slot has an arrival counter that holds
the expected slice and row. The slot field of a local tag selects the counter,
and the counter, not the tag, decides the merge. A wrong slot field therefore
steps another slot's counter, and the rows of both slots that follow mismatch
too, so ``ORDER_COUNT`` counts rows with mismatched tags, not the bad tags
that caused them. The counter steps through
rows 0 to 31 and then to the next slice. After row 31 of slice
``SLICES[t] - 1`` it returns to slice 0 row 0, so the next output tile of the
slot can follow at once.

Merge rules
-----------

For local row ``r`` of slice ``k`` in slot ``t`` (as the counter gives them):

* ``acc`` is -0.0 when ``k`` is 0, and otherwise the running sum read from
  SRAM word ``{t, r}``.
* ``nbr`` is the west row at the head of the bypass store when ``k`` is the
  last slice and ``CHAIN.FIRST`` is 0. Otherwise it is -0.0.
* When ``k`` is not the last slice, the result is written back to word
  ``{t, r}``. When it is the last slice, the result is sent on the east port
  with tag ``{t, r}``.

With ``SLICES[t]`` = 1 the only slice is both first and last, so the row is
``-0.0 + (nbr + s * local)`` and goes east, and the SRAM is not used.

So each cluster accumulates its own slices and adds its upstream neighbor's
finished row once, at its last slice. West rows must arrive in the order of
this cluster's last-slice local rows. We make the store a FIFO whose head is
always the row that the next such local row needs. A west row that arrives
before its local row is parked there.

Pipeline
--------

The row pipeline has thirteen register stages and runs in lockstep. One stall
register holds all of them at once, and there are no skid buffers.

======== ====== ==========================================================
stage    level  work
======== ====== ==========================================================
P0       top    local port register (tag, row and scale as they arrive);
                arrival counter lookup from the registered tag, first
                and last slice, ``nbr`` select, local tag check
P1       tile   operands of two columns, scale, merge tag and the index of
                the store head; the head is read as the row leaves P1;
                west tag check
M1 to M3 tile   ``s * local``, two lanes; ``nbr`` carried along
A1 to A3 tile   ``nbr + product``; SRAM read address issued from A2
B1       tile   sum and ``acc`` registered (SRAM read data, or -0.0)
B2, B3   tile   ``acc + sum``
R        tile   result register, also the SRAM write data
E        top    east port register, or the SRAM write
======== ====== ==========================================================

The result of the local tag check travels with its row from P0 to P1 as one
bit of the top's merge tag (``p1_order``, from release 1.1), loaded when P0
advances and held by the stall like the other fields.

From release 1.4 no core input port drives a gate enable or any logic ahead
of its first register (Speed grades). P0 takes the tag unchanged, its gate
opens whenever ``ready_q`` is set, and a row loaded while ``loc_valid`` is
low is never used, because ``p0_valid`` qualifies it. The arrival counters
step as a row leaves P0 rather than as the port takes it, so the row in P0
reads the counts of every row before it, exactly as a lookup at intake did.
The west port register runs ungated and ``west_valid_q`` qualifies it.

A row taken by the local port at edge 0 is in P0 after that edge and in the
east port register after edge 12, and the downstream cluster samples it at
edge 13. A write-back is done at edge 12. The merge latency is therefore 13
cycles, within the 14 that the neighbors' credit loops allow. The tile holds
the arithmetic pipeline, and we keep a copy of the merge tag (valid, slot,
row, first, last, ``nbr`` select) in the top beside it for the SRAM addresses
and the east tag, because all sixteen banks share one address.

The top sends each row into P1 with the index of the store entry that will be
the head while the row is in P1. That is the read pointer, plus one when the
row leaving P1 at the same edge reads the current head. We hold the index
one-hot in the tile's P1, so that the read of the store as the row leaves P1
starts from a local register rather than from a decode across the spine.

The SRAM read data is registered at B1. The read is clocked at the edge
before, so its address is that of the row in A2 while the pipeline advances.
We leave the read clock ungated, and during a stall we hold the read address
at that of the row in A3, so the last stalled edge reads that row's word again
and the edge that moves the row into B1 registers it. This is safe, because
the next write to the same word belongs to the next slice of that row, at
least 32 rows later.

Flow control and the stall
--------------------------

The register ``stall_q`` in the top holds every pipeline enable in all sixteen
tiles, and the top's own pipeline registers, on the next edge. It may be
replicated as equal registers fed by the same logic. Because the register adds
a cycle, we compute every condition for the rows that will stand in the
guarded stages in the next cycle:

* ``next_p1`` is the row in P1 when ``stall_q`` is 1, else the row in P0.
  The stall is asserted if ``next_p1`` needs ``nbr`` and the store will hold
  no unread row next cycle (entries now, plus the west row being written,
  minus the head being read).
* ``next_r`` is the row in R when ``stall_q`` is 1, else the row in B3. The
  stall is asserted if ``next_r`` goes east and the east credit count will be
  zero next cycle (count now, plus a credit registered now, minus one if a row
  is sent now).
* The stall is asserted while the core is in reset.

The local port's ready is registered beside the stall and is low when the
stall will be asserted or when intake is off (see Configuration). We also let
the core reset force ``loc_ready`` low directly, because it asserts
asynchronously and the registered value would otherwise stay high for the
first reset cycle. A row is taken at an edge where ``loc_valid`` and
``loc_ready`` are both high.

The west port register and the bypass store never stall, so a west row is
always taken while credits allow it. Every one-cycle event of the row
pipeline (``east_valid``, the SRAM write, the credit pulse, and the steps of
``MERGE_COUNT``, ``EAST_COUNT`` and ``ORDER_COUNT``) fires only on an edge
where the pipeline advances. ``WEST_COUNT`` steps for a west row taken on any
edge, held or not, and ``STALL_COUNT`` steps on held edges only. We hold every
clock gate open during reset, so that the synchronous resets of gated
registers take effect.

The fabric sustains one local row per cycle while west rows lead their local
rows by no more than ``BYPASS_DEPTH`` rows and east credits are available. A
west row's lead is the number of west rows sent, itself included, beyond the
last-slice local rows that the local port has taken when it is sent, so the
row of the credit-loop table (Link and bypass store) leads by one.

Link and bypass store
---------------------

The west link and the east link carry rows with credits in units of rows.
Both ends of a link are instances of this design. The store of each tile
holds ``LINK_ENTRIES`` entries of 64 bits, and the top holds the tags, the
write and read pointers and the count. Rows that lead their local rows park
up to ``BYPASS_DEPTH`` deep, and the rows in flight around the credit loop
need entries of their own, so

    ``LINK_ENTRIES = BYPASS_DEPTH + LINK_LOOP``

where ``LINK_LOOP`` is the credit round trip in cycles. We count it from the
edge at which the sender spends a credit to the first edge at which the same
credit can be spent again, for a west row that arrives just in time:

===== =====================================================================
edge  event
===== =====================================================================
t     the sender loads its east port register and its count drops by one
t+1   the receiver's west port register takes the row
t+2   the row is written into the store (its local row leaves P0 at this
      edge, since the stall logic counted the row being written)
t+3   the local row leaves P1 and reads the entry, which is freed, and the
      receiver's ``west_credit`` register is set
t+4   the sender's credit input register takes the pulse
t+5   the sender's count rises by one, and ``stall_q``, computed in the
      cycle before from the registered pulse, is 0
t+6   the sender loads its east port register again with the same credit
===== =====================================================================

So ``LINK_LOOP`` is 6 and, with the chosen ``BYPASS_DEPTH`` of 16 (see Sizes),
``LINK_ENTRIES`` is 22. Both live in ``rtl/psr_pkg.sv``, and the top
instantiates the tile with no parameter override.

The sender's count resets to ``LINK_ENTRIES`` available credits. An entry is
freed, and its credit returned as a one-cycle pulse on ``west_credit``, only
when the row that reads it advances out of P1 (or when it is discarded, see
Chain position). At most one entry is freed in a cycle.

A west row that finds every entry holding an unread row is dropped and sets
the sticky ``OVERFLOW`` error. A row that arrives in the cycle in which an
entry is freed takes that entry, so it is not an overflow. With matching
credits overflow cannot happen. It is the defined outcome of a lone core reset
of the sender, whose count returns to ``LINK_ENTRIES`` while the receiver
still holds rows. A lone reset of the receiver empties its store while the
sender still misses the credits of the rows that were there, so the link runs
with fewer credits or stops. The cores of neighboring clusters must therefore
be reset together, and the integration notes say so. A credit pulse that
would take the count above ``LINK_ENTRIES`` is ignored and sets the sticky
``CREDIT`` error. A pulse is judged with the row sent at the edge that counts
it, so at a full count with a send the count stays at ``LINK_ENTRIES`` and
``CREDIT`` is not set. A lone reset of the sender can set ``CREDIT`` as well, when
the receiver returns the credits of rows that it held across the reset. A
lone reset of the receiver sets no flag at either end: it only loses credits,
and if it catches a full store the link stops until both ends are reset.
Rows that cross a lone reset may also merge with the wrong local rows, so a
lone reset always ends in a joint one.

West rows that arrive while the core is in reset are discarded and return no
credit, because the sender is in reset too.

Chain position
--------------

Clusters sit in a line, and a chain of clusters may end anywhere in it. The
register ``CHAIN`` has two bits. ``FIRST`` marks the first cluster of a chain,
which adds no west rows: its last-slice rows take -0.0 as ``nbr``. ``LAST``
marks the last cluster, whose east port feeds a result sink that returns
credits as a receiver does. ``LAST`` changes nothing inside the fabric and is
kept for software.

A cluster that runs with ``FIRST`` set still takes any west row that arrives
into its store, and then discards the head, returning its credit and setting
the sticky ``WEST_UNEXPECTED`` error. It discards at most one row a cycle,
only on an edge where the pipeline advances, from the edge after the capture
up to and including the edge at which running falls. The discard applies
only while the fabric is running with the captured ``FIRST`` (see
Configuration). While the core-side enable is low, we park west rows under
normal credits, so that a cluster that is enabled after its upstream neighbor
keeps the rows that arrive early.

Configuration and enable
------------------------

``CTRL``, ``CHAIN`` and ``SLICES[0..3]`` live in the AHB clock domain
(``hclk``). ``CHAIN`` and ``SLICES`` can be written only while
``CTRL.ENABLE`` is 0. ``CTRL.ENABLE`` reaches the core through a two-flop
synchronizer. The core does not read ``CHAIN`` and ``SLICES`` themselves but a
copy of ``CHAIN.FIRST`` and ``SLICES``, kept in ``hclk`` beside them. The core
side is running while its captured enable is set:

* When the synchronized enable is 1, the fabric is not running and the
  pipeline is empty (no valid row in P0 to R), the core captures the copy,
  clears the arrival counters and the sticky errors, and starts running at
  that edge.
* When the synchronized enable is 0, the fabric stops running at the next
  edge.

Intake follows the running state. ``loc_ready`` is low while the fabric is not
running, but rows already taken go on to the east port or the SRAM, so the
pipeline drains and the next configuration can be captured. ``CTRL.ENABLE``
is not a stall condition. A last-slice row that waits in P1 for a west row
that never comes keeps the pipeline from emptying, and then only a core reset
lets a new configuration be captured.

The copy follows the registers only while the core is seen with its enable
low. A four-phase handshake tells the AHB side so: it raises a configuration
request while ``CTRL.ENABLE`` is 0 and the previous acknowledge is seen low,
and the core acknowledges while its synchronized enable is 0. Request and
acknowledge each cross through a two-flop synchronizer. The request rises at
least one ``hclk`` edge after the enable fell, so the enable's synchronizer
has sampled 0 by the edge at which the request's first stage reads 1, and an
acknowledge never answers an enable that the core can still see as 1. While
the acknowledge is seen and ``CTRL.ENABLE`` is 0, the copy takes the
registers' values at every ``hclk`` edge; otherwise it holds them. So the copy
never changes while the synchronized enable can be 1, and the capture and
every register that reads the configuration at the capture edge see values
that stand still:

* A write that sets ``CTRL.ENABLE`` waits in its data phase until the copy
  follows the registers, so the core captures the values written before the
  enable. The request needs one ``hclk`` edge, its synchronizer and the
  acknowledge three ``clk`` edges, and the acknowledge's synchronizer two
  ``hclk`` edges, so a write that follows a disable at once gets up to six
  wait states, and one in the first cycle after the release of ``hresetn``,
  which also waits for the reset synchronizer, up to eight (interface,
  AHB-Lite port).
* A write of ``CHAIN`` or ``SLICES`` just after ``CTRL.ENABLE`` is cleared
  takes effect in the registers at once. A capture that the old enable still
  makes, for instance when the pipeline drains in those cycles, takes the
  copy, which holds the values of before the write; the fabric runs and stops.
* A lone ``hresetn`` clears ``CTRL.ENABLE`` and returns ``CHAIN`` and
  ``SLICES`` to their reset values, and has the same effect as a disable. The
  copy has no reset: it keeps the values written before the reset until the
  core is seen with its enable low, so a capture that the enable of before
  still makes takes those values, runs and stops.

The captured values are held data of a qualified crossing: the copy is held
while the synchronized enable can be 1, and the capture registers it in
``clk``.

A job that is stopped before its end, by a disable or a lone ``hresetn``,
leaves the west rows that led their local rows parked in the store. A capture
keeps them, so the next job would merge them as its own rows, with matching
tags and no error, and rows that this cluster had already sent park
downstream in the same way. Parking across a disable is what lets clusters be
enabled in any order, so the fabric cannot tell these rows apart. Reset the
cores of every cluster of the chain together before the next job.

Errors and counters
-------------------

The sticky errors are cleared by a core reset and at each configuration
capture, and read in ``STATUS``.

=============== ============================================================
error           set when
=============== ============================================================
ORDER           a local tag differs from its slot's arrival counter, or
                the head of the store holds a west tag that differs from
                the ``{slot, row}`` of the local row that merges it
OVERFLOW        a west row was dropped because the store was full
WEST_UNEXPECTED a west row was discarded because ``CHAIN.FIRST`` is set
CREDIT          an east credit would have taken the count above
                ``LINK_ENTRIES``
=============== ============================================================

In every case the fabric goes on. The arrival counter keeps control of the
slice and row, and the head of the store is merged whatever its tag.

Five 32-bit counters run in the core clock. They wrap at 2^32 and are cleared
only by a core reset. ``stall_q`` is set exactly in the cycles in which the
core is held in reset, so a core reset adds nothing to ``STALL_COUNT``.

================== ==========================================================
counter            counts
================== ==========================================================
MERGE_COUNT        rows that leave stage E (write-backs and east rows)
STALL_COUNT        cycles with ``stall_q`` set, outside reset
WEST_COUNT         west rows taken by the west port register, outside reset
EAST_COUNT         rows sent on the east port
ORDER_COUNT        rows with a wrong local tag, a wrong west tag or both
================== ==========================================================

``ORDER_COUNT`` steps exactly once for each row with an order error, on the
edge where ``ORDER`` is set for that row. A row with a wrong local tag steps
it as it leaves P0, whether or not its west tag is also wrong. A row whose
only error is its west tag steps it as it pops the store and leaves P1. A
local row that leaves P0 and another row that pops the store at the same
edge step it by two, one for each row. Release 1.0 counted tags instead, so a
row with both tags wrong stepped the count by two. ``ORDER`` itself is set as
before: the dropped west step belongs to a row whose local step has already
set it, and no capture can clear it while that row is still in the pipeline.

Resets
------

Both resets assert asynchronously and are released through a two-flop reset
synchronizer in the clock that they serve. We give every other register a
synchronous reset or none, because the ASAP7 scan flop has no asynchronous
reset. Both clocks must run while either reset is asserted. Outside the
resets either clock may stop, between edges and without glitches. With
``clk`` stopped the core holds its state, and a read of ``STATUS`` or a
counter waits for as long as ``clk`` is stopped, as does a write that sets
``CTRL.ENABLE`` before the core has been seen with its enable low
(Configuration and enable). With ``hclk`` stopped the core goes on with the
enable that it has synchronized.

With ``CTRL.ENABLE`` set, ``loc_ready`` rises at the fourth ``clk`` edge
after ``rst_n`` is released: two synchronizer stages, the reset distribution
register and the intake register.

The core reset ``rst_n`` alone clears the row pipeline's valid bits, the west
port register, the store pointers and count, the arrival counters, the east
credit count (to ``LINK_ENTRIES``), the credit pulse, the running state and
captured configuration, the sticky errors, the counters and the core side of
the read handshake. ``loc_ready`` goes low at once. From the first ``clk``
edge after ``rst_n`` falls to the third edge after its release,
``east_valid`` and ``west_credit`` are 0, and a west row or an
``east_credit`` pulse that arrives is dropped. On the AHB side
``STATUS.CORE_RESET`` is set through a synchronizer, and while it is set a
read of a core-side register completes at once with the values given in the
interface document, so the bus never waits on a core that is held in reset.
That synchronizer has no reset, so an AHB reset leaves it following the core.
The AHB registers keep their values, and if ``CTRL.ENABLE`` is still set the
core captures the configuration again once it leaves reset.

The AHB reset ``hresetn`` alone returns the AHB registers to their reset
values (so ``CTRL.ENABLE`` falls and the core drains and stops), and the AHB
side of the read handshake and of the configuration handshake to idle. The
copy of ``CHAIN.FIRST`` and ``SLICES`` that the core captures keeps its values
until the core is seen with its enable low (Configuration and enable). The
core keeps its counters, errors and store.

The minimum lengths are set by what each reset must clear:

* ``rst_n`` must be low for at least 16 cycles of ``clk`` and at least 8
  cycles of ``hclk``, whichever is longer. The core needs four ``clk`` edges
  (two synchronizer stages, the reset distribution register and one edge of
  reset). The AHB side needs three ``hclk`` edges to register ``CORE_RESET``
  and end a pending read, which is up to four ``hclk`` periods with an unknown
  phase. Each term is twice what it covers. ``hclk`` may run at any period of
  2.0 ns or more in the 1,000 MHz grade (500 MHz or slower) and of 1.738 ns
  or more in the 1,150 MHz grade, so the ``hclk`` term sets the minimum
  wherever ``hclk`` runs at less than half the core frequency. A reset shorter
  than that can end before the AHB side has registered ``CORE_RESET``, and a
  read that waits on the core then ends through the handshake, not at once.
* ``hresetn`` must be low for at least 4 cycles of ``hclk``. The AHB side
  needs two synchronizer edges, and the core side must see the request of
  each handshake (the read's and the configuration's) low and drop its
  acknowledge (three core edges) before the AHB side can raise it again.

AHB-Lite releases ``hresetn`` synchronously to ``hclk``. We therefore reset
the address-phase register of the AHB slave from the ``hresetn`` pin directly,
as a synchronous reset, and not from the synchronizer's output. A transfer
whose address phase ends in the first cycle after the release is captured. Its
data phase is held with ``ahb_readyout`` low until the internal reset has
ended, and then completed. Without this the first write after a reset would be
lost, because a slave cannot refuse an address phase.

Clocks and crossings
--------------------

``clk`` is the core clock, 1.0 GHz in mode ``func`` and 100 MHz in mode
``shift``. ``hclk`` is the fabric clock of the AHB port, 500 MHz in ``func``,
asynchronous to ``clk``, and 100 MHz in ``shift``. The crossings are:

===================== ============ ============================================
signal                scheme       notes
===================== ============ ============================================
CTRL.ENABLE           synchronizer two flops into ``clk``
copy of CHAIN, SLICES qualified    held while the synchronized enable can be 1,
                                   captured when it rises (Configuration and
                                   enable)
config request        synchronizer level of a four-phase handshake into ``clk``
config acknowledge    synchronizer level back into ``hclk``
read request          synchronizer level of a four-phase handshake into ``clk``
read select           qualified    held by the AHB side while the request is up
read acknowledge      synchronizer level back into ``hclk``
read data             qualified    held by the core while the acknowledge is up
core reset state      synchronizer into ``hclk``, for ``STATUS.CORE_RESET``
``rst_n``             reset        synchronizer in ``clk``
``hresetn``           reset        synchronizer in ``hclk``
===================== ============ ============================================

Every crossing path is bounded to 1.0 ns by the specification's limit.

Memories
--------

Sixteen ``fakeregfile_128x64`` macros (1R1W, 8.36 x 33.6 um, pins on M4 at the
west edge) form sixteen banks. Bank ``i`` holds columns ``2i`` and ``2i+1`` of
the running sums and serves tile ``i`` only. Word ``{slot, row}`` gives four
slots of 32 rows. Both clock pins take ``clk``, and writes are full words. A
read and a write of the same word in one cycle cannot happen, because slice
``k+1`` of a row comes at least 32 rows after slice ``k``. The kit's Liberty
view is typical only, so sign-off derates it by 10% and every figure that
rests on it is an estimate. Its read data is 218 ps after the clock, and its
setup and hold are 50 ps. The kit's model has other port names than the macro,
so we keep a behavioral model of the real ports behind the wrapper
``psr_sram``.

Scan and clock gating
---------------------

Every register is a scan flop (``SDFH``), except the reset synchronizers,
whose first stage has an asynchronous reset that no scan flop offers.
``test_mode`` bypasses the reset synchronizers. Every clock gate is an
instance of the wrapper ``psr_clock_gate`` around the kit's ICG, and takes
``scan_en`` on its test enable. Both levels declare their scan ports in the
RTL, with the outputs tied low until the chains are stitched by location
after the first global placement. Chains are balanced, ``hclk`` registers are
on chains of their own, and no chain ends on a synchronizer's first stage.
In the 1,000 MHz grade the top orders each chain's own flops again once the
clock tree is built. A chain keeps its flops, its start and its end, and runs
through its flops one clock leaf after another: from the chain's start it
takes the leaf whose flop is nearest, runs through that leaf's flops nearest
first, and goes on from the last one. A shift path between two flops of one
leaf sees the same clock edge at both ends and needs no hold cell, so only
the links between leaves may (Buffers added by the layout).

The sixteen chains of the top are laid out as follows. Chain 15 holds the
``hclk`` registers alone (about 110). The other fifteen hold every ``clk``
register, about 48,300 with the tiles' 2,786 each. Fifteen chains cannot take
sixteen tiles whole without one chain of two tiles, twice the mean. We
therefore give each tile four chains of about 700 flops
(``TILE_SCAN_CHAINS``), stitched by location inside the tile. The RTL joins
the 64 tile chains in tile order, west to east: top chain ``c`` starts at tile
chain ``64c/15`` (rounded down) and runs through the tile chains up to the
next chain's start, so chains 3, 7, 11 and 14 take five tile chains and the
others four. Because we make the joins in the RTL, the equivalence of the
final netlist covers every tile's scan input. The layout then appends the
top's own ``clk`` registers, stitched by location, to the eleven chains of
four tile chains, and stitches the ``hclk`` chain. The longest chain is then
within about 10% of the mean of 3,220. In mode ``shift`` both ``scan_en`` and
``test_mode`` are 1.

The release 1.1 ECO adds one ``clk`` scan flop (``p1_order``) to the top. It
is stitched into chain 6 just ahead of its nearest ``clk`` register, so that
chain holds 3,126 flops instead of 3,125 and its scan output is no longer
inverted.

The top's 14 spare flops are scan flops on no chain (see Spare cells).

Sizes
-----

The bypass depth is ``BYPASS_DEPTH`` in ``rtl/psr_pkg.sv``, planned at 8 and
allowed from 4 to 16, and set from the first synthesis to come nearest 25,000
cells per tile. A trial synthesis of the tile at depth 8 gave about 11,000
cells, 2,254 of them registers. Each entry of depth adds 64 flops and a share
of the read select in every tile, about 100 cells, so even the largest depth
stays far below 25,000. We therefore set ``BYPASS_DEPTH`` to 16, the nearest
allowed value, which also gives the most room for west rows that lead, and we
correct the planned tile size to the measured count instead of padding the
tile. The figures of the flow's own synthesis are recorded in the run records.

RTL freeze
----------

The RTL is frozen at commit 3a0a3f2, in which the RTL last changed to join
the tiles' scan chains. From here an RTL change needs a reason from a report,
a review or a failing test. The outline is fixed at freeze as the die of
352.944 x 264.060 um (1.34 to 1, longer east to west) that the floorplan below
derives from the tile's measured area at 60% utilization. The sign-off limits
hold this outline, and the tile's of 35.424 x 101.52 um, as goals on the die
area.

Release 1.1 changes ``ORDER_COUNT`` to count rows, because software reads
the share of rows merged out of order as ``ORDER_COUNT / MERGE_COUNT``. The
change is made as a patch to a copy of the frozen RTL and as a functional ECO
on release 1.0's routed top. The tile, the ports and every other register
are unchanged, and the RTL of release 1.0 still builds and signs off as it
did.

Release 1.6 changes ``psr_regs`` alone: the core captures a copy of
``CHAIN.FIRST`` and ``SLICES`` that a second four-phase handshake keeps still
while the core can see the enable (Configuration and enable), because a lone
``hresetn`` just after the enable was set let the core capture the reset
values. The tops of all three builds are laid out again from the changed RTL
with the flow, floorplan, pins and constraints of release 1.5, and the tiles
are unchanged.

Floorplan
---------

The die is a rectangle of about 1.3 to 1 with its long side east to west. The
local port is on the south edge, the west input on the west edge and the east
output on the east edge. AHB, clocks, resets and scan are on the north edge.

Tiles sit in two rows of eight. Tile column ``c`` (0 to 7, west to east)
holds tile ``2c`` in the lower row and tile ``2c+1`` in the upper row, so the
local row's columns run west to east along the south edge in order. Between
the rows runs the spine, which holds the top's logic. Every tile's row
datapath pins are on the edge that faces the spine, and its SRAM pins on the
side that faces its bank. The lower row is placed R0 and the upper row MX.

The SRAMs stand upright in the four channels between tile columns ``2p`` and
``2p+1``. In each channel the two banks of one row are stacked, the west
column's bank against the spine. In the lower row the bank of the west column
is placed R0 and that of the east column MY, so every bank's pins face its own
tile, and the tiles of the east column are mirrored (MY). The upper row is
the same picture mirrored about the spine: tiles MX and R180, banks MX and
R180. A bank then keeps its read-data bits in the same order as the pins of
its mirrored tile, where R0 and MY banks would cross all 64 wires. The other
three channels are plain and at most 12 um wide. The clocks come down the
middle plain channel.

The top's pins are the integrating team's interface and stand where release
1.0 placed them. There the floorplan had dealt them by rules: each local row
column of 32 bits in order below its quarter of a tile column, the local
port's scale, tag and handshake below the middle channel, the west and east
links on the spine's edges, AHB, resets and scan over the two middle tile
columns of the north edge, and both clocks in the middle of the north edge.
That assignment follows the synthesized netlist, so from release 1.2 we place
each signal pin as a list gives it, taken from release 1.0's routed top, and
the placed top's floorplan check fails on any pin that differs from the list.

The tile's SRAM pins lie level with the bank against the spine, so the read
data of the east column's bank, which stands just beyond it, runs about 35 um
along the channel to its tile. We count those wires in the channel width.

The tile's outline of 35.424 x 101.52 um was sized from its placed cell
area at 60% utilization, and its final layout holds 2,098.6 um2 of cells
(fillers aside) in a core of 3,449.5 um2, 60.8% (run record: Flat timing and
reports of the final layouts). The first placed floorplan, from that
outline, has these figures (run record of the first placement):

============================ ==========================================
item                         figure
============================ ==========================================
die                          352.9 x 264.1 um (1.34 to 1)
spine height                 58.9 um, set by 1,033 west or east pins at
                             two tracks, above the 50.1 um that 1,097
                             crossing wires need at 60% track use
bank channels                12.5 um, macro 8.36 um centred
plain channels               4.3 um at the sides, 8.6 um in the middle
============================ ==========================================

The bank channels are narrower than the 14 um of the first estimate, because
226 nets turn into the tiles there, not 292.

Tiles route on M1 to M6 with power pins on M6. The top routes signals on M1 to
M7 and keeps M8 and M9 for its power mesh. M6 and M8 are both horizontal, so
we join each tile to the top through M7 straps, counted against the M7 tracks
of the local port and the north-edge signals over the tiles. We share the
static drop limit of 3% per rail as 1% for the tile and 2% for the top, with
5 mW for each SRAM.

Clock tree
----------

``clk`` enters at the middle of the north edge, runs down the middle plain
channel to the spine and spreads along it, with one tap for each tile column
pair that drives both tiles' clock pins, the spine registers there and the
SRAMs. The insertion budget is 250 ps inside a tile and about 300 ps in the
top, within the cap of 595 ps. We balance the top's own registers to the
tiles' mean arrival, so that skew is within 100 ps over every flop of every
instance.

We clock the SRAM banks 40 ps ahead of the top's registers, measured as the
mean arrival at the fast corner. Every bank input needs 50 ps of hold after
its clock at every corner, and its read data leaves 218 ps after it. The
inputs come from spine registers and, for the write data, from the tiles'
result registers, both launched about on the registers' mean. With the bank's
clock 40 ps early, a path into a bank meets hold once its own clock-to-output
and wire reach 10 ps instead of 50 ps, so hold repair at the 1,280 timed bank
inputs (80 a bank) stays small. The read data gains the same 40 ps on its way
into the tile's ``acc_data``, and the writes lose it, which their budget
covers (a tile's ``result`` has 500 ps to the bank or the east register). We
make the offset with a chain of small buffers per tile column between the
column's tap and the banks, lengthened one buffer at a time until the banks'
mean arrival at the fast corner reaches the registers' mean less 40 ps.
Because the chain grows by whole buffers, the banks of release 1.0 lead the
mean arrival at every flop by 37 to 58 ps at the fast corner, and by 42 to
94 ps at the slow one, which the write paths also cover (report "Clock
insertion and skew").

Release 1.2 builds the tree in the same way. The port registers keep their
place on their gated branches, since moving them earlier would not meet
their hold need (Buffers added by the layout), and the 14 spare flops hang
on the leaves nearest them (Spare cells). Its latest flop sees the clock
445.1 ps after the port at SS and 263.4 ps at FF, with 29.8 and 21.6 ps of
skew over every flop of every instance, and the banks lead the mean arrival
by 36 to 47 ps at FF and 41 to 74 ps at SS (report "Clock insertion and
skew", run record "Release 1.2").

Spare cells
-----------

The top carries spare cells, so that a later change can be made in metal
alone. We place them in small clusters beside the logic that such a change is
most likely to touch: the merge control, the registers and counters, and the
port registers.

We size them at 1 to 2% of the top's synthesized cells. Of 9,415 cells that is
94 to 188, or 11 to 20 clusters of nine. The places below give 14 clusters, so
the top has 126 spare cells (1.34%) and 28 ties. The merge control (388 cells
over about 56 um of the spine) takes two clusters, one at the mean of each
half west and east of its own mean. The registers (``u_regs``) and the
counters (``u_counters``) take one each. Each tile column takes one at the
mean of its local port register (``p0_data``, 128 bits), and the west and east
port registers take one each at their own means. Every place is found by query
on the placed cells, after the first global placement and the scan stitch.

Every cluster holds one cell of each kind below and its own tie-low and
tie-high cells. The kit has no MUX2, so an AO22 stands in for it, with the
cluster's inverter on the select.

======== ======================== ======================================
kind     cell                     inputs
======== ======================== ======================================
flop     ``SDFHx1_ASAP7_75t_R``   D, SI and SE low, CLK on a clock leaf
inv      ``INVx2_ASAP7_75t_R``    low
buf      ``BUFx2_ASAP7_75t_R``    low
nand2    ``NAND2x1_ASAP7_75t_R``  high
nor2     ``NOR2x1_ASAP7_75t_R``   low
xor2     ``XOR2x1_ASAP7_75t_R``   low
mux2     ``AO22x1_ASAP7_75t_R``   high
aoi22    ``AOI22x1_ASAP7_75t_R``  high
oai22    ``OAI22x1_ASAP7_75t_R``  low
======== ======================== ======================================

The split puts 13 inputs on the tie-low cell and 10 on the tie-high cell,
and leaves both levels wired in every cluster for the change to use. Every
output is left open. A cluster stands in one row, 5.02 um long with its
ties, and is named ``spare_<cluster>_<kind>`` (for example
``spare_local_3_nand2``, beside ``spare_local_3_tielo`` and
``spare_local_3_tiehi``).

============ =================================== =========== ===========
cluster      placed at the mean of               x (um)      y (um)
============ =================================== =========== ===========
merge_west   ``u_merge_ctrl``, west half         163.8       133.9
merge_east   ``u_merge_ctrl``, east half         177.8       133.9
regs         ``u_regs``                          177.4       151.9
counters     ``u_counters``                      169.3       149.1
local_0 to 7 ``p0_data`` of tile column 0 to 7   18.5 to     110.9 to
                                                 334.7       117.6
west_port    ``west_data_q``                     73.2        131.5
east_port    ``east_data``                       344.8       131.9
============ =================================== =========== ===========

The places are those of the placement report (``2_2_spares.rpt``) of release
1.2's clean-checkout run (run record "Release 1.2"). Legalization moves each cell a little, and
the hand-off list gives every cell's final place (integration notes, Spare
cells).

We keep the spare flops off the scan chains. Their D, SI and SE are tied low,
so each holds a constant and test loses nothing. A change that takes one into
use rewires it in metal, and were it on a chain, that change would also move
the chain. Off the chains, the chains and their lengths stay as the test
patterns were written, and a change that wants its new flop scanned stitches
it in, as release 1.1 did with ``p1_order``. The floorplan check and the scan
shift simulation fail on a spare flop found on a chain, or with its SE not
tied low.

We join each spare flop to ``clk`` before the clock tree stage, which hangs it
on the tap of its region like any other top register, so it gets a leaf of the
tree and is counted in the clock reports. In the six outer regions, where no
other ungated top register stands, that leaf drives the spare flop alone. The
logic cells and the ties are held (dont_touch) against repair. The flops are
not, because the tree builder refuses to connect a held flop. No repair
changes them anyway, since scan flops are on the don't-use list and a spare
flop starts and ends no timed path.

Release 1.3: a change in metal
------------------------------

Release 1.3 adds ``STATUS[7]`` ``WEST_ORDER`` and ``PARAMS[31:24]``
``REVISION`` (interface document, Registers) as a change in metal alone on
release 1.2's final top. Every cell of that layout, fill included, stays where
it is and at its size. Only spare cells are taken into use, and only wires and
vias on M1 to M4 change. The RTL, model, cases and testbench change through a
patch that make applies to a copy of the sources (``eco/west_order.patch``),
so release 1.2 still builds from the same sources.

We define ``WEST_ORDER`` by what the spares can build. Its register takes the
merge control's registered west-only order event, the same event that steps
``ORDER_COUNT`` for a row whose only error is its west tag, and is cleared like
the other sticky errors:

.. code-block:: text

   west_order <= !rst_n ? 0 : (west_order & !capture) | order_west_event

A row with both tags wrong raises only the local event, so it sets ``ORDER``
alone. The 7-bit compare of the store head against ``{slot, row}`` is no net
of release 1.2's netlist on its own, so a bit that also covered that row would
need a new comparator, and the clusters near the merge control hold four XOR2
where it needs seven.

Nets that the change joins
~~~~~~~~~~~~~~~~~~~~~~~~~~

We find every net that the change joins by its function in release 1.2's final
netlist. A query states a net as a function of registers and ports
(``eco/west_order.nets``), and ``scripts/eco_nets.py`` evaluates every net
whose support is exactly those variables over all their values, and keeps the
nets that equal the function or its complement. A register's data input is
taken by the pin. Where several copies match, the edit list takes the one
driven nearest to the spare. The run of the release build gave these.

================= =================================== ============ ======== =======================
query             function                            net          polarity driver, place (um)
================= =================================== ============ ======== =======================
west_event        ``u_merge_ctrl.order_west_event``   ``_03825_``  inverted its QN, (171.4, 138.5)
core_reset_n      ``core_rst_n``, the core's          ``net46728`` inverted BUFx3, (171.7, 138.2),
                  synchronous reset                                         nearest of 17 copies
sticky_keep       ``core_rst_n & !capture``, which    ``_08261_``  inverted OR2x6, (172.0, 138.2)
                  keeps the sticky errors
read_load         request seen, not yet acknowledged: ``_08647_``  true     INVx1, (173.5, 148.0)
                  the core loads its read data
status_select     ``read_select`` names ``STATUS``    ``_08424_``  true     INVx1, (176.4, 155.8)
status_bit7_next  data input of                       ``_08671_``  true     OAI21x1, (174.2, 147.2)
                  ``u_counters.read_data[7]``
ahb_load          load of ``u_regs.ahb_rdata``, an    ``_08418_``  true     AO21x2, (178.8, 156.9)
                  AHB-side value or a core read
params_select     ``PARAMS`` addressed, outside the   ``_08525_``  true     AND3x1, (177.9, 156.1)
                  core wait
params_bit24_next data input of                       ``_08616_``  true     AO32x1, (172.3, 159.0)
                  ``u_regs.ahb_rdata[24]``
params_bit25_next data input of                       ``_08618_``  true     AO32x1, (172.4, 156.1)
                  ``u_regs.ahb_rdata[25]``
================= =================================== ============ ======== =======================

``capture`` itself is also found (``_08260_`` and its complement ``_09505_``),
but the sticky form needs ``core_rst_n & !capture``, which is a net of its own.
The core's STATUS load, ``read_load & status_select``, is no single net, so
the change builds it.

Spare cells used
~~~~~~~~~~~~~~~~

Eight spare cells in three clusters do the work. No cell is added, removed,
moved or resized. A used input moves from its tie to a signal, and the inputs
that the function leaves over stay on their ties.

========================== ===================================== =================================
spare                      function                              inputs
========================== ===================================== =================================
``spare_merge_east_flop``  the ``WEST_ORDER`` register, QN       D from the OAI22, SI and SE low
                           ``!west_order``
``spare_merge_east_oai22`` next state, ``!((!keep | !west_order) A1 ``_08261_``, A2 the flop's QN,
                           & (reset | !west_event))``            B1 ``net46728``, B2 ``_03825_``
``spare_counters_nand2``   ``!(read_load & status_select)``      A ``_08647_``, B ``_08424_``
``spare_counters_nor2``    ``STATUS`` load and ``west_order``    A the NAND2, B the flop's QN
``spare_counters_mux2``    ``read_data[7]`` next state, the old  A1 ``_08671_``, B1 the NOR2,
                           one or the NOR2                       A2 and B2 high
``spare_regs_mux2``        ``ahb_rdata[24]`` next state, the old A1 ``_08616_``, B1 ``_08418_``,
                           one or ``ahb_load & params_select``   B2 ``_08525_``, A2 high
``spare_regs_aoi22``       the same for bit 25, inverted         A1 ``_08618_``, B1 ``_08418_``,
                                                                 B2 ``_08525_``, A2 high
``spare_regs_inv``         ``ahb_rdata[25]`` next state          A the AOI22
========================== ===================================== =================================

By cluster and kind: merge_east a flop and an OAI22, counters a NAND2, a NOR2
and an AO22, and registers an AO22, an AOI22 and an inverter. The STATUS read
data and the two ``PARAMS`` bits need no new flop, since the old next state is
0 wherever the new term is 1. ``REVISION`` is 3, so only bits 24 and 25 are
set. The used flop keeps the clock leaf that it has. The other 118 spare cells
and all 28 ties stay as they are, under dont_touch. A layout read from DEF
loses that flag, so the ECO's scripts set it again on every spare and tie net
except those that the change rewires.

Layers
~~~~~~

We change M1 to M4 and the vias V1 to V3, seven masks, and keep M5 to M9 and
V4 to V9 as release 1.2 drew them. The spare cells' pins are on M1, so M1,
V1 and M2 change in any case. A tie net that loses pins is drawn again
whole, because its wires reach those pins. Three of the five such nets had
short M4 bridges in their cluster, so M4 and V3 change in any case as well.
With M4 in the set anyway, the new connections may use M2 to M4, which reach
every spare over the 25 um between the merge and counters clusters without
going higher. The sign-off configuration holds M5 to M9, V4 to V9 and Pad
(``[frozen]`` ``layers``), and ``make eco-gds-layers`` compares the two GDS
files layer by layer and fails if any layer outside M1 to M4 and V1 to V3
differs.

Routing the change
~~~~~~~~~~~~~~~~~~

The router reroutes neighbours when it routes on a full database, so we
route the change in a scratch copy. In it every net other than the changed
ones becomes special wiring, shape for shape within 20 um of the change, which
the router can neither move nor reroute. The changed nets are of three kinds:

============================== ======= =====================================================
kind                           nets    routing
============================== ======= =====================================================
new                            8       routed whole
lost a pin                     8       the five tie nets and three old next-state nets,
                                       routed again whole
gained pins only               7       a branch from the new pins to the nearest old pin of
                                       the net, whose old wires stay in place
============================== ======= =====================================================

The branch is a net of its own in the scratch copy, and the old wires at its
pin belong to another net there, so the branch lands on the pin at an access
point clear of them. ``scripts/eco_splice.py`` then writes the new wires into
the edited release 1.2 layout and leaves every other net's wires as they
were. The check stage reads the result, runs the wiring and design rule
checks, times it at both corners and stops on any fault. It pads and repairs
nothing. The 23 changed nets are the specification's count for the goal
``nets_rerouted``.

We keep the new flop off the scan chains, as every spare flop is kept. On a
chain it would move a chain and its length in metal, and the test patterns
were written for the chains as they are. Its SI and SE stay tied low, so the
register holds its function in shift mode as well. Scan loses the stuck-at
faults of this flop and its OAI22, which the bench covers in function. The
NAND2, NOR2 and AO22 behind it feed ``read_data[7]``, which is on a chain.

No new path needs hold padding. The shortest new path, from the west-only
event register through the OAI22 into the new flop, has +20.4 ps of hold at
FF in the flow's own timing, since the new flop's clock leaf arrives later
than the event register's.

Timing budgets
--------------

The port budgets of the top are the specification's (350 ps on the local port,
550 ps on west and east, 800 ps on AHB-Lite, each against the mean clock
arrival, with a ``BUFx2_ASAP7_75t_L`` driver and 5 fF on every port). We
derive the tile's budgets from the top's paths into and out of it:

=========================== ============= =====================================
tile port                   budget        reason
=========================== ============= =====================================
inputs from spine registers 450 ps input  clock to output and up to 250 um of
                                          buffered wire in the top
``acc_data``                300 ps input  218 ps SRAM read plus 10% derate
                                          and the short wire from the bank
``result``                  500 ps output up to 400 um to the east port
                                          register
=========================== ============= =====================================

Buffers added by the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's synthesized netlist has 9,383 cells of its own (9,347 before
release 1.1's change). The layout adds
port buffers, repeaters, hold cells, the clock tree and the spare cells, and
the table below counts every buffer and delay cell that the synthesized
netlist does not have (spare cells aside). Each is classed by the net that it
sits on, traced through buffer and inverter chains to the real driver and
loads, and counted by the step that added it. The table is written by ``make
top-buffer-classes`` from the final top of release 1.2 (run record "Release
1.2"), and ``make reports`` on the final layouts fails when a class is over
its limit: 2,171 hold cells at the input ports, one for each of the 2,155
functional input bits and the 16 scan inputs, 85 hold cells elsewhere, and
3,800 repeaters (the non-port buffers of the five wire classes).

.. include:: psr_top_buffers.rst

Repeaters
^^^^^^^^^

The repeaters need a spacing that the slew limit sets. An unbuffered M4 wire
(20.3 ohm and 0.189 fF per um in the kit's wire values), driven by a ``BUFx2``
into another, reaches the limit of 320 ps at SS at about 150 um; on M6 it is
184 um. We take the driver's table slew, with the limit as its input slew, and
add 2.2 times the wire's Elmore delay. The budgets bind later. The tightest is
the 420 ps that a west or east port path keeps after its 550 ps and the 30 ps
of uncertainty, and such a wire would use it up only at about 330 um.

A west bit is registered in the spine and runs east along it to its tile, at
most the die's width of 353 um. The east bus runs the same way from each
tile's ``result`` to the east port registers and the east edge, and a local
bit runs from the south edge up across its tile to the spine. Divided by
150 um, the wire that each class drives needs about 1,100 repeaters on the
west bus, 1,700 on the east bus, 200 on the local port's wires and 350 on the
fan-out of scale, tag, stall and SRAM control, some 3,400 in all, beside the
3,255 port buffers.

Release 1.1 had 4,368 repeaters, about 1,000 more than that. Two causes were
found. The estimates before routing took the kit's mean wire of all layers,
with 1.6 times M4's resistance, and setup repair before routing sized every
cell and then buffered for slack that paths already had (1,000 to 1,900
buffers on placement estimates, with four failing ends). We now estimate wires
on M4 along the spine and M5 across it, where the buses are planned, cut no
wire longer than 150 um, and let setup repair before routing size and swap
cells only. Repair on global routes may still buffer where a path needs it,
except in the 1,000 MHz grade from release 1.6 on: there a carry path of a
counter missed the repair's margin of 10 ps by 25 ps on global routes, and the
repair's buffering step split 529 nets from the tiles' results to the banks'
write data, which had 410 ps of slack, for 1.5 mW. Without buffering moves the
repair reached the same slack with 30 cells instead of 613
(``flow/psr_top/setup.tcl``, ``route_setup_moves``).
Release 1.2 has 3,201 repeaters, which is within 200 of the estimate above. No
slew, capacitance or fanout limit is broken at sign-off. Note that nothing in
the flow or in sign-off analyzes crosstalk.

Hold at the ports
^^^^^^^^^^^^^^^^^

The hold need of a port path follows from the minimum input delay of 0 ps
against the mean clock arrival. The reference edge is taken early and the
port register's edge late, with 5% of derate each way over some 250 ps of
insertion at FF and no common clock path to credit. That alone costs about
26 ps. The uncertainty of 10 ps, the register's hold time and its place on
its gated branch add the rest. ``make hold-need`` prints the need of one
west and one local bit on the flow's extraction, at each corner with and
without the derates. On release 1.2 (run record "Release 1.2"):

================ ====== ========= =============== ======== ==========
bit              corner need (ps) need, no derate pad (ps) slack (ps)
================ ====== ========= =============== ======== ==========
``west_data[5]`` FF     53.6      28.2            70.2     +16.6
``west_data[5]`` SS     65.5      21.8            117.9    +52.4
``loc_data[5]``  FF     39.9      14.2            56.4     +16.6
``loc_data[5]``  SS     57.2      12.1            93.4     +36.2
================ ====== ========= =============== ======== ==========

The need is the required time less the port's arrival, and the pad is what the
path takes from the port to its register, port buffer and wire included. Delay
cells are slower at SS, so FF binds. A port buffer (``BUFx2``) gives about
12 ps at FF, and a west bit with its register on the mean would still need
about 42 ps. Moving the port registers' clocks earlier helps only by half,
because they are most of the top's registers and the mean moves with them, and
beyond the sign-off's window of 30 ps about the mean it would need an offset
for most of the registers that the window exists for. So we leave the clocks
as they are and pad the paths.

The platform bars the kit's delay cells (``HB1xp67`` to ``HB4xp67``), and hold
repair strings ``BUFx2`` of about 12 ps each, four on a west bit. The layout
frees the delay cells for its own padding alone
(``flow/psr_top/port_hold.tcl``). Each port path under 10 ps at either corner
gets one delay cell, the smallest whose delay at FF covers the need, in front
of its register (or of an output's buffer), and the next larger one while the
path still misses. A port buffer whose wires are short (20 um) becomes the
delay cell itself where that covers the need, which serves the east outputs
with no cell added (60 of them) and 181 west inputs. We run the padding at the
clock tree stage, ahead of setup repair, whose own hold passes would pad the
same paths with buffers, and again on global routes. Padding cells are then
kept from later repairs. Scan paths that miss get one delay cell each as well.
The remaining misses go to the hold repairs on global routes and on extracted
wires, which keep 5 ps. Sign-off's worst hold at FF came out 0.6 to 3.5 ps
under the flow's own on four layouts of this flow, so 5 ps covers that gap.

In release 1.2, 1,925 delay cells pad the input ports and 142 buffers from
the hold repairs add to them, 2,067 in all against 5,331 in release 1.1. The
repairs' buffers sit where the estimate on global routes was short by more
than the largest delay cell, and some of them were not needed once routed
(``west_data[5]`` above keeps 16.6 ps at FF). Of the 43 hold cells
elsewhere, 39 are delay cells on scan paths between neighbouring flops, 20
of them between the east port registers, whose branches of the tree differ
in insertion, and 4 are buffers from the hold repairs. That is within the
limit of 85. Before the top's pins were put back at release 1.0's places
(Floorplan), the same flow left 131, 81 of them on the east
outputs (run record "Top implemented again", runs 17 and 18).

Which scan links join two clock leaves, or the branches of two clock gates,
follows the placement and the tree, and release 1.6's 1,000 MHz top had 86
hold cells elsewhere, 77 of them on such links. From release 1.7 that top
orders its chains leaf by leaf once the tree is built (Scan and clock
gating), which leaves 254 of its 3,905 links between leaves instead of 841,
and 19 hold cells elsewhere (run record "Release 1.7").

The port budgets count from the register nearest the registers' mean clock
arrival, which the sign-off helper picks when the constraints are read.
A stage of the flow reads them as it loads its database, where that pick is
nearest the mean on bare pins and may stand a few ps off it once the wires
are in; every port path's hold moves with it. In the 1,000 MHz grade the
clock tree, global and detailed routing and final stages read the
constraints again once they have their wire values, so that the routed
repair pads the ports against about the reference that sign-off picks on its
own extraction, one corner at a time. Its top has 2,048 hold cells at the
input ports (run record "Release 1.7"). The 1,150 MHz grade and the wide
derivative keep the pick on bare pins (Wide derivative).
The clock tree is counted apart. Of the rest, 109 buffers form the scan
enable's tree to the sixteen tiles and every scan flop of the top.

Speed grades
------------

Clusters built for 9.2 Gb/s HBM3E parts run their core clock at one-eighth of
the pin rate, 1,150 MHz. From release 1.4 the fabric comes in two grades
built from the same sources: the 1,000 MHz grade (``psr_tile``,
``psr_top``) and the 1,150 MHz grade (``psr_tile_1150``, ``psr_top_1150``,
``make GRADE=1150``). The grade is a drop-in for the 1,000 MHz part. It has
the same outline, pins, bump list, clock insertion cap, merge latency and
register map, so neither the cluster floorplan nor software changes, and
only its netlist, GDS, Liberty and SPEF differ.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

The core period is 1/1.15 GHz = 869.6 ps, held to the picosecond below, so
869 ps. The locked bench runs ``hclk`` at twice the core period, and sign-off
compares the period that the bench applied with the design's, so the grade
times ``hclk`` at 1.738 ns, within the limit of 2.0 ns. Every clock runs at
10 ns in ``shift``, and the uncertainty stays 30 ps for setup and 10 ps for
hold. The crossings between ``clk`` and ``hclk`` and the path from ``rst_n``
are bounded at one core period, 869 ps.

The external delays at the top's ports are the neighbors' own paths, so they
stay in picoseconds (350 ps local, 550 ps west and east, 800 ps AHB-Lite).
The tile's budgets are derived as for 1,000 MHz (Timing budgets), and the
paths outside the tile are the same cells and wires, so the numbers stay as
well. What shrinks is the tile's own share of each path:

=========================== ======== ============ ============ =================
tile port                   budget   own share,   own share,   first cell inside
                                     1,000 MHz    1,150 MHz
=========================== ======== ============ ============ =================
inputs from spine registers 450 ps   520 ps       389 ps       P1 register
``acc_data``                300 ps   670 ps       539 ps       B1 register
``result``                  500 ps   470 ps       339 ps       R register
=========================== ======== ============ ============ =================

The spine inputs go straight into the tile's P1 registers, except the stall,
which drives the tile's clock gates and which the stall report times flat,
and ``result`` comes straight from R, so the shorter shares bind little more
than the tile's own wires. Each
bank's power is 5.75 mW, the 5 mW at 1,000 MHz scaled with the clock. The
static drop keeps its shares of 1% in the tile and 2% in the top.

Outline and pins (R27)
~~~~~~~~~~~~~~~~~~~~~~

The grade keeps the 1,000 MHz outlines (tile 35.424 x 101.52 um, top
352.944 x 264.060 um), floorplan, grid, tree structure and spare clusters.
The tile's floorplan deals its pins by ``place_pins``, which follows the
netlist, and the grade's netlist differs, so 238 of the tile's 314 signal
pins would move. The grade's tile therefore places every pin from
``flow/psr_tile/pins.tsv``, taken from the routed 1,000 MHz tile, whose views
have release 1.0's checksums, as the top does with ``flow/psr_top/pins.tsv``.
The tile floorplan check holds every pin to that list in both grades, and
``make tile-pin-test`` shows it failing on a copy with one pin moved. The
top's LEF and bump list of both grades equal release 1.2's, which ``make
handoff`` checks by checksum. The grade's top LEF leaves out the obstructions
of the SLVT implant layers over the whole die, the only difference that its
abstract had, since every routing layer is obstructed there in both grades
and the implants stand in the GDS.

Port paths (R26)
~~~~~~~~~~~~~~~~

At 869 ps every top path loses 131 ps while the port budgets stay. In
release 1.0 to 1.3 ``west_valid`` drove the enable of the west port's clock
gate, ``loc_valid`` the enable of P0's gate, and ``loc_tag`` went through the
arrival counter lookup into ``p0_order``. These paths fail once the tree is
built and the port hold cells are in. At placement the clocks are ideal and
the hold cells absent, so they look met there. We changed the top's RTL so
that no core input drives a gate enable or logic ahead of its first register
(Pipeline). No stage was added, so ``LINK_LOOP`` stays 6, the latency stays
13 cycles, and the locked bench passes unchanged. Worst setup slack at SS of
the grade's top after the clock tree, with the port hold cells in (``make
top-port-paths``, run record: Port paths at 0.869 ns):

================ ====== ============ ============
port             dir    RTL of 1.3   RTL of 1.4
================ ====== ============ ============
``west_valid``   input  -43.1 ps     +36.7 ps
``loc_tag``      input  -40.9 ps     +209.4 ps
``loc_valid``    input  -6.5 ps      +174.7 ps
``west_data``    input  +13.9 ps     +25.7 ps
``west_tag``     input  +33.2 ps     +77.6 ps
================ ====== ============ ============

The before column is a trial layout of the old RTL on the same flow, and the
after column the release layout.

The 1,000 MHz grade takes the same RTL. Its west port register now loads on
every cycle, which the workload does nearly anyway, since it keeps the west
port valid almost every cycle. In the release run the 1,000 MHz top's own cells took 18.66 mW in the
workload, against 17.94 mW for release 1.2's layout, about 0.7 mW more, within
its goal of 19.89 mW (run record: Release 1.4).

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis maps to LVT and RVT, as in the 1,000 MHz grade. The grade's flow
also loads SLVT, whose cells have their LVT twins' footprints and are 15 to
18% faster at SS, but keeps it on the dont-use list for every step but setup
repair. There the repair first tries threshold swaps alone, which keep each
cell's footprint and so the tile's utilization, and then sizes and buffers
with SLVT allowed. The kit's own dont-use list (the ``xp`` and ``x1p`` sizes
among others) is set again for SLVT cells before each repair. So SLVT stands
only on paths that missed. The project's own count (``make slvt-share``)
reads each level's final netlist and fails above 32%:

===================================== ======= ======= =======
level                                 cells   SLVT    share
===================================== ======= ======= =======
``psr_tile``, 1,150 MHz               12,861  1,019   7.9%
``psr_top``'s own cells, 1,150 MHz    19,701  1,171   5.9%
16 tiles and the top, 1,150 MHz       225,477 17,475  7.8%
every level, 1,000 MHz                218,083 0       0%
===================================== ======= ======= =======

Fill and taps are left out of the counts, and so are the banks and the tile
instances at the top.

In the grade, the stall into every tile must meet setup at SS and hold at FF,
where the 1,000 MHz grade keeps release 1.2's margins of 250 ps and 100 ps,
and the buffer class limits of release 1.2 (Buffers added by the layout)
stay targets of the 1,000 MHz top alone. ``make GRADE=1150 reports`` judges
the stall so, and the tile's utilization at no more than 62%.

Closure
~~~~~~~

The closure levers were taken in order, each judged where it shows. Threshold
voltage was enough, so placement and sizing by column, useful skew and moving
logic between stages were not needed, and the RTL of the tile is the
1,000 MHz grade's. The tile is synthesized to the 1,000 MHz constraints, so it
starts from the 1,000 MHz grade's cells, and is then placed, repaired and
routed to 869 ps. Synthesized at 869 ps it came out 2.2% larger and routed at
62.0% utilization. The grade's tile routes at 61.5% (the 1,000 MHz tile at
60.8%), and its ECO stage repairs hold up to the 6 ps margin after detailed
routing, which had left 2.4 ps.

At the top, the port paths of R26 were one cause of misses. The other was
``scan_in[0]``, whose port wire runs 104 um on M7 across tile 0 and which
sign-off failed by 12 ps in ``func``. With ``scan_en`` low there, a scan input
reaches only SI pins, whose setup check the tile's view keeps unconditionally,
so the grade's SDC makes those setup paths false and keeps their hold checks.
``make scan-in-fanout`` proves on the final netlists that each scan input
reaches only SI pins of flops whose SE is ``scan_en`` (and tile scan inputs),
and ``make scan-in-fanout-test`` shows the proof failing on spoiled copies.
A larger setup margin on global routes (20 ps in place of 10) made the same
path worse, and was dropped. The runs are in the run record "1,150 MHz
closure".

The grade's workload power at TT is 347.98 mW, within its goal of 350 mW
(1.15 times the 1,000 MHz grade's 297.18 mW of release 1.3, with room for the
SLVT cells' leakage), and the 1,000 MHz grade's is 297.90 mW (run record:
Release 1.4).

Wide derivative
---------------

The next chip's clusters are wider and shorter than this chip's. The slot
left for the fabric is a rectangle of about 2:1, longer east to west, with
every interface on the same edge as now: the local port on the south, the
west link on the west, the east link on the east, and AHB-Lite, clocks,
resets and scan on the north. Blocks are placed in R0, MX, MY or R180 only,
since ASAP7's rows and preferred layer directions rule out a quarter turn,
so the fabric is laid out again on that outline. Neighbouring fabrics stand
side by side there, each east port joined to the next fabric's west port by
straight wires, so the derivative's east link pins stand at exactly the y
and on the layer of their west partners.

From release 1.5 the derivative (``psr_tile_wide``, ``psr_top_wide``,
``make BUILD=wide``) is a third build of the same sources beside the two
speed grades. Its function, register map (``REVISION`` 3), clock, budgets
and every other target are the 1,000 MHz grade's, and so are its netlists:
the derivative's tile is synthesized to the 1,000 MHz constraints and comes
out equal to the 1,000 MHz grade's, and its top is synthesized against the
derivative's tile views. The constraint files are the 1,000 MHz grade's own
(``constraints/psr_tile.*.sdc``, ``constraints/psr_top.*.sdc``), with no new
exception.

Outline
~~~~~~~

The top's width and height follow from the tile's as the floorplan derives
them (Floorplan): W = 8w + 69.552 um, from four bank channels of 12.528 um,
two plain channels of 4.32 um, the middle channel of 8.64 um and two core
margins of 1.08 um; and H = 2h + 61.02 um, from the spine of 58.86 um and two
margins. The tile keeps the 1,000 MHz tile's cells at 60% utilization, so
w x h stays about 3,560 um2. W/H = 2 gives h = 2w - 13.12 um, so w is about
45.6 um and h about 78.1 um. The tile's core is set to 1.70 times as high as
wide (``wide_height_over_width``), and on the tile's steps of 0.432 um and
2.16 um the floorplan makes it 45.792 x 77.760 um (3,560.8 um2, at most
3,597). The top is then 435.888 x 216.540 um (94,387 um2, at most 96,000),
2.01 to 1. Two banks of 33.6 um and their gap of 1.08 um stand beside each
tile, so the tile may not be shorter than about 68.3 um, which bounds the top
at about 2.4 to 1.

============================ ======================= =======================
figure                       1,000 MHz grade         wide derivative
============================ ======================= =======================
tile                         35.424 x 101.520 um     45.792 x 77.760 um
top                          352.944 x 264.060 um    435.888 x 216.540 um
aspect of the top            1.34 to 1               2.01 to 1
plain channels               4.34, 8.66, 4.34 um     4.34, 8.66, 4.34 um
bank channels (derived)      12.50 um                12.50 um
spine                        58.86 um                58.86 um
============================ ======================= =======================

The channel widths are those that the floorplan check measures between the
tiles' placed boxes, in both builds; the floorplan derives 4.32, 8.64 and
12.528 um, and the tiles' placement on the site grid adds or takes the
rest. The plain channels between tiles are limited to 12 um;
the bank channels are derived from the nets that turn into the tiles and are
reported, not bounded (R29). The structure is the 1,000 MHz grade's: two rows
of eight tiles about a horizontal spine, tile column c holding tile 2c below
the spine and 2c+1 above it, banks stacked in the four bank channels, and the
power grid's straps and pitches.

Pins
~~~~

The router's own pin assignment follows the netlist, so every signal pin of
the derivative's tile and top stands at a place that the floorplan computes
from its port name and the outline, with ``place_pin``
(``flow/psr_tile/pins_wide.tcl``, ``flow/psr_top/pins_wide.tcl``):

* tile: the SRAM read data on the east edge facing the bank, bit by bit, as
  in the 1,000 MHz tile; ``clk`` in the middle of the north edge; each scan
  input and output over its chain's strip; every other port on the north
  edge in the order ``in_local``, ``in_scale``, ``in_valid``, ``in_first``,
  ``in_nbr``, ``west_write``, ``west_index``, ``nbr_index``, ``stall``,
  ``rst_n``, ``scan_en``, ``west_data``, ``result``, west to east, each bus
  in bit order, on M5 tracks spread evenly over the free part of the edge
  (clear of the power stripes, two tracks from each other pin);
* top: release 1.0's rules. ``clk`` in the middle of the north edge over the
  middle channel and ``hclk`` twenty M7 tracks east of it; each local row
  column of 32 bits in bit order below its quarter of a tile column; the
  local port's handshake, tag and scale below the middle channel; the core's
  scan, test and reset pins over tile column 3 and AHB-Lite with
  ``hresetn`` over tile column 4; the west and east links on the spine's
  edges, on every other track of M4 and M6, the lower tiles' bits in the
  lower half (tile 0 lowest), the upper tiles' bits in the upper half (tile
  1 highest), each tile's lowest bit nearest the spine's edge, and the
  link's valid, tag and credit between the halves.

``east_data[i]``, ``east_tag[i]``, ``east_valid`` and ``east_credit`` stand
at exactly the y and on the layer of ``west_data[i]``, ``west_tag[i]``,
``west_valid`` and ``west_credit``, so a fabric's east port meets its east
neighbour's west port in straight wires. The pin lists of both levels
(``flow/psr_tile/pins_wide.tsv``, ``flow/psr_top/pins_wide.tsv``, written by
``make BUILD=wide tile-pin-list top-pin-list`` from the routed derivative)
go with the hand-off. The floorplan checks hold the placed pins to them and
every west and east pair to its alignment, and ``make BUILD=wide
tile-pin-test top-pin-test`` shows them failing on copies with one pin
moved.

Bumps
~~~~~

The bumps keep the present rule: a grid of 32.4 um centred on the die, VDD
and VSS alternating, each on an M9 strap of its own net. On the derivative's
die that is 13 x 6 = 78 bumps, 39 of each supply, in the bump list of the
hand-off.

Clock tree and stall
~~~~~~~~~~~~~~~~~~~~

The tree keeps its structure: the trunk comes down the middle channel to the
spine and branches along it to one tap for each tile column, the tree
builder balances the top's registers against the tiles' clock pins below the
taps, and the banks are clocked about 40 ps ahead at FF (46.9 ps in the
derivative's final layout by the flow's own timing, 42.6 ps in the
1,000 MHz grade's). The trunk is longer by the wider die and the tiles are
shorter; by the flow's own timing the insertion at SS is 468.6 ps against
the 1,000 MHz grade's 489.9 ps, within 595 ps (sign-off figures in the run
record Release 1.5).

Each tile column's stall register (``stall_tile_q[c]``) drives the stall
pins of its two tiles. On the wider die the placer left all eight registers
by the stall logic in the middle of the die, and their outputs crossed half
the die to the far columns: at placement the stall into tiles 14 and 15 had
+216.3 ps against release 1.2's margin of 250 ps. The derivative's flow
therefore places each stall register in the middle of the spine between its
tiles' stall pins before the scan stitch (``stall_registers_at_tiles``), so
that the long wire moves to the registers' input, whose path has about
250 ps of slack. At placement the worst stall row then had +373.1 ps. The
speed grades' flow leaves those registers where the placer puts them, as
release 1.4's did.

Power
~~~~~

The derivative's top is wider, so its buses, its broadcast and its clock
trunk are longer. ``make power-classes`` splits the 1,000 MHz top's own
18.66 mW in the workload of the release 1.4 run by the classes of Buffers
added by the layout: its 2,805 repeaters take 6.07 mW, of which the west bus
(0.87 mW), the east bus (4.23 mW) and the scale, tag, stall and control
fan-out (0.96 mW) take 6.06 mW. Those wires run east to west, so their
power grows with the die's width, 435.888 um against 352.944 um (+23.5%),
by about 1.4 mW. The longer clock trunk adds 0.1 to 0.4 mW. That gives about
20.5 mW, and the goal of the derivative's top's own cells is 21.0 mW (R31).
The whole design's goal is the 1,000 MHz grade's 297.90 mW plus 2%, 304 mW.
In the release run the derivative's top's own cells took 20.22 mW: the
repeaters 1.48 mW more than the 1,000 MHz top's, the hold cells 0.14 mW
more with the larger routed hold margin (Closure), and the clock tree
0.17 mW less, since the tiles are shorter (run record: Release 1.5).

Closure
~~~~~~~

The derivative needed no change of threshold voltage, RTL or constraints.
The tile routed at 61.1% utilization with the 1,000 MHz tile's cells. At
the top two causes of misses were found and mended in the derivative's flow
alone (run record: Wide derivative closure):

* the stall registers, which placement left in the middle of the die, 170 um
  from the far columns' tiles, placed between their tiles' stall pins
  instead (Clock tree and stall);
* hold at FF on the ports' paths, which flat timing and sign-off read
  about 6.5 and 10 ps under the flow's own timing. The port budgets count
  from the register nearest the mean clock arrival, and the flow's sessions
  load both corners, where that is another register than with FF alone, as
  sign-off and flat timing run: on the final layout the reference arrives
  13.7 ps later at FF with both corners loaded (235.9 against 222.2 ps), so
  the flow reads ``loc_data[285]``'s hold at +12.5 ps where FF alone reads
  -1.2 ps with the flow's extraction and sign-off +1.6 ps with its own. The
  ports already take the largest delay cell, and larger padding margins
  gained nothing, so the derivative's routed repairs keep 12 ps of hold in
  place of 5 ps (``route_hold_margin``). At 15 ps the hold cells would have
  taken the top over its goal of placed cells. Padding the ports against
  the reference that FF alone gives is left open: the top's hold at FF in
  sign-off is +1.6 ps.

The figures of the release run are in the README and the run record
"Release 1.5".

Verification
------------

A self-checking testbench of ``psr_top`` checks the east rows, the flags and
the counters against the reference model, with models of the upstream
sender and the downstream receiver that have this design's own credit
latency. Its runs, each named by its plusargs, are listed in the testbench's
own documentation, together with the review findings that each covers.
