First routed top and its sign-off
=================================

State: the top's back end from commit "Top scan chains around four tile
chains, and the top's back-end stages" on the routed tile of the run record
"First routed tile and its sign-off", run with ``make top-final`` (about two
minutes from synthesis on 8 threads), then ``signoff run
signoff/psr_top.toml`` four times as the fixes below went in. The last run,
at commit 0c2323b, passed and recorded its figures (``--record``).

The top is routed on M2 to M7 with the tiles and banks as blocks. Global
routing keeps a tenth of the tracks for detailed routing, and routes again
with half of that where a gcell edge ends over capacity, which the last run
needed once. Detailed routing ended with no violation and the antenna check
with none.

=============================== ======== ======== ======== ========
figure (last run)               tree     global   detailed final
=============================== ======== ======== ======== ========
setup at SS (ps)                +28.5    +34.2    +21.4    +21.4
hold at FF (ps)                 +6.1     -0.6     +6.4     +6.4
hold buffers added              3,488    3,031    --       --
overflow                        --       0        --       --
cells of the top (no fillers)   24,334   37,726   38,350   38,350
=============================== ======== ======== ======== ========

About 3,500 of the top's cells are hold buffers on the local port and the
west row registers, whose inputs have a minimum delay of 0 ps, and about
12,000 are repair buffers on the spine's long buses.

Failures and fixes
------------------

The first whole run failed five checks::

    FAIL  structure    fail unread_input: ... ahb_trans[0]
    FAIL  crossings    fail unlisted/func: 368 crossings with no [[crossing]] entry
    FAIL  electrical   fail slew/func/SS: 127 pins over; worst east_data[933]$_DFF_P_/SE
                       0.3842 ns (at most 0.32)
    FAIL  equiv        fail macros: 56 of 6272 macro inputs differ from the synthesised
                       netlist: g_tile[9].u_tile/scan_in[0], ...
    FAIL  rtl          (the same 56 tile scan inputs)

``ahb_trans[0]`` is unread by design (the slave treats SEQ and NONSEQ alike)
and is now allowed with that reason. The crossings are those of the
specification's table, now listed: three synchronizers into ``clk`` and
``hclk`` and the core reset state, configuration, read select and read data
as qualified data, and the core reset's synchronizer. Sign-off proved all but
one entry. The raw ``rst_n`` reaching the stall and port registers through
the synchronizer's asynchronous clear stands as ``other``, taken on its
reason and not verified by the command.

The scan enable was over the slew limit at 127 pins because case analysis
holds ``scan_en`` in both modes, so every repair took its net for a constant.
The flow now repairs the enable's tree alone, with the case analysis lifted
and every other net held, after placement and after the routed repairs. A
first try that lifted the case analysis for a whole ``repair_design`` after
the routed repairs resized 1,465 cells and took setup at global route from
+34 to -121 ps, so it was not kept.

The layout used to stitch the tile chains by location, which rewired 56 tile
scan inputs that the RTL tied to the top's scan inputs, and equivalence has
no way to excuse a macro input. The RTL now joins the 64 tile chains in tile
order, four or five to a top chain (specification, Scan and clock gating), and
the layout only appends the top's own flops. Scan shift on the final
netlists still passes on every chain.

The second run failed one check::

    FAIL  electrical   fail port_buffers: 3 ports meet logic with no buffer or pad
                       between: ahb_wdata[18], ahb_wdata[20], ahb_wdata[21]

The routed repairs had taken these input buffers out. The port nets are now
held once ``buffer_ports`` has run. In the same run the static drop read
0.64%, fed over the whole length of the 48 M9 straps of each net, which says
little about the bumps. The final stage now makes the top's supply pins the
pieces of M9 strap under each bump's pad (integration notes, Power and
bumps), and the drop rose to 1.05% on VDD and 1.07% on VSS, under the top's
2%.

The third run failed only ``record`` (no row for the top yet), and the fourth
recorded the figures with SIGNOFF PASS. The tile was run again before it with
``--record``, SIGNOFF PASS, since its recorded power of 6.235 mW no longer
matched: the same layout now reads 6.918 mW from the top's workload. The
cause of that change was not traced.

=============================== ============== ==============
sign-off figure (psr_top)       first run      last run
=============================== ============== ==============
verdict                         FAIL (5)       PASS
setup slack, worst mode (SS)    +49.7 ps       +46.4 ps
hold slack, worst mode (FF)     +7.1 ps        +5.5 ps
scan enable slew (SS)           384 ps         under 222 ps
static drop VDD, VSS            0.64, 0.67%    1.05, 1.07%
port skew (clk, SS)             24.4 ps        22.8 ps
clock slew (TT)                 24.9 ps        24.9 ps
power (workload, TT)            305.5 mW       305.9 mW
cell area, wire length          4,118 um2,     4,201 um2,
                                769,321 um     779,250 um
DRC, LVS, routing               pass           pass
=============================== ============== ==============

Sign-off times the top with the tile's Liberty views, so its slack leaves out
the paths inside the tiles, and paths that touch the SRAM banks rest on their
typical-only view and are estimates. Its KLayout deck ran on 195 of the die's
972 windows, and 182,575 markers of 17 rules that stock blocks also break
were not judged. LVS traced metal and vias only, and the banks stand as their
LEF pins, since the kit has neither an LVS deck nor a layout of the
fakeregfile. Flat timing of the whole design is in the run record "Flat
timing and reports of the final layouts".
