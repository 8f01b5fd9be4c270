Geneseo-PSR interface
=====================

This document gives what is seen at the ports and registers of ``psr_top``,
and the ports of the tile ``psr_tile``. The merge rules, the pipeline and the
resets are in the Geneseo-PSR specification.

Top-level ports
---------------

All ports except ``hclk``, ``hresetn`` and the AHB ports are in the core clock
``clk``. Every output is driven from a register, except ``loc_ready``, which
the core reset forces low directly.

================= ===== ====== ===== =============================================
port              dir   width  edge  function
================= ===== ====== ===== =============================================
``clk``           in    1      north core clock
``rst_n``         in    1      north core reset, asserted low, asynchronous
``hclk``          in    1      north AHB clock
``hresetn``       in    1      north AHB reset, asserted low, released
                                     synchronously to ``hclk``
``loc_valid``     in    1      south a local row is offered
``loc_ready``     out   1      south the fabric takes the row at this edge
``loc_data``      in    1024   south the local row, column ``c`` in bits
                                     ``32c+31:32c``
``loc_scale``     in    32     south the row's binary32 block scale
``loc_tag``       in    16     south ``{kslice[8:0], slot[1:0], row[4:0]}``
``west_valid``    in    1      west  a row from the upstream cluster
``west_data``     in    1024   west  its data
``west_tag``      in    7      west  ``{slot[1:0], row[4:0]}``
``west_credit``   out   1      west  one-cycle pulse, one store entry freed
``east_valid``    out   1      east  a finished row for the downstream cluster
``east_data``     out   1024   east  its data
``east_tag``      out   7      east  ``{slot[1:0], row[4:0]}``
``east_credit``   in    1      east  one-cycle pulse, one credit returned
``ahb_sel``       in    1      north HSEL
``ahb_addr``      in    8      north HADDR, byte address
``ahb_trans``     in    2      north HTRANS
``ahb_write``     in    1      north HWRITE
``ahb_size``      in    3      north HSIZE
``ahb_wdata``     in    32     north HWDATA
``ahb_ready``     in    1      north HREADY, the bus's ready
``ahb_readyout``  out   1      north HREADYOUT
``ahb_rdata``     out   32     north HRDATA
``ahb_resp``      out   1      north HRESP, 1 for ERROR
``scan_en``       in    1      north scan shift enable
``test_mode``     in    1      north test mode, bypasses the reset synchronizers
``scan_in``       in    16     north scan chain inputs
``scan_out``      out   16     north scan chain outputs
================= ===== ====== ===== =============================================

Local port
~~~~~~~~~~

A row is taken at every rising edge of ``clk`` where ``loc_valid`` and
``loc_ready`` are both 1. While ``loc_valid`` is 1 and the row has not been
taken, the sender must hold ``loc_data``, ``loc_scale`` and ``loc_tag``. The
sender may drop ``loc_valid`` before the row is taken. The row is then not
taken.
``loc_ready`` is 0 while the fabric is not running, while the pipeline is
stalled or about to stall, and from the moment ``rst_n`` falls.

West and east ports
~~~~~~~~~~~~~~~~~~~

A row is transferred at every edge where ``east_valid`` is 1, and is taken by
the downstream cluster's west port register at that edge. ``east_valid`` is 1
for exactly one cycle per row. The sender starts with ``LINK_ENTRIES``
credits, spends one for each row and gets one back for each cycle in which
``east_credit`` is 1. ``west_credit`` is 1 for one cycle each time an entry of
the store is freed. The credit loop is described in the specification
(Link and bypass store). ``LINK_ENTRIES`` is given in ``PARAMS``.

AHB-Lite port
~~~~~~~~~~~~~

The port is an AHB-Lite slave of 32 bits in ``hclk``. An address phase is
taken at an edge where ``ahb_sel``, ``ahb_ready`` and ``ahb_trans[1]`` are 1
(NONSEQ or SEQ). IDLE and BUSY transfers get a zero-wait OKAY response and
change nothing; the slave treats SEQ and NONSEQ alike, so ``ahb_trans[0]`` is
not used. Every transfer must be a word (``ahb_size`` = 2) at an address that
is a multiple of four. A write takes effect at the edge that ends its data
phase, so a read in the next transfer returns the new value. An accepted
write gets one wait state, because two of the refusal rules below look at
``ahb_wdata``, which arrives only in the data phase, and ``ahb_readyout`` is
driven from a register. A refusal that the address phase shows gets the
two-cycle ERROR at once. A refusal that needs ``ahb_wdata`` (a reserved bit, a
``SLICES`` value) gets it after the wait state. A write that sets ``CTRL.ENABLE`` while it is 0 gets
more wait states until the core is seen with its enable low, so that the core
captures the values written before (specification, Configuration and enable):
up to six when it follows a disable at once, and up to eight when its address
phase is in the first cycle after ``hresetn`` is released. The bench measures
four and six with the clocks of either grade.

A transfer gets a two-cycle ERROR response (``ahb_readyout`` 0 with
``ahb_resp`` 1, then both 1) and changes nothing when:

* the address is not in the register map, or not a multiple of four,
* ``ahb_size`` is not 2,
* it writes a read-only register,
* it writes a non-zero value into a reserved bit,
* it writes ``CHAIN`` or a ``SLICES`` register while ``CTRL.ENABLE`` is 1,
* it writes a ``SLICES`` value of 0 or above 512.

Reads of the AHB-side registers (``CTRL``, ``CHAIN``, ``PARAMS`` and
``SLICES``) complete with no wait state. Reads of the core-side registers
(``STATUS`` and the counters) cross into ``clk`` through a four-phase request
and acknowledge handshake, and the data phase is held with ``ahb_readyout``
at 0 until the data is back, typically four to six ``hclk`` cycles. While
``STATUS.CORE_RESET`` is 1 such a read completes at once, with ``STATUS`` read
as 0x00000001 and every counter as 0.

A transfer whose address phase ends in the first cycle after ``hresetn`` is
released is taken, and its data phase is held until the slave's internal
reset has ended.

Registers
---------

=========== ================ ======= ======== ==========================================
offset      name             access  reset    fields
=========== ================ ======= ======== ==========================================
0x00        CTRL             RW      0x0      [0] ENABLE
0x04        CHAIN            RW      0x3      [0] FIRST, [1] LAST
0x08        STATUS           RO      --       [0] CORE_RESET, [1] RUNNING, [2] IDLE,
                                              [3] ORDER, [4] OVERFLOW,
                                              [5] WEST_UNEXPECTED, [6] CREDIT,
                                              [7] WEST_ORDER (1.3)
0x0C        PARAMS           RO      const    [7:0] BYPASS_DEPTH, [15:8] LINK_ENTRIES,
                                              [23:16] LINK_LOOP, [31:24] REVISION (1.3)
0x10        SLICES0          RW      0x1      [9:0] K slices of slot 0, 1 to 512
0x14        SLICES1          RW      0x1      [9:0] K slices of slot 1
0x18        SLICES2          RW      0x1      [9:0] K slices of slot 2
0x1C        SLICES3          RW      0x1      [9:0] K slices of slot 3
0x20        MERGE_COUNT      RO      0x0      [31:0]
0x24        STALL_COUNT      RO      0x0      [31:0]
0x28        WEST_COUNT       RO      0x0      [31:0]
0x2C        EAST_COUNT       RO      0x0      [31:0]
0x30        ORDER_COUNT      RO      0x0      [31:0]
=========== ================ ======= ======== ==========================================

Bits not listed are reserved, read as 0 and must be written as 0. A field
marked (1.3) appears in release 1.3, and in releases 1.0 to 1.2 its bits are
reserved.

The core captures a copy of ``CHAIN.FIRST`` and ``SLICES``, not the registers
(specification, Configuration and enable). The registers take their reset
values at the AHB reset, and reads return them from then on. The copy has no
reset: it keeps the values written before the AHB reset until the core is seen
with its enable low, and then follows the registers again.

``STATUS.CORE_RESET`` is the core reset as seen in ``hclk``. ``RUNNING`` is
the core's captured enable. ``IDLE`` is 1 when no row is in P0 to R. The
error bits ``ORDER``, ``OVERFLOW``, ``WEST_UNEXPECTED`` and ``CREDIT`` are the
sticky errors of the specification (Errors and counters), where the counters
are described as well. ``WEST_ORDER`` is a sticky error too. It is set by a
row whose west tag is wrong while its local tag is right, at the edge where
that row steps ``ORDER_COUNT``. ``ORDER`` is set by wrong tags on either
port, so ``WEST_ORDER`` tells whether the upstream cluster sent a row out of
order. Every sticky error is cleared by a core reset and at each
configuration capture, and an error that arrives at the capture edge itself
is kept.

``PARAMS`` reads 0x03061610 from release 1.3 on with the chosen sizes
(``REVISION`` 3, ``LINK_LOOP`` 6, ``LINK_ENTRIES`` 22, ``BYPASS_DEPTH`` 16).
``REVISION`` is the revision of the register map and of the function behind
it. It steps when software can see a change, and a new layout or a speed
grade of the same function keeps it, so both grades of release 1.4 read 3.
Release 1.6 keeps it too: its copy of the configuration changes no register
and no result of a capture that software asks for, and adds only wait states
to a write that sets ``CTRL.ENABLE``.
Releases 1.0 to 1.2 read 0x00061610.

Where requests meet
-------------------

``ORDER_COUNT`` counts rows with an order error (from release 1.1), so
``ORDER_COUNT / MERGE_COUNT`` is the share of rows merged out of order. The
share is exact only when ``STATUS.IDLE`` reads 1 before and after the two
counter reads. While rows are in flight the order count can lead by up to the
eleven rows between P1 and E, because a row is counted at P0 or P1 and merged
at E, and the two reads sample the core at different edges.

=============================================== ==========================================
case                                            outcome
=============================================== ==========================================
AHB write of ``CHAIN`` or ``SLICES`` while      refused with ERROR
``CTRL.ENABLE`` is 1
AHB write of ``CHAIN`` or ``SLICES`` just after the registers change at once; the copy
``CTRL.ENABLE`` is cleared, while the core may  that the core captures follows once the
still see the enable                            core is seen with its enable low, so the
                                                core never captures a value that is
                                                changing
``CTRL.ENABLE`` cleared while the core is       either order: if the capture happened,
about to capture                                the fabric runs and then stops at the next
                                                synchronized 0 and drains
a lone ``hresetn`` just after ``CTRL.ENABLE``   as a disable at that moment: the core
is set                                          captures nothing, or the values written
                                                before the reset, which the copy keeps,
                                                and then runs and stops; the registers
                                                read their reset values
``CTRL.ENABLE`` set soon after a disable or     the write waits until the core is seen
an AHB reset                                    with its enable low, then the copy holds
                                                the registers' values
``CTRL.ENABLE`` set while rows still drain      capture waits until the pipeline is empty
a west row arrives in the cycle in which its    the row takes the freed entry, no overflow
entry is freed
a west row arrives at a full store, no entry    the row is dropped, ``OVERFLOW`` is set
freed in that cycle
a credit pulse arrives in the cycle in which    the count is unchanged
a row is sent
a counter read while the counter steps          the read returns the count as of the core
                                                edge that takes the request, without the
                                                step of that edge
``STATUS`` read while the core enters reset     returns either the core's value or
                                                0x00000001
a counter read while the core enters reset      returns its count at an edge before the
                                                reset, or 0
an SRAM read and write of one word in a cycle   cannot happen: slice ``k+1`` of a row
                                                comes at least 32 rows after slice ``k``
a row with a wrong local tag and a wrong west   ``ORDER`` set and ``WEST_ORDER`` left at 0,
tag                                             because the local error is counted first.
                                                ``ORDER_COUNT`` steps by one (by two in
                                                release 1.0)
a row with a wrong local tag leaves P0 while    ``ORDER_COUNT`` steps by two at that edge,
another row pops a wrong west tag               one for each row
=============================================== ==========================================

Tile ports
----------

The tile is built once and placed sixteen times. Every input comes from a
register in the top, and its only output is a register.

=================== ===== ====== ===============================================
port                dir   width  function
=================== ===== ====== ===============================================
``clk``             in    1      core clock
``rst_n``           in    1      synchronous reset from the top, asserted low
``stall``           in    1      ``stall_q``: hold the row pipeline
``in_valid``        in    1      P0 holds a row
``in_first``        in    1      first slice: ``acc`` is -0.0
``in_nbr``          in    1      take ``nbr`` from the store head, else -0.0
``in_scale``        in    32     block scale
``in_local``        in    64     the tile's two columns of the local row
``west_write``      in    1      write ``west_data`` into entry ``west_index``
``west_index``      in    5      store entry to write
``west_data``       in    64     the tile's two columns of the west row
``nbr_index``       in    5      store head for the row entering P1, taken
                                 with it and read as the row leaves P1
``acc_data``        in    64     SRAM read data of the tile's bank
``result``          out   64     R stage, SRAM write data and east data
``scan_en``         in    1      scan shift enable, test enable of the gates
``scan_in``         in    4      scan chain inputs
``scan_out``        out   4      scan chain outputs
=================== ===== ====== ===============================================

The index widths are ``LINK_INDEX_BITS``, 5 with the chosen sizes. The tile
needs neither the last-slice flag nor ``test_mode``, because the top steers
write-backs and east rows and holds every reset synchronizer.
