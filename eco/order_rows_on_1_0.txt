Release 1.1 testbench (test=order) on release 1.0 RTL, run from the project's root:

make eco-src
verilator --binary --timing -Wno-fatal -j 4 --top-module psr_top_tb -o Vbench --Mdir build/order_rows/on_1_0 \
    tb/models/asap7_icg.sv tb/models/fakeregfile_128x64.sv \
    rtl/psr_pkg.sv rtl/psr_clock_gate.sv rtl/psr_sync.sv rtl/psr_reset_sync.sv rtl/psr_sram.sv \
    rtl/psr_fp_mul.sv rtl/psr_fp_add.sv rtl/psr_tile.sv rtl/psr_counters.sv rtl/psr_regs.sv \
    rtl/psr_merge_ctrl.sv rtl/psr_top.sv \
    build/order_rows/src/tb/psr_tb_pkg.sv build/order_rows/src/tb/psr_top_tb.sv
build/order_rows/on_1_0/Vbench +test=order +period_ns=1

First failing lines (18 errors in all, exit code 1):

670000 ERROR wrong west tags: ORDER_COUNT 35, expected 34
932000 ERROR order_rows, row 39 held in P1 for its west row: ORDER_COUNT 40, expected 38
1196000 ERROR order_rows, row 40 held in P1 for its west row: ORDER_COUNT 45, expected 42
RUN test=order seed=1: 15290 checks, 18 errors, 2971 core cycles, 672 rows taken, 640 east rows
BENCH FAIL

Release 1.0 counts the row of order_west with both tags wrong twice, and
each pass of order_rows one step more (5 against 4). The reads during a hold
fail only by the steps carried over from earlier passes, because no row
with both errors has popped the store at that point.
