diff --git a/model/README.rst b/model/README.rst
index 6c66274..c117266 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -158,7 +158,10 @@ case                 contents
 ``order_local``      local tags with a wrong slice, a wrong row, both, and a wrong
                      slot field that steps another slot's counter
 ``order_west``       west tags swapped, with a wrong slot and with a wrong row,
-                     one row with both tags wrong (``ORDER_COUNT`` steps by two)
+                     one row with both tags wrong (``ORDER_COUNT`` steps once)
+``order_rows``       two tiles of one slice, rows 40 to 43 wrong on the local
+                     tag, the west tag, both, and the local tag, for the
+                     testbench to hold in P0 and P1
 ``overflow``         ``LINK_ENTRIES + 2`` west rows with WEST_FIRST, then
                      ``LINK_ENTRIES`` local rows
 ``credit``           one extra east credit
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 1b47577..8af1596 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -482,6 +482,21 @@ def case_order_west(seed):
     return case
 
 
+def case_order_rows(seed):
+    """Rows wrong on the local tag, the west tag or both, side by side."""
+    # The bench holds these rows in P0 and P1 with a stall. Rows 40 to 43 of
+    # the two tiles are local only, west only, both and local only, so each
+    # kind sits once in P1 with another kind in P0.
+    rng = random.Random(seed)
+    case = Case("order_rows", seed, 0, [1, 1, 1, 1], "rows wrong on the local tag, the west tag or both")
+    wrong_local = {40: local_tag(3, 0, 8), 42: local_tag(0, 0, 26), 43: local_tag(0x100, 0, 27)}
+    for index in range(2 * ROWS):
+        row = index % ROWS
+        case.add_local(0, 0, row, random_normal(rng, 120, 134), random_row(rng), wrong_local.get(index))
+    case.west_tags_override = {41: west_tag(2, 9), 42: west_tag(0, 11)}
+    return case
+
+
 def case_overflow(seed, link_entries):
     """West rows sent without credits before any local row."""
     rng = random.Random(seed)
@@ -547,6 +562,7 @@ def all_cases(base_seed, link_entries):
         case_first(seed + 9, True),
         case_order_local(seed + 10),
         case_order_west(seed + 11),
+        case_order_rows(seed + 15),
         case_overflow(seed + 12, link_entries),
         case_credit(seed + 13),
     ]
diff --git a/model/psr_model.py b/model/psr_model.py
index 91ba7ce..cee74cb 100644
--- a/model/psr_model.py
+++ b/model/psr_model.py
@@ -70,7 +70,7 @@ WestRow = collections.namedtuple("WestRow", "tag data")
 EastRow = collections.namedtuple("EastRow", "tag data")
 
 # A local row after the arrival counter lookup at P0
-Merge = collections.namedtuple("Merge", "slot row kslice first last needs_nbr scale data")
+Merge = collections.namedtuple("Merge", "slot row kslice first last needs_nbr order scale data")
 
 
 class Fabric:
@@ -157,7 +157,8 @@ class Fabric:
             raise RuntimeError("local row offered while intake is off")
         kslice_tag, slot, row_tag = split_local_tag(tag)
         kslice, row = self.counter[slot]
-        if (kslice_tag, row_tag) != (kslice, row):
+        order = (kslice_tag, row_tag) != (kslice, row)
+        if order:
             self.errors |= STATUS_ORDER
             self.order_count = (self.order_count + 1) & COUNTER_MASK
 
@@ -167,7 +168,7 @@ class Fabric:
         needs_nbr = last and not self.captured_chain & CHAIN_FIRST
         if needs_nbr:
             self.nbr_requests.append(west_tag(slot, row))
-        self.waiting.append(Merge(slot, row, kslice, first, last, needs_nbr, scale, list(data)))
+        self.waiting.append(Merge(slot, row, kslice, first, last, needs_nbr, order, scale, list(data)))
 
         if row == ROWS - 1:
             self.counter[slot] = (0 if last else kslice + 1, 0)
@@ -214,9 +215,12 @@ class Fabric:
         if row.needs_nbr:
             head = self.store.popleft()
             self.credits_returned += 1
+            # ORDER_COUNT counts rows, so a row already counted for its
+            # local tag is not counted again for its west tag.
             if head.tag != west_tag(row.slot, row.row):
                 self.errors |= STATUS_ORDER
-                self.order_count = (self.order_count + 1) & COUNTER_MASK
+                if not row.order:
+                    self.order_count = (self.order_count + 1) & COUNTER_MASK
             nbr = head.data
         else:
             nbr = [NEG_ZERO] * COLUMNS
diff --git a/rtl/psr_merge_ctrl.sv b/rtl/psr_merge_ctrl.sv
index c4cb01b..22729fe 100644
--- a/rtl/psr_merge_ctrl.sv
+++ b/rtl/psr_merge_ctrl.sv
@@ -166,13 +166,14 @@ module psr_merge_ctrl
   end
 
   // Tag pipeline, P1 to R
-  // Each field runs only as far as its last reader: nbr to P1, first to A3.
+  // Each field runs only as far as its last reader: nbr and order to P1, first to A3.
   logic [R:P1]                stage_valid;
   logic [SLOT_BITS-1:0]       stage_slot [P1:R];
   logic [ROW_BITS-1:0]        stage_row [P1:R];
   logic [A3:P1]               stage_first;
   logic [R:P1]                stage_last;
   logic                       p1_nbr;
+  logic                       p1_order;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -193,6 +194,7 @@ module psr_merge_ctrl
       stage_first <= {stage_first[A3-1:P1], p0_first};
       stage_last <= {stage_last[R-1:P1], p0_last};
       p1_nbr <= p0_nbr;
+      p1_order <= p0_order;
     end
   end
 
@@ -320,6 +322,9 @@ module psr_merge_ctrl
   assign sram_write_address = {stage_slot[R], stage_row[R]};
 
   // Event strobes
+  // A row whose local tag was wrong was counted as it left P0, so a wrong west
+  // tag at its pop is not counted again. STATUS.ORDER loses nothing by this,
+  // because the local event set it while the row was still in the pipeline.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       merge_event <= 1'b0;
@@ -328,7 +333,7 @@ module psr_merge_ctrl
     end else begin
       merge_event <= !stall_q && stage_valid[R];
       order_local_event <= !stall_q && p0_valid && p0_order;
-      order_west_event <= row_pop && west_mismatch;
+      order_west_event <= row_pop && west_mismatch && !p1_order;
     end
   end
 
diff --git a/tb/psr_tb_pkg.sv b/tb/psr_tb_pkg.sv
index 357bae3..d29e420 100644
--- a/tb/psr_tb_pkg.sv
+++ b/tb/psr_tb_pkg.sv
@@ -86,6 +86,7 @@ package psr_tb_pkg;
     logic goes_east;
     logic reads_acc;
     logic contended;
+    logic order;
     logic [1:0] slot;
     logic [4:0] row;
   } stage_t;
diff --git a/tb/psr_top_tb.sv b/tb/psr_top_tb.sv
index efb2932..fa38662 100644
--- a/tb/psr_top_tb.sv
+++ b/tb/psr_top_tb.sv
@@ -103,6 +103,22 @@ module psr_top_tb;
     end
   endfunction
 
+  // Case folder
+  // The cases stand beside the bench's own folder, so a patched copy of the
+  // sources runs with the cases that its own generator made.
+  function automatic string default_case_folder();
+    string file;
+    int slash;
+    file = `__FILE__;
+    slash = -1;
+    for (int index = 0; index < file.len(); index++) begin
+      if (file[index] == "/") begin
+        slash = index;
+      end
+    end
+    return slash < 0 ? "../tests/cases" : {file.substr(0, slash), "../tests/cases"};
+  endfunction
+
   // Run options and clock phases
   function automatic int test_number(input string name);
     case (name)
@@ -257,6 +273,7 @@ module psr_top_tb;
   int local_total;
   int local_gap_percent;
   int local_taken;
+  int local_stop;
 
   // Upstream sender
   bit west_enable;
@@ -274,6 +291,7 @@ module psr_top_tb;
   int late_every;
   int late_offset;
   bit west_block;
+  int west_stop;
 
   // Downstream receiver
   credit_mode_t credit_mode;
@@ -375,6 +393,7 @@ module psr_top_tb;
     local_total = 0;
     local_gap_percent = 0;
     local_taken = 0;
+    local_stop = 1 << 30;
     west_enable = 0;
     west_mode = WEST_LEAD;
     west_param = 0;
@@ -383,6 +402,7 @@ module psr_top_tb;
     late_every = 0;
     late_offset = 0;
     west_block = 0;
+    west_stop = 1 << 30;
     credit_mode = CREDIT_OWN;
     credit_delay_max = 0;
     inject_credits = 0;
@@ -527,12 +547,9 @@ module psr_top_tb;
     slot = int'(tag[6:5]);
     kslice = counter_slice[slot];
     row_index = counter_row[slot];
-    if (int'(tag[15:7]) != kslice || int'(tag[4:0]) != row_index) begin
-      model_orders++;
-      model_errors |= STATUS_ORDER;
-    end
     row = '0;
     row.valid = 1;
+    row.order = int'(tag[15:7]) != kslice || int'(tag[4:0]) != row_index;
     row.goes_east = (kslice == captured_slices[slot] - 1);
     row.needs_nbr = row.goes_east && !captured_chain[0];
     row.reads_acc = (kslice != 0);
@@ -624,7 +641,7 @@ module psr_top_tb;
   function automatic bit west_wanted(input int index);
     bit wanted;
     int lateness;
-    if (!west_enable || west_block || index >= west_total) begin
+    if (!west_enable || west_block || index >= west_total || index >= west_stop) begin
       return 0;
     end
     case (west_mode)
@@ -822,13 +839,17 @@ module psr_top_tb;
     end
 
     // Store: the head is read as its row leaves P1, and a row arriving in
-    // the same cycle takes the freed entry.
+    // the same cycle takes the freed entry. A row with a wrong local tag was
+    // counted as it left P0, so its wrong west tag sets ORDER but is not
+    // counted again.
     model_west_credit = 0;
     if (reads) begin
       check(store_count > 0, "model: a row left P1 with no west row");
       if (store_tag[store_head] !== {pipe[1].slot, pipe[1].row}) begin
-        model_orders++;
         model_errors |= STATUS_ORDER;
+        if (!pipe[1].order) begin
+          model_orders++;
+        end
       end
       store_head = (store_head + 1) % 64;
       store_count--;
@@ -863,8 +884,12 @@ module psr_top_tb;
     model_east_credits = count;
     model_credit_in = east_credit;
 
-    // Pipeline
+    // Pipeline. A wrong local tag counts as its row leaves P0.
     if (!model_stall) begin
+      if (pipe[0].valid && pipe[0].order) begin
+        model_orders++;
+        model_errors |= STATUS_ORDER;
+      end
       east_stage = '0;
       if (pipe[STAGES-1].valid) begin
         model_merges++;
@@ -917,7 +942,7 @@ module psr_top_tb;
   // A row on offer is held until it is taken, also through a core reset.
   function automatic void offer_local();
     logic [LOCAL_BITS-1:0] word;
-    if (!local_offering && local_enable && local_next < local_total &&
+    if (!local_offering && local_enable && local_next < local_total && local_next < local_stop &&
         random_below(100) >= local_gap_percent) begin
       word = local_memory[local_next % case_local_rows];
       loc_tag = word[LOCAL_BITS-1 -: 16];
@@ -1707,6 +1732,8 @@ module psr_top_tb;
     nbr_taken = 0;
     east_expect_index = 0;
     east_expect_total = case_loaded ? passes * case_east_rows : 0;
+    local_stop = 1 << 30;
+    west_stop = 1 << 30;
     local_enable = 1;
     west_enable = 1;
   endtask
@@ -2314,17 +2341,114 @@ module psr_top_tb;
     end_run();
   endtask
 
-  // Wrong local and west tags: the counter keeps control
+  // Wrong local and west tags: the counter keeps control, and ORDER_COUNT
+  // steps once for each row that has either error or both.
+  localparam int ORDER_HOLDS = 8;
+
   task automatic test_order();
+    int held [ORDER_HOLDS];
+    bit by_east [ORDER_HOLDS];
+    int during [ORDER_HOLDS];
     start_run();
     play_case("order_local", 1, WEST_LEAD, bypass_depth, 0);
     check((model_errors & STATUS_ORDER) != 0, "order_local: no order error");
     check_core_registers("wrong local tags");
     play_case("order_west", 1, WEST_LEAD, 3, 0);
     check((model_errors & STATUS_ORDER) != 0, "order_west: no order error");
+    check_core_registers("wrong west tags");
+
+    // Rows 40 to 43 of order_rows are wrong on the local tag, the west tag,
+    // both, and the local tag. Each pass holds one row in P1 and the next in
+    // P0, and during gives the steps that the hold must already show: a
+    // local error counts as its row leaves P0, a west error as its row
+    // leaves P1, and a row with both counts once.
+    held = '{39, 40, 41, 42, 39, 40, 41, 42};
+    by_east = '{0, 0, 0, 0, 1, 1, 1, 1};
+    during = '{0, 1, 1, 3, 0, 1, 1, 3};
+    load_case("order_rows");
+    for (int pass = 0; pass < ORDER_HOLDS && case_loaded; pass++) begin
+      order_hold(held[pass], by_east[pass], during[pass]);
+    end
     end_run();
   endtask
 
+  // One pass of order_rows with row held in P1 and the next row in P0,
+  // stalled for held's west row or for an east credit. ORDER_COUNT and
+  // STATUS are read during the hold and again once the pass has drained.
+  task automatic order_hold(input int held, input bit by_east, input int during);
+    string when;
+    int orders_before;
+    int merges_before;
+    int west_rows_before;
+    int east_rows_before;
+    int stalls_before;
+    int cycle_before;
+    int guard;
+    logic [31:0] value;
+    when = $sformatf("order_rows, row %0d held in P1 for its west row", held);
+    if (by_east) begin
+      when = $sformatf("order_rows, row %0d held in P1 for an east credit", held);
+    end
+    configure_case(0);
+    orders_before = model_orders;
+    merges_before = model_merges;
+    west_rows_before = model_west_rows;
+    east_rows_before = model_east_rows;
+    start_case(1, WEST_LEAD, bypass_depth);
+
+    // An east hold starts 32 rows before held, from an empty pipeline with
+    // every credit back. The LINK_ENTRIES credits then run out with row
+    // held - 10 in R, held in P1 and the next row in P0.
+    if (by_east) begin
+      local_stop = held - ROWS;
+      guard = 0;
+      while (!(local_next == local_stop && pipeline_empty() && model_east_credits == link_entries &&
+               !model_credit_in && credit_head == credit_tail) && guard < 2000) begin
+        @(posedge clk);
+        guard++;
+      end
+      credit_mode = CREDIT_HOLD;
+      local_stop = 1 << 30;
+    end else begin
+      west_stop = held;
+    end
+
+    guard = 0;
+    while (!(model_stall && pipe[1].valid && pipe[1].row == 5'(held % ROWS)) && guard < 2000) begin
+      @(posedge clk);
+      guard++;
+    end
+    wait_core(4);
+    check(model_stall && (by_east ? stall_for_east() : stall_for_west()),
+          {when, ": the fabric did not stall for the chosen cause"});
+    check(pipe[1].valid && pipe[1].row == 5'(held % ROWS) && pipe[0].valid && pipe[0].row == 5'((held + 1) % ROWS),
+          $sformatf("%s: rows %0d and %0d held in P1 and P0, expected %0d and %0d", when, pipe[1].row,
+                    pipe[0].row, held % ROWS, (held + 1) % ROWS));
+
+    // The reads must fall inside one unbroken stall.
+    stalls_before = model_stalls;
+    cycle_before = cycle;
+    reg_read(REG_ORDER_COUNT, value);
+    check(value == model_orders && value == orders_before + during,
+          $sformatf("%s: ORDER_COUNT %0d during the hold, the model gives %0d and the rule %0d", when, value,
+                    model_orders, orders_before + during));
+    reg_read(REG_STATUS, value);
+    check(value == (model_errors | STATUS_RUNNING),
+          $sformatf("%s: STATUS %08x during the hold, expected %08x", when, value, model_errors | STATUS_RUNNING));
+    check(model_stalls - stalls_before == cycle - cycle_before, {when, ": the stall ended during the reads"});
+
+    if (by_east) begin
+      credit_mode = CREDIT_OWN;
+      release_credits();
+    end else begin
+      west_stop = 1 << 30;
+    end
+    finish_case(200 * case_local_rows + 4000);
+    check_west_credits_returned();
+    check_case_counters(merges_before, west_rows_before, east_rows_before, orders_before, 1);
+    check_core_registers(when);
+  endtask
+
   // Stalls of 1 to 5 cycles with a running-sum read or write-back at
   // every stage (R6)
   task automatic test_stalls();
@@ -3025,7 +3149,7 @@ module psr_top_tb;
       seed = 1;
     end
     if (!$value$plusargs("cases=%s", case_folder)) begin
-      case_folder = "tests/cases";
+      case_folder = default_case_folder();
     end
     init_bench();
     case (test_name)
