diff --git a/design.json b/design.json
index df84cf4..8cf41a4 100644
--- a/design.json
+++ b/design.json
@@ -57,7 +57,7 @@
       "+test=west_timing",
       "+test=credits",
       "+test=chain",
-      "+test=order",
+      "+test=west_order",
       "+test=stalls",
       "+test=config",
       "+test=reset_core",
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 8af1596..7ad17e4 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -42,6 +42,7 @@ CONFIG_FIELDS = (
     "WEST_COUNT",
     "EAST_COUNT",
     "ORDER_COUNT",
+    "PARAMS",
 )
 
 FLAG_WEST_FIRST = 1
@@ -190,6 +191,7 @@ def write_case(directory, case, fabric, link_entries):
         "FLAGS": case.flags,
         "EXTRA_CREDITS": case.extra_credits,
         "STATUS_ERRORS": fabric.status() & psr_model.STATUS_ERRORS,
+        "PARAMS": psr_model.params_value(psr_model.read_sizes()),
     }
     config.update(counters)
 
@@ -497,6 +499,37 @@ def case_order_rows(seed):
     return case
 
 
+def case_order_west_only(seed):
+    """One row whose west tag alone is wrong."""
+    rng = random.Random(seed)
+    case = Case("order_west_only", seed, 0, [1, 1, 1, 1], "one row wrong on the west tag alone")
+    for row in range(ROWS):
+        case.add_local(0, 0, row, random_normal(rng, 120, 134), random_row(rng))
+    case.west_tags_override = {9: west_tag(1, 9)}
+    return case
+
+
+def case_order_local_only(seed):
+    """Wrong local tags on rows that take a west row with the right tag."""
+    rng = random.Random(seed)
+    case = Case("order_local_only", seed, 0, [1, 1, 1, 1], "rows wrong on the local tag alone")
+    wrong_local = {5: local_tag(2, 0, 5), 17: local_tag(0, 0, 18)}
+    for row in range(ROWS):
+        case.add_local(0, 0, row, random_normal(rng, 120, 134), random_row(rng), wrong_local.get(row))
+    return case
+
+
+def case_order_both(seed):
+    """Rows wrong on both tags and on nothing else."""
+    rng = random.Random(seed)
+    case = Case("order_both", seed, 0, [1, 1, 1, 1], "rows wrong on both tags")
+    wrong_local = {13: local_tag(0, 0, 14), 22: local_tag(5, 0, 22)}
+    for row in range(ROWS):
+        case.add_local(0, 0, row, random_normal(rng, 120, 134), random_row(rng), wrong_local.get(row))
+    case.west_tags_override = {13: west_tag(0, 14), 22: west_tag(2, 22)}
+    return case
+
+
 def case_overflow(seed, link_entries):
     """West rows sent without credits before any local row."""
     rng = random.Random(seed)
@@ -563,6 +596,9 @@ def all_cases(base_seed, link_entries):
         case_order_local(seed + 10),
         case_order_west(seed + 11),
         case_order_rows(seed + 15),
+        case_order_west_only(seed + 16),
+        case_order_local_only(seed + 17),
+        case_order_both(seed + 18),
         case_overflow(seed + 12, link_entries),
         case_credit(seed + 13),
     ]
diff --git a/model/psr_model.py b/model/psr_model.py
index cee74cb..0c50007 100644
--- a/model/psr_model.py
+++ b/model/psr_model.py
@@ -28,7 +28,11 @@ STATUS_ORDER = 1 << 3
 STATUS_OVERFLOW = 1 << 4
 STATUS_WEST_UNEXPECTED = 1 << 5
 STATUS_CREDIT = 1 << 6
-STATUS_ERRORS = STATUS_ORDER | STATUS_OVERFLOW | STATUS_WEST_UNEXPECTED | STATUS_CREDIT
+STATUS_WEST_ORDER = 1 << 7
+STATUS_ERRORS = STATUS_ORDER | STATUS_OVERFLOW | STATUS_WEST_UNEXPECTED | STATUS_CREDIT | STATUS_WEST_ORDER
+
+# Release minor number in PARAMS[31:24]
+REVISION = 3
 
 COUNTER_MASK = 0xFFFFFFFF
 
@@ -49,6 +53,11 @@ def read_sizes(path=PACKAGE):
     return values
 
 
+def params_value(sizes):
+    """PARAMS as the register map gives it."""
+    return REVISION << 24 | sizes["LINK_LOOP"] << 16 | sizes["LINK_ENTRIES"] << 8 | sizes["BYPASS_DEPTH"]
+
+
 def local_tag(kslice, slot, row):
     return (kslice << 7) | (slot << 5) | row
 
@@ -216,10 +225,12 @@ class Fabric:
             head = self.store.popleft()
             self.credits_returned += 1
             # ORDER_COUNT counts rows, so a row already counted for its
-            # local tag is not counted again for its west tag.
+            # local tag is not counted again for its west tag, and only a row
+            # whose west tag alone is wrong sets WEST_ORDER.
             if head.tag != west_tag(row.slot, row.row):
                 self.errors |= STATUS_ORDER
                 if not row.order:
+                    self.errors |= STATUS_WEST_ORDER
                     self.order_count = (self.order_count + 1) & COUNTER_MASK
             nbr = head.data
         else:
diff --git a/rtl/psr_counters.sv b/rtl/psr_counters.sv
index 9e6e443..d056faf 100644
--- a/rtl/psr_counters.sv
+++ b/rtl/psr_counters.sv
@@ -15,8 +15,8 @@ module psr_counters (
   input  logic        order_local_event,
   input  logic        order_west_event,
 
-  // Core status, STATUS[6:1]
-  input  logic [6:1]  status,
+  // Core status, STATUS[7:1]
+  input  logic [7:1]  status,
 
   // Read handshake
   input  logic        read_request,
@@ -61,7 +61,7 @@ module psr_counters (
 
   always_comb begin
     case (read_select)
-      WORD_STATUS: selected = {25'd0, status, 1'b0};
+      WORD_STATUS: selected = {24'd0, status, 1'b0};
       WORD_MERGE_COUNT: selected = merge_count;
       WORD_STALL_COUNT: selected = stall_count;
       WORD_WEST_COUNT: selected = west_count;
diff --git a/rtl/psr_merge_ctrl.sv b/rtl/psr_merge_ctrl.sv
index 22729fe..69bc847 100644
--- a/rtl/psr_merge_ctrl.sv
+++ b/rtl/psr_merge_ctrl.sv
@@ -72,6 +72,7 @@ module psr_merge_ctrl
   output logic                                     error_overflow,
   output logic                                     error_west_unexpected,
   output logic                                     error_credit,
+  output logic                                     error_west_order,
   output logic                                     merge_event,
   output logic                                     order_local_event,
   output logic                                     order_west_event
@@ -338,18 +339,21 @@ module psr_merge_ctrl
   end
 
   // Sticky errors
-  // An error seen at the capture edge itself is kept.
+  // An error seen at the capture edge itself is kept. WEST_ORDER takes the
+  // west event alone, which already leaves out rows counted at P0.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       error_order <= 1'b0;
       error_overflow <= 1'b0;
       error_west_unexpected <= 1'b0;
       error_credit <= 1'b0;
+      error_west_order <= 1'b0;
     end else begin
       error_order <= (error_order && !capture) || order_local_event || order_west_event;
       error_overflow <= (error_overflow && !capture) || (west_valid_q && !west_write_q);
       error_west_unexpected <= (error_west_unexpected && !capture) || drain;
       error_credit <= (error_credit && !capture) || credit_excess;
+      error_west_order <= (error_west_order && !capture) || order_west_event;
     end
   end
 
diff --git a/rtl/psr_regs.sv b/rtl/psr_regs.sv
index e2808c1..b3e526e 100644
--- a/rtl/psr_regs.sv
+++ b/rtl/psr_regs.sv
@@ -50,7 +50,9 @@ module psr_regs
   localparam logic [3:0] WORD_MERGE_COUNT = 4'h8;
   localparam logic [3:0] WORD_LAST = 4'hC;
 
-  localparam logic [31:0] PARAMS_VALUE = {8'd0, 8'(LINK_LOOP), 8'(LINK_ENTRIES), 8'(BYPASS_DEPTH)};
+  // Minor number of the release, read in PARAMS[31:24] from release 1.3
+  localparam logic [7:0] REVISION = 8'd3;
+  localparam logic [31:0] PARAMS_VALUE = {REVISION, 8'(LINK_LOOP), 8'(LINK_ENTRIES), 8'(BYPASS_DEPTH)};
   localparam logic [2:0] SIZE_WORD = 3'd2;
 
   // Data phase states
diff --git a/rtl/psr_top.sv b/rtl/psr_top.sv
index 817746a..681953c 100644
--- a/rtl/psr_top.sv
+++ b/rtl/psr_top.sv
@@ -255,6 +255,7 @@ module psr_top
   logic                                    error_overflow;
   logic                                    error_west_unexpected;
   logic                                    error_credit;
+  logic                                    error_west_order;
   logic                                    merge_event;
   logic                                    order_local_event;
   logic                                    order_west_event;
@@ -302,6 +303,7 @@ module psr_top
     .error_overflow(error_overflow),
     .error_west_unexpected(error_west_unexpected),
     .error_credit(error_credit),
+    .error_west_order(error_west_order),
     .merge_event(merge_event),
     .order_local_event(order_local_event),
     .order_west_event(order_west_event)
@@ -348,7 +350,7 @@ module psr_top
     .east_event(east_valid),
     .order_local_event(order_local_event),
     .order_west_event(order_west_event),
-    .status({error_credit, error_west_unexpected, error_overflow, error_order, idle, running}),
+    .status({error_west_order, error_credit, error_west_unexpected, error_overflow, error_order, idle, running}),
     .read_request(read_request_sync),
     .read_select(read_select),
     .read_ack(read_ack),
diff --git a/tb/psr_tb_pkg.sv b/tb/psr_tb_pkg.sv
index d29e420..f46107f 100644
--- a/tb/psr_tb_pkg.sv
+++ b/tb/psr_tb_pkg.sv
@@ -15,7 +15,7 @@ package psr_tb_pkg;
   localparam int MAX_LOCAL = 16384;
   localparam int MAX_WEST = 4096;
   localparam int MAX_EAST = 4096;
-  localparam int CONFIG_WORDS = 16;
+  localparam int CONFIG_WORDS = 17;
 
   localparam int FIELD_CHAIN = 0;
   localparam int FIELD_SLICES = 1;
@@ -29,6 +29,7 @@ package psr_tb_pkg;
   localparam int FIELD_WEST_COUNT = 13;
   localparam int FIELD_EAST_COUNT = 14;
   localparam int FIELD_ORDER_COUNT = 15;
+  localparam int FIELD_PARAMS = 16;
 
   // Register offsets
   localparam logic [7:0] REG_CTRL = 8'h00;
@@ -52,6 +53,11 @@ package psr_tb_pkg;
   localparam logic [31:0] STATUS_OVERFLOW = 32'h10;
   localparam logic [31:0] STATUS_WEST_UNEXPECTED = 32'h20;
   localparam logic [31:0] STATUS_CREDIT = 32'h40;
+  localparam logic [31:0] STATUS_WEST_ORDER = 32'h80;
+  localparam logic [31:0] STATUS_ERRORS = 32'hF8;
+
+  // PARAMS[31:24], the release's minor number
+  localparam logic [7:0] REVISION = 8'd3;
 
   // AHB-Lite
   localparam logic [1:0] HTRANS_IDLE = 2'b00;
diff --git a/tb/psr_top_tb.sv b/tb/psr_top_tb.sv
index fa38662..264db82 100644
--- a/tb/psr_top_tb.sv
+++ b/tb/psr_top_tb.sv
@@ -134,6 +134,7 @@ module psr_top_tb;
       "reset_core": return 9;
       "reset_ahb": return 10;
       "random": return 11;
+      "west_order": return 12;
       default: return -1;
     endcase
   endfunction
@@ -206,6 +207,7 @@ module psr_top_tb;
   int bypass_depth;
   int link_entries;
   int link_loop;
+  logic [31:0] params_read;
 
   // Case memories
   logic [LOCAL_BITS-1:0] local_memory [MAX_LOCAL];
@@ -840,8 +842,8 @@ module psr_top_tb;
 
     // Store: the head is read as its row leaves P1, and a row arriving in
     // the same cycle takes the freed entry. A row with a wrong local tag was
-    // counted as it left P0, so its wrong west tag sets ORDER but is not
-    // counted again.
+    // counted as it left P0, so its wrong west tag sets ORDER but neither
+    // counts again nor sets WEST_ORDER.
     model_west_credit = 0;
     if (reads) begin
       check(store_count > 0, "model: a row left P1 with no west row");
@@ -849,6 +851,7 @@ module psr_top_tb;
         model_errors |= STATUS_ORDER;
         if (!pipe[1].order) begin
           model_orders++;
+          model_errors |= STATUS_WEST_ORDER;
         end
       end
       store_head = (store_head + 1) % 64;
@@ -1422,7 +1425,7 @@ module psr_top_tb;
             $sformatf("SLICES%0d %08x, expected %08x", slot, value, shadow_slices[slot]));
     end
     reg_read(REG_PARAMS, value);
-    check(value == {8'h0, link_loop[7:0], link_entries[7:0], bypass_depth[7:0]},
+    check(value == {REVISION, link_loop[7:0], link_entries[7:0], bypass_depth[7:0]},
           $sformatf("PARAMS changed to %08x", value));
   endtask
 
@@ -1515,6 +1518,8 @@ module psr_top_tb;
     check(int'(case_config[FIELD_LINK_ENTRIES]) == link_entries,
           $sformatf("case %s was made for LINK_ENTRIES %0d, PARAMS gives %0d", name,
                     case_config[FIELD_LINK_ENTRIES], link_entries));
+    check(case_config[FIELD_PARAMS] == params_read,
+          $sformatf("case %s: PARAMS %08x, the model gives %08x", name, params_read, case_config[FIELD_PARAMS]));
     $readmemh({base, ".local.hex"}, local_memory);
     if (case_west_rows > 0) begin
       $readmemh({base, ".west.hex"}, west_memory);
@@ -2060,10 +2065,11 @@ module psr_top_tb;
     repeat (30) @(posedge clk);
 
     reg_read(REG_PARAMS, value);
+    params_read = value;
     bypass_depth = int'(value[7:0]);
     link_entries = int'(value[15:8]);
     link_loop = int'(value[23:16]);
-    check(value[31:24] == 8'h0, "PARAMS reserved bits set");
+    check(value[31:24] == REVISION, $sformatf("PARAMS gives REVISION %0d, expected %0d", value[31:24], REVISION));
     check(link_loop == 6, $sformatf("PARAMS gives LINK_LOOP %0d, the specification derives 6", link_loop));
     check(bypass_depth >= 4 && bypass_depth <= 16,
           $sformatf("PARAMS gives BYPASS_DEPTH %0d, outside 4 to 16", bypass_depth));
@@ -2349,6 +2355,7 @@ module psr_top_tb;
     int held [ORDER_HOLDS];
     bit by_east [ORDER_HOLDS];
     int during [ORDER_HOLDS];
+    bit west_during [ORDER_HOLDS];
     start_run();
     play_case("order_local", 1, WEST_LEAD, bypass_depth, 0);
     check((model_errors & STATUS_ORDER) != 0, "order_local: no order error");
@@ -2361,13 +2368,21 @@ module psr_top_tb;
     // both, and the local tag. Each pass holds one row in P1 and the next in
     // P0, and during gives the steps that the hold must already show: a
     // local error counts as its row leaves P0, a west error as its row
-    // leaves P1, and a row with both counts once.
+    // leaves P1, and a row with both counts once. WEST_ORDER is set in the
+    // hold only once row 41, the west-only row, has left P1.
     held = '{39, 40, 41, 42, 39, 40, 41, 42};
     by_east = '{0, 0, 0, 0, 1, 1, 1, 1};
     during = '{0, 1, 1, 3, 0, 1, 1, 3};
+    west_during = '{0, 0, 0, 1, 0, 0, 0, 1};
     load_case("order_rows");
     for (int pass = 0; pass < ORDER_HOLDS && case_loaded; pass++) begin
-      order_hold(held[pass], by_east[pass], during[pass]);
+      order_hold(held[pass], by_east[pass], during[pass], west_during[pass]);
+    end
+
+    // The west_order run adds release 1.3's cases to this one, as the
+    // sign-off command takes twelve runs at most.
+    if (test_name == "west_order") begin
+      west_order_cases();
     end
     end_run();
   endtask
@@ -2375,7 +2390,7 @@ module psr_top_tb;
   // One pass of order_rows with row held in P1 and the next row in P0,
   // stalled for held's west row or for an east credit. ORDER_COUNT and
   // STATUS are read during the hold and again once the pass has drained.
-  task automatic order_hold(input int held, input bit by_east, input int during);
+  task automatic order_hold(input int held, input bit by_east, input int during, input bit west_during);
     string when;
     int orders_before;
     int merges_before;
@@ -2435,6 +2450,8 @@ module psr_top_tb;
     reg_read(REG_STATUS, value);
     check(value == (model_errors | STATUS_RUNNING),
           $sformatf("%s: STATUS %08x during the hold, expected %08x", when, value, model_errors | STATUS_RUNNING));
+    check(value[7] == west_during,
+          $sformatf("%s: WEST_ORDER %0d during the hold, the rule gives %0d", when, value[7], west_during));
     check(model_stalls - stalls_before == cycle - cycle_before, {when, ": the stall ended during the reads"});
 
     if (by_east) begin
@@ -2449,6 +2466,97 @@ module psr_top_tb;
     check_core_registers(when);
   endtask
 
+  // STATUS.WEST_ORDER and PARAMS.REVISION (release 1.3). Each case is
+  // played from its own capture, so STATUS must give exactly the case's
+  // errors and the model's.
+  task automatic west_order_cases();
+    logic [31:0] value;
+    logic [31:0] expected;
+    bit error;
+    bit aborted;
+    int waits;
+    int reads;
+
+    // PARAMS at the sizes that the cases were made for
+    expected = {REVISION, 8'd6, case_config[FIELD_LINK_ENTRIES][7:0], 8'(case_config[FIELD_LINK_ENTRIES] - 6)};
+    reg_read(REG_PARAMS, value);
+    check(value == expected && value == case_config[FIELD_PARAMS],
+          $sformatf("PARAMS %08x, expected %08x and the model %08x", value, expected, case_config[FIELD_PARAMS]));
+
+    // A row wrong on its west tag alone sets WEST_ORDER.
+    play_case("order_west_only", 1, WEST_LEAD, bypass_depth, 0);
+    check_core_registers("west tag alone wrong");
+    check_case_status("west tag alone wrong", 1);
+
+    // The capture of the next case clears it before any row is taken.
+    load_case("order_local_only");
+    configure_case(0);
+    reg_read(REG_STATUS, value);
+    check(value == (STATUS_RUNNING | STATUS_IDLE),
+          $sformatf("STATUS %08x after a capture that follows WEST_ORDER, expected %08x", value,
+                    STATUS_RUNNING | STATUS_IDLE));
+
+    // Local tags alone wrong set ORDER, never WEST_ORDER.
+    start_case(1, WEST_LEAD, bypass_depth);
+    finish_case(200 * case_local_rows + 4000);
+    check_west_credits_returned();
+    check_core_registers("local tags alone wrong");
+    check_case_status("local tags alone wrong", 0);
+
+    // A row wrong on both tags is counted at P0, so it sets ORDER alone.
+    play_case("order_both", 1, WEST_LEAD, 3, 0);
+    check_core_registers("both tags wrong");
+    check_case_status("both tags wrong", 0);
+
+    // WEST_ORDER again, kept through CTRL.ENABLE falling, then a lone core
+    // reset with the fabric drained. A capture would clear the bit as well,
+    // so it is read before the fabric is enabled again.
+    play_case("order_west_only", 1, WEST_LEAD, 0, 0);
+    disable_fabric("WEST_ORDER before a core reset");
+    wait_core(20);
+    check(pipeline_empty(), "rows left in the pipeline before the core reset");
+    reg_read(REG_STATUS, value);
+    expected = STATUS_IDLE | STATUS_ORDER | STATUS_WEST_ORDER;
+    check(value == expected && model_errors == (STATUS_ORDER | STATUS_WEST_ORDER),
+          $sformatf("STATUS %08x with the fabric stopped, expected %08x", value, expected));
+    core_reset_pulse(CORE_RESET_CYCLES, 0);
+
+    // The reads start in the first hclk cycle after the release. Those that
+    // are answered with no wait state still see the core in reset, and the
+    // first that waits is the first to reach the core.
+    @(negedge hclk);
+    first_read(REG_STATUS, value, waits, "core reset after WEST_ORDER");
+    reads = 1;
+    while (waits == 0 && value == STATUS_CORE_RESET && reads < 20) begin
+      ahb_transfer(HTRANS_NONSEQ, 0, REG_STATUS, 32'h0, HSIZE_WORD, 0, value, error, waits, aborted);
+      check(!error && !aborted, "STATUS read after a core reset failed");
+      reads++;
+    end
+    $display("core reset after WEST_ORDER: STATUS %08x from read %0d, the first to reach the core", value,
+             reads);
+    check(waits > 0, $sformatf("no STATUS read reached the core in %0d reads after the core reset", reads));
+    check(value == STATUS_IDLE,
+          $sformatf("STATUS %08x in the first read that reached the core after a core reset, expected %08x",
+                    value, STATUS_IDLE));
+    check_core_registers("core reset after WEST_ORDER");
+
+    // The fabric runs again with a clean STATUS.
+    play_case("order_local_only", 1, WEST_LEAD, 0, 0);
+    check_case_status("local tags alone wrong, after the core reset", 0);
+  endtask
+
+  // STATUS of a case that has drained: its errors exactly, with WEST_ORDER
+  // as given
+  task automatic check_case_status(input string when, input bit west_order);
+    logic [31:0] value;
+    reg_read(REG_STATUS, value);
+    check((value & STATUS_ERRORS) == case_config[FIELD_STATUS_ERRORS],
+          $sformatf("%s: errors %02x in STATUS %08x, the case gives %02x", when, value & STATUS_ERRORS, value,
+                    case_config[FIELD_STATUS_ERRORS]));
+    check(value[7] == west_order && (value & STATUS_ORDER) != 0,
+          $sformatf("%s: STATUS %08x, expected ORDER 1 and WEST_ORDER %0d", when, value, west_order));
+  endtask
+
   // Stalls of 1 to 5 cycles with a running-sum read or write-back at
   // every stage (R6)
   task automatic test_stalls();
@@ -3159,7 +3267,7 @@ module psr_top_tb;
       "west_timing": test_west_timing();
       "credits": test_credits();
       "chain": test_chain();
-      "order": test_order();
+      "order", "west_order": test_order();
       "stalls": test_stalls();
       "config": test_config();
       "reset_core": test_reset_core();
