diff -ruN a/tb/desc_loader.sv b/tb/desc_loader.sv
--- a/tb/desc_loader.sv
+++ b/tb/desc_loader.sv
@@ -24,7 +24,6 @@
     int unsigned first_accept = 0;
 
     initial begin
-        string test_name;
         errors = 0;
         desc_valid = 1'b0;
         desc_target = 3'd0;
@@ -33,11 +32,8 @@
         for (int line = 0; line < CASE_LINES; line++) begin
             words[line] = {80{1'b1}};
         end
-        if (!$value$plusargs("test=%s", test_name)) begin
-            test_name = "workload";
-        end
-        if (!built_in_bench(test_name)) begin
-            $readmemh($sformatf("tests/cases/%s_desc.hex", test_name), words);
+        if (!built_in_bench(selected_test())) begin
+            $readmemh(case_file("desc"), words);
         end
         while (count < CASE_LINES && words[count][75:72] != 4'hF) begin
             count++;
diff -ruN a/tb/dma_source.sv b/tb/dma_source.sv
--- a/tb/dma_source.sv
+++ b/tb/dma_source.sv
@@ -18,6 +18,7 @@
     output logic [127:0] dma_data,
 
     input  int           gate,
+    input  int           stop,
     input  int           skip_requests,
     input  int           skip_segment,
     input  logic [1:0]   watch_tile,
@@ -41,7 +42,6 @@
     logic [9:0]  watch_seen = 10'd0;
 
     initial begin
-        string test_name;
         errors = 0;
         index = 0;
         count = 0;
@@ -56,11 +56,8 @@
         for (int line = 0; line < CASE_LINES; line++) begin
             beats[line] = {40{1'b1}};
         end
-        if (!$value$plusargs("test=%s", test_name)) begin
-            test_name = "workload";
-        end
-        if (!built_in_bench(test_name)) begin
-            $readmemh($sformatf("tests/cases/%s_dma.hex", test_name), beats);
+        if (!built_in_bench(selected_test())) begin
+            $readmemh(case_file("dma"), beats);
         end
         while (count < CASE_LINES && beats[count] != {40{1'b1}}) begin
             count++;
@@ -100,9 +97,19 @@
         return count;
     endfunction
 
+    // Beat of a tile's fill for a layer
+    function automatic int find_beat(input logic [1:0] tile, input logic [7:0] ordinal, input logic last);
+        for (int position = 0; position < count; position++) begin
+            if (beats[position][31:29] == {tile, last} && beats[position][23:16] == ordinal) begin
+                return position;
+            end
+        end
+        return -1;
+    endfunction
+
     // Offer the next beat of an open segment
     always @(negedge clk) begin
-        if (index < count && segment_of(index) <= gate) begin
+        if (index < count && segment_of(index) <= gate && (stop < 0 || index < stop)) begin
             dma_valid <= 1'b1;
             dma_tile  <= beats[index][31:30];
             dma_last  <= beats[index][29];
diff -ruN a/tb/kanun_seq_tb.sv b/tb/kanun_seq_tb.sv
--- a/tb/kanun_seq_tb.sv
+++ b/tb/kanun_seq_tb.sv
@@ -153,6 +153,7 @@
     // ------------------------------------------------------------------
 
     int           dma_gate = -1;
+    int           dma_stop = -1;
     int           dma_skip_requests = 0;
     int           dma_skip_segment = 0;
     int           dma_errors;
@@ -176,6 +177,7 @@
         .dma_last       (dma_last),
         .dma_data       (dma_data),
         .gate           (dma_gate),
+        .stop           (dma_stop),
         .skip_requests  (dma_skip_requests),
         .skip_segment   (dma_skip_segment),
         .watch_tile     (dma_watch_tile),
@@ -281,6 +283,8 @@
     int unsigned tile_row_issue   [4];
     int unsigned tile_run_start   [4];
     int unsigned tile_replaced    [4];
+    int unsigned tile_withheld    [4];
+    int unsigned tile_failed      [4];
 
     for (genvar tile = 0; tile < 4; tile++) begin : g_tile
         int max_outstanding [4];
@@ -322,6 +326,8 @@
             .row_issue        (tile_row_issue[tile]),
             .run_start        (tile_run_start[tile]),
             .replaced         (tile_replaced[tile]),
+            .withheld         (tile_withheld[tile]),
+            .failed           (tile_failed[tile]),
             .max_outstanding  (max_outstanding)
         );
 
@@ -2092,6 +2098,314 @@
     endtask
 
     // ------------------------------------------------------------------
+    // Stepping B
+    // ------------------------------------------------------------------
+
+    // The stepping B runs take their programs from segments of the replay case
+    int          stream_segment = 0;
+    int unsigned reads_before    [4];
+    int unsigned withheld_before [4];
+    int unsigned failed_before   [4];
+
+    task automatic mark_reads();
+        for (int tile = 0; tile < 4; tile++) begin
+            reads_before[tile] = tile_reads[tile];
+            withheld_before[tile] = tile_withheld[tile];
+            failed_before[tile] = tile_failed[tile];
+        end
+    endtask
+
+    // Reads since the mark: delivered (-1 for any), withheld with valid low, and failing among those
+    task automatic expect_reads(input int tile, input int delivered, input int withheld, input int failing);
+        int delivered_seen;
+        int withheld_seen;
+        int failing_seen;
+        delivered_seen = int'(tile_reads[tile] - reads_before[tile]);
+        withheld_seen = int'(tile_withheld[tile] - withheld_before[tile]);
+        failing_seen = int'(tile_failed[tile] - failed_before[tile]);
+        $display("tile %0d: %0d reads delivered, %0d withheld, %0d failing", tile, delivered_seen,
+                 withheld_seen, failing_seen);
+        if ((delivered >= 0 && delivered_seen != delivered) || withheld_seen != withheld || failing_seen != failing) begin
+            error($sformatf("tile %0d delivered %0d reads and withheld %0d (%0d failing), expected %0d, %0d and %0d",
+                            tile, delivered_seen, withheld_seen, failing_seen, delivered, withheld, failing));
+        end
+    endtask
+
+    task automatic wait_beat(input int beat, input int limit);
+        int waited;
+        waited = 0;
+        while (dma_index < beat && waited < limit) begin
+            @(posedge core_sample);
+            waited++;
+        end
+        if (dma_index != beat) begin
+            error($sformatf("DMA stream at beat %0d, expected to wait at beat %0d", dma_index, beat));
+        end
+    endtask
+
+    // Skip to a segment of the case
+    task automatic enter_segment(input int segment, input int dma_segment, input bit after_reset);
+        if (after_reset) begin
+            assert_core_reset(0.5);
+            stream_segment++;
+        end
+        segment_requests += segment - stream_segment;
+        stream_segment = segment;
+        dma_gate = -1;
+        dma_stop = -1;
+        dma_skip_segment = dma_segment;
+        dma_skip_requests++;
+        if (after_reset) begin
+            wait_cycles(20);
+            release_core_reset();
+            wait_cycles(300);
+        end else begin
+            wait_cycles(2);
+        end
+        mark_reads();
+    endtask
+
+    // Dropped word in mid-layer
+    task automatic stepb_drop(input bit after_reset);
+        enter_segment(0, 0, after_reset);
+        u_si.expect_record(fault_code(2, KIND_CRC, 1));
+        u_si.expect_record(fault_code(2, KIND_CRC, 1));
+        two_faults(2, 0, 0, 8'd3, 1'b0);
+        expect_reads(2, 52, 60, 2);
+        for (int tile = 0; tile < 4; tile++) begin
+            if (tile != 2) begin
+                expect_reads(tile, -1, 0, 0);
+            end
+        end
+    endtask
+
+    // The last read of layer 1 fails in the cycle in which tile 0 swaps to layer 2. The swap waits for
+    // the closing beat of the layer's fill, held back at the DMA source, and the delay from that beat to
+    // the first command is measured at the swap to layer 1.
+    task automatic stepb_swap(input bit after_reset);
+        int          earlier;
+        int          ended;
+        int unsigned mark;
+        int unsigned released;
+        int unsigned delay;
+        int unsigned last_read;
+        int unsigned swap;
+
+        enter_segment(1, 10, after_reset);
+        u_si.expect_record(fault_code(0, KIND_CRC, 1));
+        u_si.expect_record(fault_code(UNIT_TOP, KIND_REPLAY, 0), 16'hFF00);
+        mark = tile_issues[0];
+        earlier = si_records[0];
+        ended = si_handshakes[0];
+        watch_number[0] = 1;
+        watch_row[0] = 102;
+        dma_stop = u_dma.find_beat(2'd0, 8'd9, 1'b1);
+        start_program(1, 10, 8'h10);
+        wait_dma_segment(11, 4000);
+        wait_cycles(20);
+        inject(0, INJECT_CRC);
+        dma_gate = 11;
+
+        // Delay of a swap after its closing beat
+        wait_issues(0, mark + 32, 4000);
+        wait_beat(dma_stop, 4000);
+        wait_cycles(20);
+        dma_stop = u_dma.find_beat(2'd0, 8'd10, 1'b1);
+        released = cycle;
+        while (tile_watch_first[0] == 0 && cycle < released + 200) begin
+            @(posedge core_sample);
+        end
+        if (tile_watch_first[0] == 0) begin
+            error("tile 0 did not start layer 1 after its closing beat");
+        end
+        delay = tile_watch_first[0] - released;
+        watch_number[0] = 2;
+
+        // Closing beat of layer 2
+        wait_beat(dma_stop, 2000);
+        wait_issues(0, mark + 72, 2000);
+        last_read = tile_last_issue[0] + (mark + 80 - tile_issues[0]);
+        if (last_read + 3 < cycle + delay) begin
+            error($sformatf("a swap %0d cycles after the closing beat is too late for the read in cycle %0d",
+                            delay, last_read));
+        end
+        while (cycle + delay < last_read + 3) begin
+            @(posedge core_sample);
+        end
+        dma_stop = -1;
+        wait_record(0, earlier, 4000);
+
+        // A read issued in cycle I is at the tile in I+1 and checked in I+3
+        swap = tile_watch_first[0] - 1;
+        $display("tile 0: last read of layer 1 checked in cycle %0d, swap to layer 2 in cycle %0d, %0d cycles after its closing beat",
+                 tile_row_issue[0] + 2, swap, delay);
+        if (swap != tile_row_issue[0] + 2) begin
+            error($sformatf("tile 0 swapped in cycle %0d, not in the check of its last read", swap));
+        end
+
+        // Replay refused by the spine
+        wait_handshake(0, ended, 200);
+        earlier = si_records[UNIT_TOP];
+        replay(0, 1, 1);
+        wait_record(UNIT_TOP, earlier, 200);
+        wait_done(6000);
+        if (dma_index != u_dma.segment_start(12)) begin
+            error($sformatf("DMA stream stopped at beat %0d of %0d", dma_index, u_dma.segment_start(12)));
+        end
+        reg_expect(REG_STATUS, 16'h0008);
+        reg_expect(REG_LAYER, 16'h0403);
+        reg_expect(REG_TILE_FAULT + 8'd0, 16'h0002);
+        reg_expect(REG_TOP_FAULT, 16'h8010);
+        expect_reads(0, 111, 33, 1);
+    endtask
+
+    // Failing last read, replayed
+    task automatic stepb_last(input bit after_reset);
+        int earlier;
+
+        enter_segment(2, 20, after_reset);
+        u_si.expect_record(fault_code(3, KIND_CRC, 1));
+        u_si.expect_record(fault_code(UNIT_TOP, KIND_REPLAY, 0), 16'hFF00);
+        u_si.expect_record(fault_code(3, KIND_CRC, 1, 1'b1));
+        earlier = si_records[3];
+        si_hold[3] = 1'b1;
+        start_program(2, 20, 8'h10);
+        wait_dma_segment(21, 4000);
+        wait_cycles(20);
+        inject(3, INJECT_CRC);
+        dma_gate = 21;
+        wait_record(3, earlier, 4000);
+        expect_reads(3, -1, 1, 1);
+
+        // Second request on the record
+        replay(3, 1, 0);
+        replay(3, 1, 1, 0);
+        watch_number[3] = 2;
+        wait_cycles(200);
+        if (tile_watch_first[3] != 0) begin
+            error($sformatf("tile 3 started layer 2 in cycle %0d after its replay, before the acknowledge",
+                            tile_watch_first[3]));
+        end
+        si_hold[3] = 1'b0;
+        wait_record(3, earlier + 1, 4000);
+        wait_done(6000);
+        reg_expect(REG_STATUS, 16'h0008);
+        reg_expect(REG_LAYER, 16'h0403);
+        reg_expect(REG_TILE_FAULT + 8'd3, 16'h0002);
+        reg_expect(REG_TOP_FAULT, 16'h8010);
+        expect_reads(3, -1, 34, 2);
+    endtask
+
+    // Bank B stays refused until the replay restarts layer 1. A failing read of layer 2 then refuses
+    // bank A as well, and the replay of layer 2 opens both banks, so layer 3 reads bank B again.
+    task automatic stepb_refuse(input bit after_reset);
+        int          earlier;
+        int unsigned mark;
+
+        enter_segment(3, 30, after_reset);
+        u_si.expect_record(fault_code(1, KIND_CRC, 1));
+        u_si.expect_record(fault_code(1, KIND_CRC, 1));
+        u_si.expect_record(fault_code(1, KIND_CRC, 1, 1'b1));
+        u_si.expect_record(fault_code(1, KIND_CRC, 2));
+        u_si.expect_record(fault_code(1, KIND_CRC, 2));
+        u_si.expect_record(fault_code(1, KIND_CRC, 2, 1'b1));
+        mark = tile_issues[1];
+        earlier = si_records[1];
+        si_hold[1] = 1'b1;
+        watch_number[1] = 2;
+        start_program(3, 30, 8'h10);
+        wait_dma_segment(31, 4000);
+        wait_cycles(20);
+        inject_crc_beat(1, 31);
+        inject_crc_beat(1, 32);
+
+        // Bad CRC on row 0 of layer 2
+        dma_stop = u_dma.find_beat(2'd1, 8'd26, 1'b0);
+        dma_gate = 33;
+        wait_beat(dma_stop, 4000);
+        inject(1, INJECT_CRC);
+        g_tile[1].u_tile.corrupt(2, 0);
+        dma_stop = -1;
+        wait_inject_taken(100);
+        wait_record(1, earlier, 4000);
+
+        // Bank B refused until the replay
+        wait_issues(1, mark + 80, 2000);
+        wait_cycles(20);
+        expect_reads(1, 42, 38, 2);
+        if (tile_watch_first[1] != 0) begin
+            error($sformatf("tile 1 started layer 2 in cycle %0d while its record was held", tile_watch_first[1]));
+        end
+
+        // Replay of layer 1
+        replay_on_record(1, 1);
+        wait_record(1, earlier + 1, 400);
+        wait_issues(1, mark + 128, 2000);
+        wait_cycles(20);
+        expect_reads(1, 52, 76, 4);
+        si_release(1);
+        wait_record(1, earlier + 2, 400);
+        si_release(1);
+
+        // Both banks refused. The second read of row 0 fails before the replay, so its record is not
+        // persistent.
+        wait_record(1, earlier + 3, 2000);
+        wait_issues(1, mark + 144, 2000);
+        wait_cycles(20);
+        expect_reads(1, 52, 92, 6);
+        replay_on_record(1, 2);
+        wait_record(1, earlier + 4, 400);
+        wait_issues(1, mark + 160, 2000);
+        wait_cycles(20);
+        expect_reads(1, 52, 108, 8);
+        si_release(1);
+        wait_record(1, earlier + 5, 400);
+        si_hold[1] = 1'b0;
+
+        wait_done(6000);
+        reg_expect(REG_STATUS, 16'h0008);
+        reg_expect(REG_LAYER, 16'h0403);
+        reg_expect(REG_TILE_FAULT + 8'd1, 16'h0002);
+        expect_reads(1, 68, 108, 8);
+    endtask
+
+    // Core reset during a refusal
+    task automatic stepb_reset(input bit after_reset);
+        int earlier;
+
+        enter_segment(4, 40, after_reset);
+        u_si.expect_record(fault_code(2, KIND_CRC, 1));
+        earlier = si_records[2];
+        si_hold[2] = 1'b1;
+        start_program(4, 40, 8'h10);
+        wait_dma_segment(41, 4000);
+        wait_cycles(20);
+        inject(2, INJECT_CRC);
+        dma_gate = 41;
+        wait_record(2, earlier, 4000);
+        wait_cycles(20);
+        expect_reads(2, -1, 1, 1);
+
+        enter_segment(6, 60, 1'b1);
+        start_program(6, 60, 8'h10);
+        wait_done(4000);
+        reg_expect(REG_STATUS, 16'h0008);
+        reg_expect(REG_LAYER, 16'h0403);
+        reg_expect(REG_TILE_FAULT + 8'd2, 16'h0000);
+        for (int tile = 0; tile < 4; tile++) begin
+            expect_reads(tile, tile == 1 ? 12 : 32, 0, 0);
+        end
+    endtask
+
+    task automatic run_stepb();
+        stepb_drop(1'b0);
+        stepb_swap(1'b1);
+        stepb_last(1'b1);
+        stepb_refuse(1'b1);
+        stepb_reset(1'b1);
+    endtask
+
+    // ------------------------------------------------------------------
     // Parts of a run
     // ------------------------------------------------------------------
 
@@ -2110,6 +2424,7 @@
             "replay_first": return 8000;
             "reset_access": return 120000;
             "inject_pair":  return 4000;
+            "stepb":        return 40000;
             default:        return 20000;
         endcase
     endfunction
@@ -2144,6 +2459,12 @@
             "replay_first": run_replay_first();
             "reset_access": run_reset_access();
             "inject_pair":  run_inject_pair();
+            "stepb":        run_stepb();
+            "stepb_drop":   stepb_drop(1'b0);
+            "stepb_swap":   stepb_swap(1'b0);
+            "stepb_last":   stepb_last(1'b0);
+            "stepb_refuse": stepb_refuse(1'b0);
+            "stepb_reset":  stepb_reset(1'b0);
             default:        error($sformatf("unknown test %s", name));
         endcase
     endtask
@@ -2278,6 +2599,14 @@
             end
         join_none
 
+        if (revision() != REVISION_BASE && revision() != REVISION_B) begin
+            error($sformatf("unknown revision %s", revision()));
+        end else if (stepping_b_test(test_name) && !stepping_b()) begin
+            error($sformatf("test %s needs +revision=%s", test_name, REVISION_B));
+        end else if (stepping_b()) begin
+            $display("revision %s, cases from %s", revision(), case_folder());
+        end
+
         // Both domains in reset for four ring cycles
         rst_core_n = 1'b0;
         rst_ring_n = 1'b0;
diff -ruN a/tb/kanun_tb_pkg.sv b/tb/kanun_tb_pkg.sv
--- a/tb/kanun_tb_pkg.sv
+++ b/tb/kanun_tb_pkg.sv
@@ -64,6 +64,48 @@
         return state;
     endfunction
 
+    // ------------------------------------------------------------------
+    // Revision and case files
+    // ------------------------------------------------------------------
+
+    localparam string REVISION_BASE = "base";
+    localparam string REVISION_B    = "stepping_b";
+
+    function automatic string revision();
+        string name;
+        if (!$value$plusargs("revision=%s", name)) begin
+            name = REVISION_BASE;
+        end
+        return name;
+    endfunction
+
+    function automatic bit stepping_b();
+        return revision() == REVISION_B;
+    endfunction
+
+    function automatic string selected_test();
+        string name;
+        if (!$value$plusargs("test=%s", name)) begin
+            name = "workload";
+        end
+        return name;
+    endfunction
+
+    // The stepping B runs reuse the segments of the replay case
+    function automatic bit stepping_b_test(input string name);
+        return name.len() >= 5 && name.substr(0, 4) == "stepb";
+    endfunction
+
+    function automatic string case_folder();
+        return stepping_b() ? "tests/cases/stepping_b" : "tests/cases";
+    endfunction
+
+    function automatic string case_file(input string suffix);
+        string name;
+        name = stepping_b_test(selected_test()) ? "replay" : selected_test();
+        return $sformatf("%s/%s_%s.hex", case_folder(), name, suffix);
+    endfunction
+
     // Row data of a fill, the same function as the reference model's
     function automatic logic [127:0] row_data(input int tile, input logic [7:0] ordinal,
                                               input logic [7:0] row, input logic [3:0] variant);
diff -ruN a/tb/safety_island.sv b/tb/safety_island.sv
--- a/tb/safety_island.sv
+++ b/tb/safety_island.sv
@@ -53,7 +53,6 @@
     logic [1:0]    status_held = 2'd0;
 
     initial begin
-        string test_name;
         errors = 0;
         unmatched = 0;
         fault_ack = 1'b0;
@@ -71,11 +70,9 @@
             expected[line] = 32'd0;
             matched[line] = 1'b0;
         end
-        if (!$value$plusargs("test=%s", test_name)) begin
-            test_name = "workload";
-        end
-        if (!built_in_bench(test_name)) begin
-            $readmemh($sformatf("tests/cases/%s_faults.hex", test_name), expected);
+        // The stepping B runs list their records with expect_record()
+        if (!stepping_b_test(selected_test()) && !built_in_bench(selected_test())) begin
+            $readmemh(case_file("faults"), expected);
         end
         while (expected_count < CASE_LINES && expected[expected_count][31:16] != 16'd0) begin
             expected_count++;
diff -ruN a/tb/tile_model.sv b/tb/tile_model.sv
--- a/tb/tile_model.sv
+++ b/tb/tile_model.sv
@@ -46,6 +46,8 @@
     output int unsigned  row_issue,
     output int unsigned  run_start,
     output int unsigned  replaced,
+    output int unsigned  withheld,
+    output int unsigned  failed,
     output int           max_outstanding [4]
 );
 
@@ -105,6 +107,14 @@
     // Issues by layer number
     int unsigned layer_issues [256] = '{default: 0};
 
+    // ------------------------------------------------------------------
+    // Stepping B refusal, one bit per physical bank
+    // ------------------------------------------------------------------
+
+    logic        refusing = 1'b0;
+    logic [1:0]  refused = 2'b00;
+    int          case_errors = 0;
+
     initial begin
         if ($test$plusargs("trace")) begin
             trace = 1'b1;
@@ -114,6 +124,9 @@
         row_issue = 0;
         run_start = 0;
         replaced = 0;
+        withheld = 0;
+        failed = 0;
+        refusing = stepping_b();
         credit_return = 4'b0000;
         clear_figures();
         for (int index = 0; index < STREAM_DEPTH; index++) begin
@@ -131,24 +144,20 @@
         logic [3:0]  row_flags [256];
         logic [3:0]  row_variant [256];
         logic [55:0] commands [128];
-        string       test_name;
-        string       file_name;
         int          loops;
         int          count;
         int          held;
         logic [7:0]  ordinal;
         logic [7:0]  number;
         logic [7:0]  read_row;
+        logic [31:0] first_refused;
+        logic [31:0] first_failing;
 
         for (int index = 0; index < CASE_LINES; index++) begin
             lines[index] = {80{1'b1}};
         end
-        if (!$value$plusargs("test=%s", test_name)) begin
-            test_name = "workload";
-        end
-        file_name = $sformatf("tests/cases/%s_tile%0d.hex", test_name, TILE);
-        if (!built_in_bench(test_name)) begin
-            $readmemh(file_name, lines);
+        if (!built_in_bench(selected_test())) begin
+            $readmemh(case_file($sformatf("tile%0d", TILE)), lines);
         end
 
         loops = 0;
@@ -156,6 +165,7 @@
         held = 0;
         ordinal = 8'd0;
         number = 8'd0;
+        first_refused = 32'hFFFFFFFF;
         for (int line = 0; line < CASE_LINES; line++) begin
             case (lines[line][79:76])
                 4'h1: begin
@@ -163,6 +173,7 @@
                     number = lines[line][63:56];
                     loops = int'(lines[line][23:8]);
                     count = int'(lines[line][7:0]);
+                    first_refused = lines[line][55:24];
                     held = 0;
                     for (int row = 0; row < 256; row++) begin
                         row_flags[row] = 4'd0;
@@ -177,6 +188,7 @@
                     commands[held] = lines[line][55:0];
                     held++;
                     if (held == count) begin
+                        first_failing = 32'hFFFFFFFF;
                         for (int iteration = 0; iteration < loops; iteration++) begin
                             for (int offset = 0; offset < count; offset++) begin
                                 read_row = commands[offset][9:2] + 8'(iteration) * commands[offset][17:10];
@@ -185,9 +197,18 @@
                                 expected_number[total] = number;
                                 expected_flags[total] = row_flags[read_row];
                                 expected_variant[total] = row_variant[read_row];
+                                if (row_flags[read_row][1:0] != 2'b00 && first_failing == 32'hFFFFFFFF) begin
+                                    first_failing = 32'(iteration * count + offset);
+                                end
                                 total++;
                             end
                         end
+                        // With both banks open the first failing read is the first one refused
+                        if (stepping_b() && first_failing != first_refused) begin
+                            $display("ERROR tile %0d: layer %0d of the case refuses read %0h, its row flags fail read %0h",
+                                     TILE, number, first_refused, first_failing);
+                            case_errors++;
+                        end
                     end
                 end
                 4'h4: begin
@@ -354,6 +375,7 @@
             read_expected[slot] = 1'b0;
         end
         reads_pending = 0;
+        refused = 2'b00;
         return_next = 4'b0000;
         return_extra = 4'b0000;
         waiting = 4'b0000;
@@ -364,8 +386,12 @@
     // ------------------------------------------------------------------
 
     always @(posedge sample) begin
-        if (segment_requests != segment_seen) begin
-            segment_seen = segment_requests;
+        if (case_errors > 0) begin
+            errors += case_errors;
+            case_errors = 0;
+        end
+        while (segment_seen != segment_requests) begin
+            segment_seen++;
             next_segment();
         end
         if (restart_requests != restart_seen) begin
@@ -465,7 +491,9 @@
             index = read_index[slot];
             read_expected[slot] = 1'b0;
             reads_pending--;
-            if (!rd_valid) begin
+            if (refusing) begin
+                check_delivery(index);
+            end else if (!rd_valid) begin
                 error($sformatf("no read data 4 cycles after the command %014h", expected_command[index]));
             end else if (!expected_flags[index][1]) begin
                 expected = row_data(TILE, expected_ordinal[index], expected_command[index][9:2], expected_variant[index]);
@@ -486,6 +514,57 @@
         end
     endtask
 
+    // A row that the bench writes with a bad CRC fails every read of it in the layer
+    task automatic corrupt(input int number, input int row);
+        for (int index = segment_begin; index < segment_end; index++) begin
+            if (int'(expected_number[index]) == number && int'(expected_command[index][9:2]) == row) begin
+                expected_flags[index][0] = 1'b1;
+            end
+        end
+    endtask
+
+    // Delivery in stepping B
+    task automatic check_delivery(input int index);
+        logic         bank;
+        logic         failing;
+        logic         deliver;
+        logic [127:0] expected;
+        bank = expected_number[index][0];
+        failing = expected_flags[index][1:0] != 2'b00;
+        deliver = !failing && !refused[bank];
+        if (failing) begin
+            refused[bank] = 1'b1;
+            failed++;
+        end
+        if (!deliver) begin
+            withheld++;
+        end
+        if (trace && !deliver) begin
+            $display("cycle %0d tile %0d: read of row %0d, layer %0d, bank %0d withheld%s", cycle, TILE,
+                     expected_command[index][9:2], expected_number[index], bank, failing ? ", failing" : "");
+        end
+
+        if (rd_valid && failing) begin
+            error($sformatf("failing read of row %0d, layer %0d delivered with valid high",
+                            expected_command[index][9:2], expected_number[index]));
+        end else if (rd_valid && !deliver) begin
+            error($sformatf("read of row %0d, layer %0d delivered from refused bank %0d",
+                            expected_command[index][9:2], expected_number[index], bank));
+        end else if (!rd_valid && deliver) begin
+            error($sformatf("no read data 4 cycles after the command %014h (bank %0d open)",
+                            expected_command[index], bank));
+        end
+
+        // Data is not gated, so every read but an unwritten row carries its row
+        if (!expected_flags[index][1]) begin
+            expected = row_data(TILE, expected_ordinal[index], expected_command[index][9:2], expected_variant[index]);
+            if (rd_data !== expected) begin
+                error($sformatf("read of row %0d, layer %0d (valid %0b): data %032h, expected %032h",
+                                expected_command[index][9:2], expected_number[index], rd_valid, rd_data, expected));
+            end
+        end
+    endtask
+
     // ------------------------------------------------------------------
     // Commands, in program order within each class
     // ------------------------------------------------------------------
@@ -525,6 +604,7 @@
                 end
                 restart_pending = 1'b0;
                 restart_cycle = cycle;
+                refused = 2'b00;
                 index = candidate;
             end
         end
