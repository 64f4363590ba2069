// ----------------------------------------------------------------------
// kanun_seq_tb.sv   self-checking top-level testbench of kanun_seq
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module kanun_seq_tb;

    import kanun_tb_pkg::*;

    localparam int MODE_CLEAN  = 0;
    localparam int MODE_ERROR  = 1;
    localparam int MODE_EITHER = 2;

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------

    real         core_period = 1.25;
    real         ring_period = 10.05;
    logic        clk_core    = 1'b0;
    logic        core_sample = 1'b0;
    logic        clk_ring    = 1'b0;
    logic        ring_sample = 1'b0;
    logic        rst_core_n  = 1'b0;
    logic        rst_ring_n  = 1'b0;
    int unsigned cycle       = 0;

    // Outputs are sampled 50 ps before each rising edge, inputs change on the falling edge
    initial begin
        real period;
        if ($value$plusargs("period_ns=%f", period)) begin
            core_period = period;
        end
        forever begin
            #(core_period / 2.0 - 0.05);
            core_sample = 1'b1;
            #(0.05);
            core_sample = 1'b0;
            clk_core = 1'b1;
            #(core_period / 2.0);
            clk_core = 1'b0;
        end
    end

    // The ring period is 0.5% off 10 ns so that its edges walk across the core phases
    initial begin
        #(0.37);
        forever begin
            #(ring_period / 2.0 - 0.1);
            ring_sample = 1'b1;
            #(0.1);
            ring_sample = 1'b0;
            clk_ring = 1'b1;
            #(ring_period / 2.0);
            clk_ring = 1'b0;
        end
    end

    always @(posedge clk_core) begin
        cycle <= cycle + 1;
    end

    // ------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------

    logic         dma_valid;
    logic         dma_ready;
    logic [1:0]   dma_tile;
    logic [7:0]   dma_addr;
    logic         dma_last;
    logic [127:0] dma_data;
    logic         desc_valid;
    logic         desc_ready;
    logic [2:0]   desc_target;
    logic [7:0]   desc_addr;
    logic [63:0]  desc_data;
    logic         cmd_valid   [4];
    logic [55:0]  cmd_data    [4];
    logic         rd_valid    [4];
    logic [127:0] rd_data     [4];
    logic [3:0]   credit      [4];
    logic         si_fault_valid;
    logic [15:0]  si_fault_code;
    logic         si_fault_ack;
    logic         si_replay_req;
    logic [1:0]   si_replay_tile;
    logic [7:0]   si_replay_layer;
    logic         si_replay_ack;
    logic [1:0]   si_replay_status;
    logic [15:0]  ring_in_data;
    logic         ring_in_frame;
    logic [15:0]  ring_out_data;
    logic         ring_out_frame;
    logic [17:0]  scan_out;

    kanun_seq dut (
        .clk_core              (clk_core),
        .clk_ring              (clk_ring),
        .rst_core_n            (rst_core_n),
        .rst_ring_n            (rst_ring_n),
        .scan_en               (1'b0),
        .scan_in               (18'd0),
        .scan_out              (scan_out),
        .dma_valid             (dma_valid),
        .dma_ready             (dma_ready),
        .dma_tile              (dma_tile),
        .dma_addr              (dma_addr),
        .dma_last              (dma_last),
        .dma_data              (dma_data),
        .desc_valid            (desc_valid),
        .desc_ready            (desc_ready),
        .desc_target           (desc_target),
        .desc_addr             (desc_addr),
        .desc_data             (desc_data),
        .tile0_cmd_valid       (cmd_valid[0]),
        .tile0_cmd_data        (cmd_data[0]),
        .tile0_rd_valid        (rd_valid[0]),
        .tile0_rd_data         (rd_data[0]),
        .tile0_credit_return   (credit[0]),
        .tile1_cmd_valid       (cmd_valid[1]),
        .tile1_cmd_data        (cmd_data[1]),
        .tile1_rd_valid        (rd_valid[1]),
        .tile1_rd_data         (rd_data[1]),
        .tile1_credit_return   (credit[1]),
        .tile2_cmd_valid       (cmd_valid[2]),
        .tile2_cmd_data        (cmd_data[2]),
        .tile2_rd_valid        (rd_valid[2]),
        .tile2_rd_data         (rd_data[2]),
        .tile2_credit_return   (credit[2]),
        .tile3_cmd_valid       (cmd_valid[3]),
        .tile3_cmd_data        (cmd_data[3]),
        .tile3_rd_valid        (rd_valid[3]),
        .tile3_rd_data         (rd_data[3]),
        .tile3_credit_return   (credit[3]),
        .si_fault_valid        (si_fault_valid),
        .si_fault_code         (si_fault_code),
        .si_fault_ack          (si_fault_ack),
        .si_replay_req         (si_replay_req),
        .si_replay_tile        (si_replay_tile),
        .si_replay_layer       (si_replay_layer),
        .si_replay_ack         (si_replay_ack),
        .si_replay_status      (si_replay_status),
        .ring_in_data          (ring_in_data),
        .ring_in_frame         (ring_in_frame),
        .ring_out_data         (ring_out_data),
        .ring_out_frame        (ring_out_frame)
    );

    // ------------------------------------------------------------------
    // Bench components
    // ------------------------------------------------------------------

    int           dma_gate = -1;
    int           dma_skip_requests = 0;
    int           dma_skip_segment = 0;
    int           dma_errors;
    int           dma_index;
    int           dma_count;
    int unsigned  dma_accepted;
    int unsigned  dma_lost;
    logic [1:0]   dma_watch_tile = 2'd0;
    logic [7:0]   dma_watch_ordinal = 8'd0;
    int           dma_watch_accepts;

    dma_source u_dma (
        .clk            (clk_core),
        .sample         (core_sample),
        .cycle          (cycle),
        .rst_n          (rst_core_n),
        .dma_valid      (dma_valid),
        .dma_ready      (dma_ready),
        .dma_tile       (dma_tile),
        .dma_addr       (dma_addr),
        .dma_last       (dma_last),
        .dma_data       (dma_data),
        .gate           (dma_gate),
        .skip_requests  (dma_skip_requests),
        .skip_segment   (dma_skip_segment),
        .watch_tile     (dma_watch_tile),
        .watch_ordinal  (dma_watch_ordinal),
        .errors         (dma_errors),
        .index          (dma_index),
        .count          (dma_count),
        .accepted       (dma_accepted),
        .lost           (dma_lost),
        .watch_accepts  (dma_watch_accepts)
    );

    int desc_errors;

    desc_loader u_desc (
        .clk         (clk_core),
        .sample      (core_sample),
        .cycle       (cycle),
        .rst_n       (rst_core_n),
        .desc_valid  (desc_valid),
        .desc_ready  (desc_ready),
        .desc_target (desc_target),
        .desc_addr   (desc_addr),
        .desc_data   (desc_data),
        .errors      (desc_errors)
    );

    logic [4:0]  si_hold = 5'b00000;
    int          si_passes [5] = '{default: 0};
    int          si_errors;
    int          si_records [5];
    logic [15:0] si_last_code [5];
    int          si_handshakes [5];
    int unsigned si_ack_cycle [5];
    int          si_presented;
    int          si_unmatched;

    safety_island u_si (
        .clk           (clk_core),
        .sample        (core_sample),
        .cycle         (cycle),
        .rst_n         (rst_core_n),
        .fault_valid   (si_fault_valid),
        .fault_code    (si_fault_code),
        .fault_ack     (si_fault_ack),
        .replay_req    (si_replay_req),
        .replay_tile   (si_replay_tile),
        .replay_layer  (si_replay_layer),
        .replay_ack    (si_replay_ack),
        .replay_status (si_replay_status),
        .hold_mask     (si_hold),
        .passes        (si_passes),
        .errors        (si_errors),
        .records       (si_records),
        .last_code     (si_last_code),
        .handshakes    (si_handshakes),
        .ack_cycle     (si_ack_cycle),
        .presented     (si_presented),
        .unmatched     (si_unmatched)
    );

    int ring_errors;

    ring_host u_ring (
        .clk            (clk_ring),
        .sample         (ring_sample),
        .rst_ring_n     (rst_ring_n),
        .core_cycle     (cycle),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .errors         (ring_errors)
    );

    // Tile controls and status
    logic [3:0]  hold_mask        [4] = '{default: 4'b0000};
    int          return_delay     [4] = '{default: 1};
    logic        expect_stopped   [4] = '{default: 1'b0};
    logic        watch_latency    [4] = '{default: 1'b0};
    int          extra_credits    [4] = '{default: 0};
    logic [1:0]  extra_class      [4] = '{default: 2'd0};
    int          restart_requests [4] = '{default: 0};
    logic [7:0]  restart_number   [4] = '{default: 8'd0};
    int          segment_requests = 0;
    logic [3:0]  hold_restarted   [4] = '{default: 4'b0000};
    int unsigned force_cycle      [4] = '{default: 0};
    logic [1:0]  force_class      [4] = '{default: 2'd0};
    int          watch_number     [4] = '{default: -1};
    int          watch_row        [4] = '{default: -1};

    logic        tile_done        [4];
    int          tile_errors      [4];
    int unsigned tile_issues      [4];
    int unsigned tile_reads       [4];
    int unsigned tile_first_issue [4];
    int unsigned tile_last_issue  [4];
    int unsigned tile_first_read  [4];
    int unsigned tile_last_read   [4];
    int          tile_max         [4][4];
    int          tile_next_layer  [4];
    int unsigned tile_watch_first [4];
    int unsigned tile_row_issue   [4];
    int unsigned tile_run_start   [4];
    int unsigned tile_replaced    [4];

    for (genvar tile = 0; tile < 4; tile++) begin : g_tile
        int max_outstanding [4];

        tile_model #(.TILE(tile)) u_tile (
            .clk              (clk_core),
            .sample           (core_sample),
            .cycle            (cycle),
            .rst_n            (rst_core_n),
            .cmd_valid        (cmd_valid[tile]),
            .cmd_data         (cmd_data[tile]),
            .rd_valid         (rd_valid[tile]),
            .rd_data          (rd_data[tile]),
            .credit_return    (credit[tile]),
            .hold_mask        (hold_mask[tile]),
            .return_delay     (return_delay[tile]),
            .expect_stopped   (expect_stopped[tile]),
            .watch_latency    (watch_latency[tile]),
            .extra_credits    (extra_credits[tile]),
            .extra_class      (extra_class[tile]),
            .restart_requests (restart_requests[tile]),
            .restart_number   (restart_number[tile]),
            .segment_requests (segment_requests),
            .hold_restarted   (hold_restarted[tile]),
            .force_cycle      (force_cycle[tile]),
            .force_class      (force_class[tile]),
            .watch_number     (watch_number[tile]),
            .watch_row        (watch_row[tile]),
            .done             (tile_done[tile]),
            .errors           (tile_errors[tile]),
            .issues           (tile_issues[tile]),
            .reads            (tile_reads[tile]),
            .first_issue      (tile_first_issue[tile]),
            .last_issue       (tile_last_issue[tile]),
            .first_read       (tile_first_read[tile]),
            .last_read        (tile_last_read[tile]),
            .next_layer       (tile_next_layer[tile]),
            .watch_first      (tile_watch_first[tile]),
            .row_issue        (tile_row_issue[tile]),
            .run_start        (tile_run_start[tile]),
            .replaced         (tile_replaced[tile]),
            .max_outstanding  (max_outstanding)
        );

        for (genvar klass = 0; klass < 4; klass++) begin : g_class
            assign tile_max[tile][klass] = max_outstanding[klass];
        end
    end

    // ------------------------------------------------------------------
    // Errors and watchdog
    // ------------------------------------------------------------------

    int   bench_errors = 0;
    logic failing = 1'b0;

    function automatic int error_count();
        int count;
        count = bench_errors + dma_errors + desc_errors + si_errors + ring_errors;
        for (int tile = 0; tile < 4; tile++) begin
            count += tile_errors[tile];
        end
        return count;
    endfunction

    task automatic error(input string text);
        $display("ERROR cycle %0d: %s", cycle, text);
        bench_errors++;
    endtask

    always @(posedge core_sample) begin
        if (!failing && error_count() > 0) begin
            failing = 1'b1;
        end
    end

    initial begin
        wait (failing);
        repeat (20) @(posedge core_sample);
        $display("BENCH FAIL: %0d errors", error_count());
        $finish;
    end

    // ------------------------------------------------------------------
    // Common steps
    // ------------------------------------------------------------------

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge core_sample);
    endtask

    task automatic reg_write(input logic [7:0] addr, input logic [15:0] data, input int mode = MODE_CLEAN);
        logic [15:0] ignored;
        logic        flag;
        u_ring.access(1'b1, addr, data, mode, ignored, flag);
    endtask

    task automatic reg_read(input logic [7:0] addr, output logic [15:0] data, input int mode = MODE_CLEAN);
        logic flag;
        u_ring.access(1'b0, addr, 16'd0, mode, data, flag);
    endtask

    task automatic reg_expect(input logic [7:0] addr, input logic [15:0] expected,
                              input logic [15:0] mask = 16'hFFFF);
        logic [15:0] data;
        reg_read(addr, data);
        if ((data & mask) != (expected & mask)) begin
            error($sformatf("register %02h reads %04h, expected %04h under mask %04h", addr, data, expected, mask));
        end
    endtask

    task automatic inject(input int target, input int kind);
        reg_write(REG_INJECT, {10'd0, 3'(target), 3'(kind)});
    endtask

    task automatic wait_inject_taken(input int limit);
        logic [15:0] data;
        int polls;
        polls = 0;
        do begin
            reg_read(REG_INJECT_STATUS, data);
            polls++;
        end while (data[0] && polls < limit);
        if (data[0]) begin
            error("injection still armed");
        end
    endtask

    task automatic wait_record(input int unit, input int earlier, input int limit);
        int waited;
        waited = 0;
        while (si_records[unit] <= earlier && waited < limit) begin
            @(posedge core_sample);
            waited++;
        end
        if (si_records[unit] <= earlier) begin
            error($sformatf("no fault record of unit %0d", unit));
        end
    endtask

    task automatic wait_issues(input int tile, input int unsigned count, input int limit);
        int waited;
        waited = 0;
        while (tile_issues[tile] < count && waited < limit) begin
            @(posedge core_sample);
            waited++;
        end
        if (tile_issues[tile] < count) begin
            error($sformatf("tile %0d issued %0d commands, waited for %0d", tile, tile_issues[tile], count));
        end
    endtask

    task automatic wait_done(input int limit, input logic [3:0] tiles = 4'hF);
        int waited;
        logic all;
        waited = 0;
        do begin
            @(posedge core_sample);
            waited++;
            all = 1'b1;
            for (int tile = 0; tile < 4; tile++) begin
                all &= tile_done[tile] || !tiles[tile];
            end
        end while (!all && waited < limit);
        if (!all) begin
            error("tiles did not complete their expected streams");
        end
    endtask

    // Replay handshake, with the restart expected by the tile model
    task automatic replay(input int tile, input int layer, input int expected_status, input bit restarts = 1);
        logic [1:0] status;
        if (expected_status == 0 && restarts) begin
            restart_number[tile] = 8'(layer);
            restart_requests[tile]++;
        end
        expect_stopped[tile] = 1'b0;
        u_si.replay(tile, layer, status);
        if (int'(status) != expected_status) begin
            error($sformatf("replay of tile %0d layer %0d: status %0d, expected %0d", tile, layer, status, expected_status));
        end
    endtask

    // Acknowledge one held record
    task automatic si_release(input int unit);
        si_passes[unit]++;
    endtask

    // Replay on a held record
    task automatic replay_on_record(input int tile, input int layer, input bit restarts = 1);
        if (si_presented != tile) begin
            error($sformatf("replay of tile %0d requested with no record of it presented", tile));
        end
        replay(tile, layer, 0, restarts);
        si_release(tile);
    endtask

    task automatic wait_dma_segment(input int segment, input int limit);
        int waited;
        waited = 0;
        while (dma_index < u_dma.segment_start(segment) && waited < limit) begin
            @(posedge core_sample);
            waited++;
        end
        if (dma_index < u_dma.segment_start(segment)) begin
            error($sformatf("DMA stream stopped at beat %0d before segment %0d", dma_index, segment));
        end
    endtask

    // The injection acts on the tile's next row write, so the segment starts with the row to corrupt
    task automatic inject_crc_beat(input int tile, input int segment);
        inject(tile, INJECT_CRC);
        dma_gate = segment;
        wait_inject_taken(100);
    endtask

    task automatic wait_handshake(input int unit, input int earlier, input int limit);
        int waited;
        waited = 0;
        while (si_handshakes[unit] <= earlier && waited < limit) begin
            @(posedge core_sample);
            waited++;
        end
        if (si_handshakes[unit] <= earlier) begin
            error($sformatf("fault record handshake of unit %0d did not end", unit));
        end
    endtask

    // Checks while a record is held
    task automatic expect_held(input int tile, input logic [15:0] layer_value);
        if (tile_watch_first[tile] != 0) begin
            error($sformatf("tile %0d started layer %0d in cycle %0d while its fault was held",
                            tile, watch_number[tile], tile_watch_first[tile]));
        end
        if (dma_watch_accepts > 1) begin
            error($sformatf("tile %0d took %0d beats of a fill that must stay closed", tile, dma_watch_accepts));
        end
        reg_expect(REG_LAYER, layer_value);
    endtask

    task automatic expect_credits_whole(input int tile);
        localparam int FULL [4] = '{8, 8, 4, 2};
        for (int klass = 0; klass < 4; klass++) begin
            if (tile_max[tile][klass] != FULL[klass]) begin
                error($sformatf("tile %0d reached %0d class %0d credits outstanding after its replay, expected %0d",
                                tile, tile_max[tile][klass], klass, FULL[klass]));
            end
        end
    endtask

    function automatic int records_total();
        int total;
        total = 0;
        for (int unit = 0; unit < 5; unit++) begin
            total += si_records[unit];
        end
        return total;
    endfunction

    task automatic wait_records(input int total, input int limit);
        int waited;
        waited = 0;
        while (records_total() < total && waited < limit) begin
            @(posedge core_sample);
            waited++;
        end
        if (records_total() < total) begin
            error($sformatf("%0d fault records presented, waited for %0d", records_total(), total));
        end
    endtask

    // The record presented after the current one ends
    task automatic expect_next_record(input int unit, input int limit);
        int waited;
        waited = 0;
        while (si_presented >= 0 && waited < limit) begin
            @(posedge core_sample);
            waited++;
        end
        while (si_presented < 0 && waited < limit) begin
            @(posedge core_sample);
            waited++;
        end
        if (si_presented != unit) begin
            error($sformatf("record of unit %0d presented, expected one of unit %0d", si_presented, unit));
        end
    endtask

    task automatic start_program(input int group, input int segment, input logic [7:0] start,
                                 input bit preset = 1'b0, input logic [15:0] epoch = 16'd0);
        u_desc.send_group(group);
        if (preset) begin
            reg_write(REG_EPOCH_PRESET, epoch);
            reg_expect(REG_EPOCH, epoch);
        end
        dma_gate = segment;
        reg_write(REG_CONTROL, {start, 8'h01});
    endtask

    // Core reset at a phase after a rising edge
    task automatic assert_core_reset(input real phase);
        @(posedge clk_core);
        #(phase);
        rst_core_n = 1'b0;
        segment_requests++;
        si_hold = 5'b00000;
        for (int tile = 0; tile < 4; tile++) begin
            expect_stopped[tile] = 1'b0;
            hold_mask[tile] = 4'b0000;
            hold_restarted[tile] = 4'b0000;
            force_cycle[tile] = 0;
            watch_number[tile] = -1;
            watch_row[tile] = -1;
            return_delay[tile] = 1;
        end
    endtask

    task automatic release_core_reset();
        @(posedge clk_core);
        #(0.3);
        rst_core_n = 1'b1;
    endtask

    task automatic core_reset(input real phase, input int hold, input int next_segment);
        assert_core_reset(phase);
        dma_gate = -1;
        dma_skip_segment = next_segment;
        dma_skip_requests++;
        wait_cycles(hold);
        release_core_reset();
        wait_cycles(300);
    endtask

    // ------------------------------------------------------------------
    // workload
    // ------------------------------------------------------------------

    task automatic run_workload();
        real cmd_rate;
        real read_rate;
        real dma_rate;
        real rate;

        start_program(0, 0, 8'h10);
        wait_done(30000);
        if (dma_index != dma_count) begin
            error($sformatf("DMA stream stopped at beat %0d of %0d", dma_index, dma_count));
        end
        reg_expect(REG_STATUS, 16'h0008);
        reg_expect(REG_LAYER, 16'h0807);
        reg_expect(REG_EPOCH, 16'h0008);
        reg_expect(REG_TOP_FAULT, 16'h0000);

        cmd_rate = 100.0;
        read_rate = 100.0;
        for (int tile = 0; tile < 4; tile++) begin
            rate = 100.0 * real'(tile_issues[tile]) / real'(tile_last_issue[tile] - tile_first_issue[tile] + 1);
            $display("tile %0d: %0d issues in cycles %0d to %0d, %0.2f%%", tile, tile_issues[tile],
                     tile_first_issue[tile], tile_last_issue[tile], rate);
            if (rate < cmd_rate) begin
                cmd_rate = rate;
            end
            rate = 100.0 * real'(tile_reads[tile]) / real'(tile_last_read[tile] - tile_first_read[tile] + 1);
            if (rate < read_rate) begin
                read_rate = rate;
            end
        end
        dma_rate = 100.0 * real'(dma_accepted) / real'(dma_accepted + dma_lost);
        $display("DMA: %0d beats accepted, %0d cycles lost", dma_accepted, dma_lost);
        $display("FIGURE cmd_rate_pct %0.2f", cmd_rate);
        $display("FIGURE read_rate_pct %0.2f", read_rate);
        $display("FIGURE dma_rate_pct %0.2f", dma_rate);
    endtask

    // ------------------------------------------------------------------
    // reset_core
    // ------------------------------------------------------------------

    // Accesses on every port in the first cycle after the reset ends
    task automatic first_accesses(input int group, input bit replay_refused);
        int unsigned release_cycle;
        int unsigned accepted_before;
        logic [15:0] data;
        logic        flag;

        accepted_before = dma_accepted;
        release_cycle = cycle;
        fork
            begin
                u_desc.send_group(group);
                if (u_desc.first_accept - release_cycle != 3) begin
                    error($sformatf("first descriptor word accepted at rising edge %0d after the release, expected the fourth",
                                    u_desc.first_accept - release_cycle + 1));
                end
            end
            // The first beat waits in the input register until the scrub ends
            begin
                int waited;
                waited = 0;
                while (dma_accepted < accepted_before + 2 && waited < 600) begin
                    @(posedge core_sample);
                    waited++;
                end
                if (dma_accepted == accepted_before) begin
                    error("no DMA beat accepted after the reset");
                end else if (dma_accepted == accepted_before + 1) begin
                    error("only one DMA beat accepted after the reset");
                end else if (cycle - release_cycle < 256) begin
                    error($sformatf("second DMA beat accepted %0d cycles after the reset, before the scrub ended",
                                    cycle - release_cycle));
                end
            end
            begin
                if (replay_refused) begin
                    replay(0, 0, 2);
                end
            end
            begin
                u_ring.access(1'b0, REG_ID, 16'd0, MODE_EITHER, data, flag);
                if (!flag && data != ID_VALUE) begin
                    error($sformatf("ID read after the reset returned %04h", data));
                end
            end
        join
    endtask

    task automatic run_reset_core();
        real phases [3] = '{0.30, 0.75, 1.15};
        int unsigned mark;

        start_program(0, 0, 8'h10);
        for (int segment = 1; segment < 4; segment++) begin
            mark = tile_issues[0];
            wait_issues(0, mark + 40 + 10 * segment, 4000);

            // Reset in mid-traffic, with ring traffic during it
            assert_core_reset(phases[segment - 1]);
            dma_gate = -1;
            dma_skip_segment = segment;
            dma_skip_requests++;
            fork
                begin
                    logic [15:0] data;
                    logic        flag;
                    u_ring.pass_frame(6'd5, 8'h31, 16'hA5C3);
                    u_ring.access(1'b0, REG_ID, 16'd0, MODE_ERROR, data, flag);
                end
                wait_cycles(40);
            join

            @(negedge clk_core);
            dma_gate = segment;
            release_core_reset();
            first_accesses(segment, segment == 1);
            reg_write(REG_CONTROL, {8'h10, 8'h01});
        end
        wait_done(8000);
        reg_expect(REG_TILE_FAULT + 8'd2, 16'h0004);
        reg_expect(REG_LAYER, 16'h0403);
    endtask

    // ------------------------------------------------------------------
    // reset_ring
    // ------------------------------------------------------------------

    task automatic run_reset_ring();
        int unsigned earlier [4];
        logic [15:0] data;
        logic        flag;

        start_program(0, 0, 8'h10);
        wait_issues(3, 100, 4000);
        reg_expect(REG_CONTROL, 16'h1000);

        // Ring reset in the middle of an access
        fork
            u_ring.access(1'b0, REG_STATUS, 16'd0, MODE_EITHER, data, flag);
            begin
                u_ring.wait_ring_cycles(2);
                @(negedge clk_ring);
                #(2.0);
                rst_ring_n = 1'b0;
            end
        join
        for (int tile = 0; tile < 4; tile++) begin
            earlier[tile] = tile_issues[tile];
        end
        u_ring.wait_ring_cycles(5);
        for (int tile = 0; tile < 4; tile++) begin
            if (tile_issues[tile] == earlier[tile] && !tile_done[tile]) begin
                error($sformatf("tile %0d stopped during the ring reset", tile));
            end
        end
        @(negedge clk_ring);
        #(1.3);
        rst_ring_n = 1'b1;

        // First access in the first ring cycle the node forwards
        wait (u_ring.release_cycles == 2);
        u_ring.pass_frame(6'd9, 8'h44, 16'h0F0F);
        reg_expect(REG_ID, ID_VALUE);
        reg_expect(REG_CONTROL, 16'h1000);

        wait_done(8000);
        reg_expect(REG_STATUS, 16'h0008);
        reg_expect(REG_LAYER, 16'h0504);
        reg_expect(REG_EPOCH, 16'h0005);
        reg_expect(REG_CONTROL, 16'h1000);
    endtask

    // ------------------------------------------------------------------
    // secded
    // ------------------------------------------------------------------

    task automatic run_secded();
        int earlier;

        // Load words: two corrected, six refused
        u_desc.send_group(0);
        for (int group = 1; group <= 6; group++) begin
            earlier = si_records[UNIT_TOP];
            u_desc.send_group(group);
            wait_record(UNIT_TOP, earlier, 400);
            wait_cycles(20);
        end
        reg_expect(REG_TOP_CORRECTED, 16'd2);

        // Descriptor read with a corrected error in both halves
        inject(TARGET_DISPATCHER, INJECT_SINGLE);
        dma_gate = 0;
        reg_write(REG_CONTROL, {8'h10, 8'h01});
        wait_inject_taken(20);
        reg_expect(REG_TOP_CORRECTED, 16'd4);

        // Uncorrectable command word, then a replay whose checkpoint read is corrected
        earlier = si_records[1];
        si_hold[1] = 1'b1;
        inject(1, INJECT_DOUBLE);
        wait_record(1, earlier, 2000);
        expect_stopped[1] = 1'b1;
        inject(TARGET_CHECKPOINT, INJECT_SINGLE);
        replay_on_record(1, 0);
        wait_inject_taken(20);
        reg_expect(REG_TOP_CORRECTED, 16'd5);

        // Command buffer address fault
        earlier = si_records[2];
        si_hold[2] = 1'b1;
        inject(2, INJECT_ADDRESS);
        wait_record(2, earlier, 2000);
        expect_stopped[2] = 1'b1;
        wait_cycles(20);
        replay_on_record(2, 0);

        // Corrected command word
        inject(0, INJECT_SINGLE);
        wait_inject_taken(20);

        wait_done(8000);
        reg_expect(REG_TILE_CORRECTED + 8'd0, 16'd1);
        reg_expect(REG_TILE_CORRECTED + 8'd1, 16'd0);
        reg_expect(REG_TILE_FAULT + 8'd0, 16'h0000);
        reg_expect(REG_TILE_FAULT + 8'd1, 16'h0008);
        reg_expect(REG_TILE_FAULT + 8'd2, 16'h0008);
        reg_expect(REG_TOP_FAULT, 16'h8002);
        reg_expect(REG_FIRST_FAULT, fault_code(UNIT_TOP, KIND_DESC_LOAD, 0));
        reg_expect(REG_STATUS, 16'h0008);

        // Descriptor read faults, data and address, each after a core reset
        for (int segment = 1; segment <= 2; segment++) begin
            core_reset(0.5, 40, 15);
            u_desc.send_group(6 + segment);
            inject(TARGET_DISPATCHER, segment == 1 ? INJECT_DOUBLE : INJECT_ADDRESS);
            earlier = si_records[UNIT_TOP];
            reg_write(REG_CONTROL, {8'h40, 8'h01});
            wait_record(UNIT_TOP, earlier, 2000);
            reg_expect(REG_STATUS, 16'h0002, 16'h0003);
            reg_expect(REG_TOP_FAULT, 16'h8004);
        end

        // Checkpoint read faults, data and address, on the replay of a stopped tile
        for (int segment = 3; segment <= 4; segment++) begin
            core_reset(0.9, 40, segment);
            u_desc.send_group(6 + segment);
            dma_gate = segment;
            reg_write(REG_CONTROL, {8'h40, 8'h01});
            wait_issues(3, tile_issues[3] + 20, 2000);
            earlier = si_records[3];
            si_hold[3] = 1'b1;
            inject(3, INJECT_DOUBLE);
            wait_record(3, earlier, 2000);
            expect_stopped[3] = 1'b1;
            inject(TARGET_CHECKPOINT, segment == 3 ? INJECT_DOUBLE : INJECT_ADDRESS);
            earlier = si_records[UNIT_TOP];
            replay_on_record(3, 0, 0);
            wait_record(UNIT_TOP, earlier, 2000);
            wait_done(4000, 4'b0111);
            reg_expect(REG_STATUS, 16'h0002, 16'h0002);
            reg_expect(REG_TOP_FAULT, 16'h8008);
        end

        // Uncorrectable first command, recovered by a replay
        core_reset(0.2, 40, 5);
        u_desc.send_group(11);
        dma_gate = 5;
        si_hold[3] = 1'b1;
        inject(3, INJECT_DOUBLE);
        earlier = si_records[3];
        reg_write(REG_CONTROL, {8'h40, 8'h01});
        wait_record(3, earlier, 2000);
        expect_stopped[3] = 1'b1;
        wait_cycles(100);
        replay_on_record(3, 0);
        wait_done(4000);
        reg_expect(REG_TILE_FAULT + 8'd3, 16'h0008);
        reg_expect(REG_STATUS, 16'h0008);
    endtask

    // ------------------------------------------------------------------
    // crc
    // ------------------------------------------------------------------

    task automatic run_crc();
        int          earlier;
        logic [15:0] data;

        // Records of tile 1 wait at the safety island until its replay is accepted
        si_hold[1] = 1'b1;
        start_program(0, 0, 8'h10);
        while (dma_index < u_dma.segment_start(1)) begin
            @(posedge core_sample);
        end
        wait_cycles(20);
        inject(1, INJECT_CRC);
        reg_expect(REG_INJECT_STATUS, 16'h0001);
        dma_gate = 1;

        // Late replay of layer 1 after the fault on its last read
        earlier = si_records[1];
        wait_record(1, earlier, 4000);
        expect_stopped[1] = 1'b1;
        reg_expect(REG_STATUS, 16'h0021, 16'h0021);
        wait_cycles(60);
        replay_on_record(1, 1);
        si_hold[1] = 1'b0;
        wait_record(1, earlier + 1, 4000);

        wait_done(8000);

        // Replay of a completed layer is refused
        earlier = si_records[UNIT_TOP];
        replay(1, 0, 1);
        wait_record(UNIT_TOP, earlier, 200);

        reg_expect(REG_TILE_FAULT + 8'd1, 16'h0002);
        reg_expect(REG_TILE_FAULT + 8'd2, 16'h0004);
        reg_expect(REG_TOP_FAULT, 16'h8010);
        reg_read(REG_FIRST_FAULT, data);
        if (data != fault_code(1, KIND_CRC, 1) && data != fault_code(2, KIND_EPOCH, 2)) begin
            error($sformatf("FIRST_FAULT reads %04h", data));
        end
        reg_expect(REG_LAYER, 16'h0403);

        // Layer 33 of a 36-layer program fails on tile 0's first read and is replayed twice
        core_reset(0.5, 20, 2);
        earlier = si_records[0];
        si_hold[0] = 1'b1;
        start_program(1, 2, 8'h10);
        wait_dma_segment(3, 8000);
        wait_cycles(20);
        inject_crc_beat(0, 3);
        wait_record(0, earlier, 4000);

        // Each replay meets the layer still issuing, and its restart waits for the flushed commands'
        // credits. A return delay one cycle longer moves the second restart by one cycle against the
        // first.
        return_delay[0] = 8;
        replay_on_record(0, 33);
        wait_record(0, earlier + 1, 4000);
        return_delay[0] = 9;
        replay_on_record(0, 33);
        si_hold[0] = 1'b0;
        wait_record(0, earlier + 2, 4000);
        return_delay[0] = 1;

        wait_done(8000);

        // Credit faults of the other tiles carry the number of the last layer
        for (int tile = 1; tile < 4; tile++) begin
            earlier = si_records[tile];
            extra_credits[tile]++;
            wait_record(tile, earlier, 200);
            reg_expect(REG_TILE_FAULT + 8'(tile), 16'h0020);
        end
        reg_expect(REG_STATUS, 16'h0008);
        reg_expect(REG_LAYER, 16'h2423);
        reg_expect(REG_EPOCH, 16'h0024);
        reg_expect(REG_TILE_FAULT + 8'd0, 16'h0002);
        reg_expect(REG_TOP_FAULT, 16'h8000);
        reg_expect(REG_FIRST_FAULT, fault_code(0, KIND_CRC, 33));
    endtask

    // ------------------------------------------------------------------
    // lockstep
    // ------------------------------------------------------------------

    task automatic run_lockstep();
        int targets [9] = '{3, 3, 0, 1, 2, 0, 1, 2, 3};
        int kinds   [9] = '{INJECT_COPY_B, INJECT_COPY_B, INJECT_COPY_A, INJECT_COPY_A, INJECT_COPY_A,
                            INJECT_COPY_B, INJECT_COPY_B, INJECT_COPY_B, INJECT_COPY_A};
        int earlier;

        start_program(0, 0, 8'h10);
        wait_issues(3, 10, 4000);
        for (int step = 0; step < 9; step++) begin
            earlier = si_records[targets[step]];
            si_hold[targets[step]] = 1'b1;
            inject(targets[step], kinds[step]);
            wait_record(targets[step], earlier, 2000);
            expect_stopped[targets[step]] = 1'b1;
            wait_cycles(10);
            replay_on_record(targets[step], 0);
            if (step == 1) begin
                wait_cycles(200);
                if (tile_max[3][3] != 2) begin
                    error($sformatf("tile 3 holds %0d class 3 credits after two replays", tile_max[3][3]));
                end
            end
        end
        wait_done(12000);
        if (tile_max[3][3] != 2) begin
            error($sformatf("tile 3 used %0d class 3 credits after its last replay", tile_max[3][3]));
        end
        reg_expect(REG_STATUS, 16'h0008);
        for (int tile = 0; tile < 4; tile++) begin
            reg_expect(REG_TILE_FAULT + 8'(tile), 16'h0001);
        end

        // Dispatcher copies: each mismatch stops the dispatcher until a core reset
        earlier = si_records[UNIT_TOP];
        inject(TARGET_DISPATCHER, INJECT_COPY_A);
        wait_record(UNIT_TOP, earlier, 2000);
        reg_expect(REG_STATUS, 16'h0002, 16'h0002);
        core_reset(0.6, 20, 15);
        reg_write(REG_EPOCH_PRESET, 16'h0100);
        reg_expect(REG_EPOCH, 16'h0100);
        earlier = si_records[UNIT_TOP];
        inject(TARGET_DISPATCHER, INJECT_COPY_B);
        wait_record(UNIT_TOP, earlier, 2000);
        reg_expect(REG_STATUS, 16'h0002, 16'h0002);
        reg_expect(REG_TOP_FAULT, 16'h8001);

        // No beat has been accepted since the reset, but a stopped dispatcher takes no preset
        reg_write(REG_EPOCH_PRESET, 16'h0200);
        reg_expect(REG_EPOCH, 16'h0100);
        reg_expect(REG_TOP_FAULT, 16'h8001);
    endtask

    // ------------------------------------------------------------------
    // credits
    // ------------------------------------------------------------------

    task automatic run_credits();
        int earlier;

        return_delay[1] = 12;
        watch_latency[1] = 1'b1;
        hold_mask[2] = 4'b0001;
        start_program(0, 0, 8'h10);

        fork
            // Layer boundary: the last class 0 command waits while the next layer's class 1 command may not pass
            begin
                wait_issues(2, 8, 4000);
                wait_cycles(60);
                if (tile_issues[2] != 8) begin
                    error($sformatf("tile 2 issued %0d commands with no class 0 credit left", tile_issues[2]));
                end
                hold_mask[2] = 4'b0000;
            end

            // Starvation of every class
            begin
                wait_issues(0, 30, 4000);
                hold_mask[0] = 4'b1111;
                wait_cycles(100);
                hold_mask[0] = 4'b0000;
            end

            // Credit returned to a full class
            begin
                wait_issues(3, 20, 4000);
                earlier = si_records[3];
                extra_class[3] = 2'd2;
                extra_credits[3]++;
                wait_record(3, earlier, 200);
            end
        join

        wait_done(8000);
        reg_expect(REG_TILE_FAULT + 8'd3, 16'h0020);
        reg_expect(REG_STATUS, 16'h0008);

        // Records queued behind a held one leave in arrival order
        queue_behind(0, 1);
        queue_behind(1, 0);
        for (int tile = 0; tile < 4; tile++) begin
            reg_expect(REG_TILE_FAULT + 8'(tile), tile == 2 ? 16'h0000 : 16'h0020);
        end
        reg_expect(REG_STATUS, 16'h0008);
    endtask

    // Credit faults of two tiles arrive one after the other while tile 3's record is held
    task automatic queue_behind(input int first, input int second);
        int earlier;
        si_hold = 5'b01011;
        earlier = si_records[3];
        extra_credits[3]++;
        wait_record(3, earlier, 200);
        extra_credits[first]++;
        wait_cycles(20);
        extra_credits[second]++;
        wait_cycles(20);

        si_release(3);
        expect_next_record(first, 200);
        si_release(first);
        expect_next_record(second, 200);
        si_release(second);
        wait_cycles(20);
        si_hold = 5'b00000;
    endtask

    // ------------------------------------------------------------------
    // wrap
    // ------------------------------------------------------------------

    task automatic run_wrap();
        logic [15:0] data;
        logic        scrub_seen;
        logic        all;

        start_program(0, 0, 8'h10, 1'b1, 16'hFFFC);
        scrub_seen = 1'b0;

        // Rewrite the running program with the same words while the dispatcher and sequencers read it
        u_desc.send_group(0);
        u_desc.send_group(0);
        wait_issues(0, 64, 4000);
        do begin
            reg_read(REG_STATUS, data);
            scrub_seen |= data[2];
            all = tile_done[0] && tile_done[1] && tile_done[2] && tile_done[3];
        end while (!all && !scrub_seen);
        if (!scrub_seen) begin
            error("STATUS never showed the scrub after the epoch wrap");
        end
        wait_done(8000);
        reg_expect(REG_EPOCH, 16'h0003);
        reg_expect(REG_LAYER, 16'h0605);
        reg_expect(REG_STATUS, 16'h0008);
    endtask

    // ------------------------------------------------------------------
    // arm
    // ------------------------------------------------------------------

    task automatic run_arm();
        int          earlier;
        int          tile;
        logic [15:0] data;

        // Layer 1 is armed once tile 0 closes its first fill in segment 1, and every tile takes an
        // upset in its armed slot
        start_program(0, 0, 8'h10);
        wait_issues(1, 20, 4000);
        si_hold = 5'b01111;
        for (int target = 0; target < 4; target++) begin
            inject(target, INJECT_ARM);
        end
        reg_expect(REG_INJECT_STATUS, 16'h0000);
        earlier = records_total();
        dma_gate = 1;

        // A stopped tile reads no command, so a corrected word sent to each tile waits for its replay,
        // even after layer 2 is armed. Tile 0 waits for its fill and reads nothing either.
        for (int target = 1; target < 4; target++) begin
            do begin
                reg_read(REG_TILE_FAULT + 8'(target), data);
            end while (!data[KIND_ARM] && cycle < 4000);
            if (!data[KIND_ARM]) begin
                error($sformatf("tile %0d raised no arm fault", target));
            end
        end
        for (int target = 0; target < 4; target++) begin
            inject(target, INJECT_SINGLE);
        end
        dma_gate = 2;
        do begin
            reg_read(REG_LAYER, data);
        end while (data[7:0] != 8'd2 && cycle < 4000);
        if (data[7:0] != 8'd2) begin
            error("layer 2 was never armed");
        end
        wait_cycles(40);
        for (int target = 0; target < 4; target++) begin
            reg_expect(REG_TILE_CORRECTED + 8'(target), 16'h0000);
        end

        // The replay on each record brings the fields of layer 1 again
        for (int record = 0; record < 4; record++) begin
            wait_records(earlier + record + 1, 2000);
            tile = si_presented;
            if (tile < 0 || tile > 3) begin
                error($sformatf("record of unit %0d presented, expected a tile's arm fault", tile));
                break;
            end
            expect_stopped[tile] = 1'b1;
            reg_expect(REG_TILE_FAULT + 8'(tile), 16'h0010);
            reg_expect(REG_STATUS, 16'h0010 << tile, 16'h0010 << tile);
            wait_cycles(40);
            replay_on_record(tile, 1);
        end

        wait_done(4000);
        for (int other = 0; other < 4; other++) begin
            reg_expect(REG_TILE_FAULT + 8'(other), 16'h0010);
        end
        for (int other = 0; other < 4; other++) begin
            reg_expect(REG_TILE_CORRECTED + 8'(other), 16'h0001);
        end
        reg_expect(REG_STATUS, 16'h0008);
        reg_expect(REG_LAYER, 16'h0302);
    endtask

    // ------------------------------------------------------------------
    // ring
    // ------------------------------------------------------------------

    task automatic run_ring();
        logic [7:0]  unlisted [5] = '{8'h09, 8'h1C, 8'h22, 8'h30, 8'hFF};
        logic [15:0] data;
        logic        flag;
        int          earlier;

        // Register map after reset
        reg_expect(REG_ID, ID_VALUE);
        reg_write(REG_ID, 16'h1234);
        reg_expect(REG_ID, ID_VALUE);
        reg_expect(REG_STATUS, 16'h0000);
        reg_expect(REG_LAYER, 16'h0000);
        reg_expect(REG_EPOCH, 16'h0000);
        reg_expect(REG_FIRST_FAULT, 16'h0000);
        reg_expect(REG_TOP_FAULT, 16'h0000);
        for (int tile = 0; tile < 4; tile++) begin
            reg_expect(REG_TILE_FAULT + 8'(tile), 16'h0000);
            reg_expect(REG_TILE_CORRECTED + 8'(tile), 16'h0000);
        end
        reg_expect(REG_TOP_CORRECTED, 16'h0000);
        reg_expect(REG_INJECT_STATUS, 16'h0000);
        for (int index = 0; index < 5; index++) begin
            reg_write(unlisted[index], 16'hFFFF);
            reg_expect(unlisted[index], 16'h0000);
        end
        reg_write(REG_CONTROL, 16'h3500);
        reg_expect(REG_CONTROL, 16'h3500);
        reg_write(REG_EPOCH_PRESET, 16'h1234);
        reg_expect(REG_EPOCH, 16'h1234);

        // Forwarded frames around requests, and a request while one is served
        u_ring.pass_frame(6'd1, 8'h22, 16'hBEEF);
        u_ring.pass_frame(6'd63, 8'h05, 16'h1357);
        u_ring.access_pair(REG_ID, data, flag);
        if (data != ID_VALUE) begin
            error($sformatf("ID read beside a second request returned %04h", data));
        end
        u_ring.pass_frame(6'd2, 8'h00, 16'h8001);

        // A short program with a corrected command word on every tile
        for (int tile = 0; tile < 4; tile++) begin
            inject(tile, INJECT_SINGLE);
        end
        reg_expect(REG_INJECT_STATUS, 16'h0000);
        start_program(0, 0, 8'h10);
        wait_done(4000);
        reg_expect(REG_INJECT_STATUS, 16'h0000);
        for (int tile = 0; tile < 4; tile++) begin
            reg_expect(REG_TILE_CORRECTED + 8'(tile), 16'h0001);
        end
        reg_expect(REG_STATUS, 16'h0008);
        reg_expect(REG_LAYER, 16'h0201);
        reg_expect(REG_EPOCH, 16'h1236);
        reg_expect(REG_CONTROL, 16'h1000);

        // EPOCH_PRESET is ignored once a beat has been accepted
        reg_write(REG_EPOCH_PRESET, 16'h0100);
        reg_expect(REG_EPOCH, 16'h1236);
        reg_expect(REG_STATUS, 16'h0008);

        // Sticky status, write-one-to-clear and FAULT_CLEAR
        earlier = si_records[UNIT_TOP];
        u_desc.send_group(1);
        wait_record(UNIT_TOP, earlier, 400);
        reg_expect(REG_TOP_FAULT, 16'h8002);
        reg_expect(REG_FIRST_FAULT, 16'h8100, 16'hFF00);
        reg_write(REG_TOP_FAULT, 16'h0002);
        reg_expect(REG_TOP_FAULT, 16'h8000);
        reg_write(REG_FAULT_CLEAR, 16'h0001);
        reg_expect(REG_FIRST_FAULT, 16'h0000);
        reg_expect(REG_TOP_FAULT, 16'h0000);
    endtask

    // ------------------------------------------------------------------
    // order
    // ------------------------------------------------------------------

    task automatic run_order();
        int waited;

        start_program(0, 0, 8'h10);

        // Rewrites while the program runs
        watch_number[0] = 3;
        waited = 0;
        while (tile_watch_first[0] == 0 && waited < 400) begin
            u_desc.send_group(2);
            waited++;
        end
        if (tile_watch_first[0] == 0) begin
            error("tile 0 never started layer 3");
        end
        repeat (10) u_desc.send_group(1);
        while (!(tile_done[0] && tile_done[1] && tile_done[2] && tile_done[3]) && waited < 800) begin
            u_desc.send_group(2);
            waited++;
        end

        wait_done(12000);
        if (dma_index != dma_count) begin
            error($sformatf("DMA stream stopped at beat %0d of %0d", dma_index, dma_count));
        end
        if (tile_replaced[0] == 0) begin
            error("the rewritten command word never issued");
        end
        $display("tile 0: %0d issues with the rewritten command word", tile_replaced[0]);
        reg_expect(REG_STATUS, 16'h0008);
        reg_expect(REG_LAYER, 16'h0605);
        reg_expect(REG_TOP_FAULT, 16'h0000);
        reg_expect(REG_TOP_CORRECTED, 16'h0000);
        for (int tile = 0; tile < 4; tile++) begin
            reg_expect(REG_TILE_FAULT + 8'(tile), 16'h0000);
            reg_expect(REG_TILE_CORRECTED + 8'(tile), 16'h0000);
        end
    endtask

    // ------------------------------------------------------------------
    // replay
    // ------------------------------------------------------------------

    localparam int SWEEP_ATTEMPTS = 12;
    localparam int SWEEP_OFFSET [SWEEP_ATTEMPTS] = '{-3, -2, -1, 0, 1, 2, 3, 4, 5, 6, 7, 8};

    int inject_offset = 0;

    // Two failing reads in layer 1
    task automatic two_faults(input int tile, input int group, input int segment, input logic [7:0] fill_ordinal,
                              input bit first_at_once);
        int earlier;

        earlier = si_records[tile];
        si_hold[tile] = 1'b1;
        if (first_at_once) begin
            si_release(tile);
        end
        watch_number[tile] = 2;
        dma_watch_tile = 2'(tile);
        dma_watch_ordinal = fill_ordinal;
        start_program(group, segment, 8'h10);
        wait_dma_segment(segment + 1, 4000);
        wait_cycles(20);
        inject_crc_beat(tile, segment + 1);
        inject_crc_beat(tile, segment + 2);
        dma_gate = segment + 3;

        wait_record(tile, earlier, 4000);
        if (!first_at_once) begin
            wait_cycles(80);
            si_release(tile);
        end
        wait_record(tile, earlier + 1, 400);
        wait_cycles(100);
        expect_held(tile, 16'h0302);
        si_hold[tile] = 1'b0;

        wait_done(6000);
        if (tile_watch_first[tile] < si_ack_cycle[tile]) begin
            error($sformatf("tile %0d started layer 2 in cycle %0d, before the second acknowledge in cycle %0d",
                            tile, tile_watch_first[tile], si_ack_cycle[tile]));
        end
        reg_expect(REG_STATUS, 16'h0008);
        reg_expect(REG_LAYER, 16'h0403);
        reg_expect(REG_TILE_FAULT + 8'(tile), 16'h0002);
    endtask

    // Copy B mismatch timed to the waiting command
    task automatic aimed_mismatch(input int tile);
        int          id;
        int unsigned sent;
        logic [15:0] data;
        logic        flag;
        u_ring.send_aligned(REG_INJECT, {10'd0, 3'(tile), 3'(INJECT_COPY_B)}, id, sent);
        if (sent + inject_offset < cycle + 12) begin
            error("the timed mismatch is too close to plan its credit return");
        end
        force_class[tile] = 2'd3;
        force_cycle[tile] = sent + inject_offset - 4;
        u_ring.wait_response(id, data, flag);
    endtask

    task automatic last_command_mismatch(input int group, input int segment, input logic [7:0] fill_ordinal,
                                         input bit replayed);
        int unsigned mark;
        int          earlier;

        mark = tile_issues[1];
        earlier = si_records[1];
        hold_mask[1] = 4'b1000;
        si_hold[1] = replayed;
        dma_watch_tile = 2'd1;
        dma_watch_ordinal = fill_ordinal;
        start_program(group, segment, 8'h10);
        wait_issues(1, mark + 3, 4000);
        wait_cycles(30);
        aimed_mismatch(1);
        wait_record(1, earlier, 400);
        expect_stopped[1] = 1'b1;
        if (tile_issues[1] != mark + 3) begin
            error("the mismatch did not meet the last command of layer 1");
        end

        if (!replayed) begin
            // Acknowledge without a replay
            wait_cycles(200);
            expect_held(1, 16'h0302);
            reg_expect(REG_STATUS, 16'h0001, 16'h000B);
            earlier = si_records[UNIT_TOP];
            replay(1, 1, 1);
            wait_record(UNIT_TOP, earlier, 200);
        end else begin
            replay_on_record(1, 1);
            hold_mask[1] = 4'b0000;
            wait_done(4000);
            reg_expect(REG_STATUS, 16'h0008);
            reg_expect(REG_LAYER, 16'h0403);
            reg_expect(REG_TILE_FAULT + 8'd1, 16'h0001);
        end
    endtask

    task automatic run_replay();
        int          earlier;
        int          ended;
        int unsigned mark;
        int unsigned miss;

        // Second fault under a held record
        two_faults(2, 0, 0, 8'd3, 1'b0);

        // Replay after the acknowledge
        core_reset(0.4, 20, 10);
        earlier = si_records[0];
        ended = si_handshakes[0];
        start_program(1, 10, 8'h10);
        wait_dma_segment(11, 4000);
        wait_cycles(20);
        inject(0, INJECT_CRC);
        dma_gate = 11;
        wait_record(0, earlier, 4000);
        wait_handshake(0, ended, 200);
        earlier = si_records[UNIT_TOP];
        replay(0, 1, 1);
        wait_record(UNIT_TOP, earlier, 200);
        wait_done(6000);
        reg_expect(REG_STATUS, 16'h0008);
        reg_expect(REG_TILE_FAULT + 8'd0, 16'h0002);
        reg_expect(REG_TOP_FAULT, 16'h8010);

        // Replay on the record, twice
        core_reset(0.8, 20, 20);
        earlier = si_records[3];
        si_hold[3] = 1'b1;
        start_program(2, 20, 8'h10);
        wait_dma_segment(21, 4000);
        wait_cycles(20);
        inject(3, INJECT_CRC);
        dma_gate = 21;
        wait_record(3, earlier, 4000);
        replay(3, 1, 0);
        replay(3, 1, 1, 0);

        // Hold outlasts the replay
        watch_number[3] = 2;
        wait_cycles(200);
        if (tile_watch_first[3] != 0) begin
            error($sformatf("tile 3 started layer 2 in cycle %0d after its replay, before the acknowledge",
                            tile_watch_first[3]));
        end
        si_hold[3] = 1'b0;
        wait_record(3, earlier + 1, 4000);
        wait_done(6000);
        reg_expect(REG_STATUS, 16'h0008);
        reg_expect(REG_TILE_FAULT + 8'd3, 16'h0002);
        reg_expect(REG_TOP_FAULT, 16'h8010);

        // Adjacent failing reads
        core_reset(1.1, 20, 30);
        two_faults(1, 3, 30, 8'd27, 1'b1);

        // Nested replay
        core_reset(0.2, 20, 40);
        earlier = si_records[2];
        si_hold[2] = 1'b1;
        watch_number[2] = 2;
        start_program(4, 40, 8'h10);
        wait_dma_segment(41, 4000);
        wait_cycles(20);
        inject(2, INJECT_CRC);
        dma_gate = 41;
        wait_record(2, earlier, 4000);
        if (tile_watch_first[2] == 0) begin
            error("tile 2 had not started layer 2 when the last read of layer 1 failed");
        end
        inject(2, INJECT_COPY_B);
        wait_cycles(20);
        replay(2, 1, 0);
        si_release(2);
        wait_record(2, earlier + 1, 400);
        replay_on_record(2, 2, 0);
        si_hold[2] = 1'b0;
        return_delay[2] = 30;
        wait_record(2, earlier + 2, 4000);
        wait_done(8000);
        expect_credits_whole(2);
        reg_expect(REG_STATUS, 16'h0008);
        reg_expect(REG_TOP_FAULT, 16'h8000);
        reg_expect(REG_TILE_FAULT + 8'd2, 16'h0003);

        // An INJECT write sent in a fixed ring phase acts in a fixed core cycle after it is sent.
        // Measure that delay once, on a tile that issues in every cycle.
        core_reset(0.6, 20, 50);
        begin
            int          id;
            int unsigned sent;
            logic [15:0] data;
            logic        flag;
            earlier = si_records[1];
            start_program(5, 50, 8'h10);
            wait_issues(1, tile_issues[1] + 40, 4000);
            u_ring.send_aligned(REG_INJECT, {10'd0, 3'd1, 3'(INJECT_COPY_B)}, id, sent);
            u_ring.wait_response(id, data, flag);
            wait_record(1, earlier, 400);
            expect_stopped[1] = 1'b1;
            miss = tile_last_issue[1] + 1;
            if (miss - tile_run_start[1] < 20) begin
                error($sformatf("tile 1 was not issuing in every cycle before cycle %0d", miss));
            end
            inject_offset = int'(miss - sent);
            $display("copy B mismatch written from cycle %0d stops the command of cycle %0d", sent, miss);
        end

        // Mismatch on a layer's last command
        core_reset(0.6, 20, 60);
        last_command_mismatch(6, 60, 8'd51, 1'b0);
        core_reset(0.6, 20, 70);
        last_command_mismatch(7, 70, 8'd59, 1'b1);

        // Credit restore after replays
        core_reset(0.3, 20, 80);
        mark = tile_issues[3];
        earlier = si_records[3];
        hold_mask[3] = 4'b1001;
        si_hold[3] = 1'b1;
        start_program(8, 80, 8'h10);
        wait_issues(3, mark + 2, 4000);
        wait_cycles(30);
        if (tile_issues[3] != mark + 2) begin
            error($sformatf("tile 3 issued %0d class 3 commands on 2 credits", tile_issues[3] - mark));
        end
        inject(3, INJECT_COPY_B);
        wait_record(3, earlier, 400);
        expect_stopped[3] = 1'b1;
        replay(3, 0, 0);
        hold_restarted[3] = 4'b1000;
        hold_mask[3] = 4'b0001;
        wait_issues(3, mark + 4, 2000);
        wait_cycles(40);
        if (tile_issues[3] != mark + 4 || tile_max[3][3] != 2) begin
            error($sformatf("tile 3 issued %0d class 3 commands on its restored credits, expected 2",
                            tile_issues[3] - mark - 2));
        end
        reg_expect(REG_TILE_FAULT + 8'd3, 16'h0001);
        hold_restarted[3] = 4'b0000;
        si_release(3);

        wait_issues(3, mark + 18, 2000);
        wait_cycles(30);
        if (tile_issues[3] != mark + 18) begin
            error($sformatf("tile 3 issued %0d class 0 commands on 8 credits", tile_issues[3] - mark - 10));
        end
        inject(3, INJECT_COPY_B);
        wait_record(3, earlier + 1, 400);
        expect_stopped[3] = 1'b1;
        replay(3, 1, 0);
        wait_cycles(40);
        hold_mask[3] = 4'b0000;
        si_release(3);
        wait_done(4000);
        reg_expect(REG_TILE_FAULT + 8'd3, 16'h0001);
        reg_expect(REG_STATUS, 16'h0008);
        reg_expect(REG_LAYER, 16'h0302);

        // Sweep the end of the first handshake across the second failing read. A release sent while
        // that fault is still on its way to the spine must not clear the hold.
        core_reset(0.9, 20, 90);
        earlier = si_records[0];
        si_hold[0] = 1'b1;
        start_program(9, 90, 8'h10);
        fork
            for (int attempt = 1; attempt <= SWEEP_ATTEMPTS; attempt++) begin
                wait_dma_segment(88 + 3 * attempt, 8000);
                inject_crc_beat(0, 88 + 3 * attempt);
                inject_crc_beat(0, 89 + 3 * attempt);
                dma_gate = 90 + 3 * attempt;
            end
            for (int attempt = 1; attempt <= SWEEP_ATTEMPTS; attempt++) begin
                int unsigned first_read;
                watch_number[0] = 2 * attempt;
                watch_row[0] = 4;
                wait_record(0, earlier, 8000);
                first_read = tile_row_issue[0];
                watch_row[0] = 36;
                while (cycle < first_read + 32 + SWEEP_OFFSET[attempt - 1]) begin
                    @(posedge core_sample);
                end
                si_release(0);
                wait_record(0, earlier + 1, 400);
                earlier += 2;
                $display("sweep %0d: reads in cycles %0d and %0d, first record released in cycle %0d",
                         attempt, first_read, tile_row_issue[0], si_ack_cycle[0] - 1);
                wait_cycles(60);
                if (tile_watch_first[0] != 0) begin
                    error($sformatf("tile 0 started layer %0d in cycle %0d while its second record was held",
                                    2 * attempt, tile_watch_first[0]));
                end
                si_release(0);
            end
        join
        wait_done(6000);
        reg_expect(REG_STATUS, 16'h0008);
        reg_expect(REG_TILE_FAULT + 8'd0, 16'h0002);
    endtask

    // ------------------------------------------------------------------
    // Programs built in the bench
    // ------------------------------------------------------------------

    logic [55:0] buffer_word [4][128];
    int          built_ordinal = 0;

    task automatic load_command(input int group, input int tile, input int entry, input int klass, input int row,
                                input int stride = 0);
        buffer_word[tile][entry] = command_word(tile, entry, klass, row, stride, group + 1);
        u_desc.add_word(group, tile, 8'(entry), secded_encode({1'b0, buffer_word[tile][entry]}));
    endtask

    task automatic add_stream(input int tile, input logic [7:0] ordinal, input int number, input int loops,
                              input int count, input logic [55:0] commands [128], input logic [3:0] flags [256]);
        case (tile)
            0: g_tile[0].u_tile.add_layer(ordinal, 8'(number), loops, count, commands, flags);
            1: g_tile[1].u_tile.add_layer(ordinal, 8'(number), loops, count, commands, flags);
            2: g_tile[2].u_tile.add_layer(ordinal, 8'(number), loops, count, commands, flags);
            default: g_tile[3].u_tile.add_layer(ordinal, 8'(number), loops, count, commands, flags);
        endcase
    endtask

    // The next core reset starts new streams
    task automatic break_streams();
        g_tile[0].u_tile.add_break();
        g_tile[1].u_tile.add_break();
        g_tile[2].u_tile.add_break();
        g_tile[3].u_tile.add_break();
    endtask

    function automatic int unsigned layer_issues(input int tile, input int number);
        case (tile)
            0: return g_tile[0].u_tile.layer_issues[number];
            1: return g_tile[1].u_tile.layer_issues[number];
            2: return g_tile[2].u_tile.layer_issues[number];
            default: return g_tile[3].u_tile.layer_issues[number];
        endcase
    endfunction

    // Descriptor, fills and expected streams of one layer. Fields are {base, count, loops} by tile, and
    // the fills close in the given tile order. A tile marked late takes its fill from the next segment,
    // so it must come last. The fill of omit_tile leaves out omit_row, whose reads fail the epoch check.
    task automatic build_layer(input int group, input int segment, input logic [7:0] address, input bit last,
                               input int number, input int fields [4][3], input int order [4],
                               input logic [3:0] late = 4'b0000, input int omit_tile = -1, input int omit_row = -1);
        logic [55:0] commands [128];
        logic [3:0]  flags [256];
        logic        read [256];
        logic [54:0] low;
        logic [54:0] high;
        logic [7:0]  ordinal;
        logic [7:0]  row;
        int          tile;
        int          first_row;

        ordinal = 8'(built_ordinal);
        built_ordinal++;
        low = {last, address + 8'd1, tile_fields(fields[1][0], fields[1][1], fields[1][2]),
               tile_fields(fields[0][0], fields[0][1], fields[0][2])};
        high = {9'd0, tile_fields(fields[3][0], fields[3][1], fields[3][2]),
                tile_fields(fields[2][0], fields[2][1], fields[2][2])};
        u_desc.add_word(group, 4, address, secded_encode({2'b00, low}));
        u_desc.add_word(group, 5, address, secded_encode({2'b00, high}));

        for (int position = 0; position < 4; position++) begin
            tile = order[position];
            first_row = -1;
            for (int index = 0; index < 256; index++) begin
                read[index] = 1'b0;
                flags[index] = 4'd0;
            end
            for (int offset = 0; offset < fields[tile][1]; offset++) begin
                commands[offset] = buffer_word[tile][(fields[tile][0] + offset) % 128];
                for (int iteration = 0; iteration < fields[tile][2]; iteration++) begin
                    row = commands[offset][9:2] + 8'(iteration) * commands[offset][17:10];
                    read[row] = 1'b1;
                    if (first_row < 0) begin
                        first_row = int'(row);
                    end
                end
            end

            // Rows in order, then the closing beat, which carries a row the layer reads and data that is
            // never written
            for (int index = 0; index < 256; index++) begin
                if (read[index] && tile == omit_tile && index == omit_row) begin
                    flags[index] = 4'd2;
                end else if (read[index]) begin
                    u_dma.add_beat(segment + int'(late[tile]), tile, 1'b0, ordinal, 8'(index), 4'd0);
                end
            end
            u_dma.add_beat(segment + int'(late[tile]), tile, 1'b1, ordinal, 8'(first_row < 0 ? 0 : first_row), 4'd15);
            if (fields[tile][1] > 0 && fields[tile][2] > 0) begin
                add_stream(tile, ordinal, number, fields[tile][2], fields[tile][1], commands, flags);
            end
        end
    endtask

    // Same fields on every tile
    task automatic build_even_layer(input int group, input int segment, input logic [7:0] address, input bit last,
                                    input int number, input int base, input int count, input int loops,
                                    input int order [4], input logic [3:0] late = 4'b0000);
        int fields [4][3];
        for (int tile = 0; tile < 4; tile++) begin
            fields[tile] = '{base, count, loops};
        end
        build_layer(group, segment, address, last, number, fields, order, late);
    endtask

    task automatic wait_layer_start(input int tile, input int limit);
        int waited;
        waited = 0;
        while (tile_watch_first[tile] == 0 && waited < limit) begin
            @(posedge core_sample);
            waited++;
        end
        if (tile_watch_first[tile] == 0) begin
            error($sformatf("tile %0d never started layer %0d", tile, watch_number[tile]));
        end
    endtask

    // ------------------------------------------------------------------
    // late_swap
    // ------------------------------------------------------------------

    // No command of the layer after the failing one while the record is held
    task automatic expect_next_held(input int tile, input int number);
        int unsigned earlier;
        earlier = layer_issues(tile, number + 1);
        wait_cycles(40);
        if (layer_issues(tile, number + 1) != earlier) begin
            error($sformatf("tile %0d issued %0d commands of layer %0d while the record of layer %0d was held",
                            tile, layer_issues(tile, number + 1) - earlier, number + 1, number));
        end
    endtask

    // Odd layers read rows 0 to 99 and their fills leave out row 99-k in layer 2k+1, so one read fails
    // 0 to 9 commands before the layer's last one. Even layers read rows 100 to 111. Tile 1 closes its
    // fill first and every credit returns a cycle after its command, so every swap is gapless and each
    // failing read is checked before, in or after the swap cycle.
    task automatic run_late_swap();
        int fields [4][3];
        int order [4] = '{1, 0, 2, 3};
        int earlier;

        for (int entry = 0; entry < 112; entry++) begin
            load_command(0, 1, entry, 0, entry);
        end
        for (int number = 0; number <= 20; number++) begin
            for (int tile = 0; tile < 4; tile++) begin
                fields[tile] = '{0, 0, 0};
            end
            fields[1] = number % 2 == 1 ? '{0, 100, 1} : '{100, 12, 1};
            build_layer(0, 0, 8'h10 + 8'(number), number == 20, number, fields, order, 4'b0000,
                        number % 2 == 1 ? 1 : -1, 99 - number / 2);
            if (number % 2 == 1) begin
                u_si.expect_record(fault_code(1, KIND_EPOCH, number));
            end
            if (number == 9) begin
                u_si.expect_record(fault_code(1, KIND_EPOCH, number, 1'b1));
            end
        end

        si_hold[1] = 1'b1;
        earlier = si_records[1];
        start_program(0, 0, 8'h10);
        for (int number = 1; number < 20; number += 2) begin
            wait_record(1, earlier, 4000);
            earlier++;
            expect_next_held(1, number);

            // Layer 9 fails in its swap cycle. Its replay runs it again, fails again with the persistent
            // mark, and layer 10 then runs from its start.
            if (number == 9) begin
                replay_on_record(1, number);
                wait_record(1, earlier, 4000);
                earlier++;
                expect_next_held(1, number);
            end
            si_release(1);
        end
        si_hold[1] = 1'b0;

        wait_done(8000);
        reg_expect(REG_STATUS, 16'h0008);
        reg_expect(REG_LAYER, 16'h1514);
        reg_expect(REG_TILE_FAULT + 8'd1, 16'h0004);
        reg_expect(REG_TOP_FAULT, 16'h8000);
    endtask

    // ------------------------------------------------------------------
    // replay_done
    // ------------------------------------------------------------------

    task automatic run_replay_done();
        int          order [4] = '{0, 1, 2, 3};
        int          bases [4] = '{0, 60, 10, 37};
        int          counts [4] = '{60, 70, 80, 90};
        int          earlier;
        int unsigned mark;

        for (int tile = 0; tile < 4; tile++) begin
            for (int entry = 0; entry < 128; entry++) begin
                load_command(0, tile, entry, entry % 2, entry);
            end
        end
        u_si.expect_record(fault_code(1, KIND_LOCKSTEP, 2));
        u_si.expect_record(fault_code(1, KIND_CREDIT, 4));

        // Three layers to the end
        for (int number = 0; number < 3; number++) begin
            build_even_layer(0, 0, 8'h10 + 8'(number), number == 2, number, 16 * number, 16, 2, order);
        end
        start_program(0, 0, 8'h10);
        wait_done(4000);
        reg_expect(REG_STATUS, 16'h0008);

        // Lockstep fault of the idle tile, and a replay of its completed layer, which runs nothing
        earlier = si_records[1];
        si_hold[1] = 1'b1;
        inject(1, INJECT_COPY_A);
        wait_record(1, earlier, 400);
        expect_stopped[1] = 1'b1;
        mark = tile_issues[1];
        replay_on_record(1, 2, 1'b0);
        si_hold[1] = 1'b0;
        wait_cycles(200);
        if (tile_issues[1] != mark) begin
            error($sformatf("tile 1 issued %0d commands after the replay of its completed layer 2",
                            tile_issues[1] - mark));
        end

        // Four longer layers, with a credit returned to an empty class in layer 4
        for (int index = 0; index < 4; index++) begin
            build_even_layer(1, 1, 8'h20 + 8'(index), index == 3, 3 + index, bases[index], counts[index], 2, order);
        end
        watch_number[1] = 4;
        start_program(1, 1, 8'h20);
        wait_layer_start(1, 4000);
        wait_cycles(20);
        earlier = si_records[1];
        extra_class[1] = 2'd2;
        extra_credits[1]++;
        wait_record(1, earlier, 400);
        wait_done(8000);
        reg_expect(REG_STATUS, 16'h0008);
        reg_expect(REG_LAYER, 16'h0706);
        reg_expect(REG_TILE_FAULT + 8'd1, 16'h0021);

        // A third program starts
        for (int index = 0; index < 2; index++) begin
            build_even_layer(2, 2, 8'h30 + 8'(index), index == 1, 7 + index, 64 + 16 * index, 16, 2, order);
        end
        start_program(2, 2, 8'h30);
        wait_done(4000);
        reg_expect(REG_STATUS, 16'h0008);
        reg_expect(REG_LAYER, 16'h0908);
        reg_expect(REG_TOP_FAULT, 16'h8000);
    endtask

    // ------------------------------------------------------------------
    // replay_first
    // ------------------------------------------------------------------

    task automatic run_replay_first();
        int order [4] = '{0, 1, 3, 2};
        int earlier;

        for (int tile = 0; tile < 4; tile++) begin
            for (int entry = 0; entry < 32; entry++) begin
                load_command(0, tile, entry, (entry / 2) % 4, entry);
            end
        end

        // Lockstep fault before CONTROL.go
        build_even_layer(0, 0, 8'h10, 1'b0, 0, 0, 16, 2, order);
        build_even_layer(0, 0, 8'h11, 1'b1, 1, 16, 16, 2, order);
        u_si.expect_record(fault_code(2, KIND_LOCKSTEP, 0));
        u_desc.send_group(0);
        earlier = si_records[2];
        si_hold[2] = 1'b1;
        inject(2, INJECT_COPY_A);
        wait_record(2, earlier, 400);
        expect_stopped[2] = 1'b1;
        wait_cycles(20);
        replay_on_record(2, 0, 1'b0);
        si_hold[2] = 1'b0;
        dma_gate = 0;
        reg_write(REG_CONTROL, 16'h1001);
        wait_done(4000);
        reg_expect(REG_STATUS, 16'h0008);
        reg_expect(REG_TOP_FAULT, 16'h8000);
        reg_expect(REG_TILE_FAULT + 8'd2, 16'h0001);

        // Uncorrectable prefetch of layer 0. Tile 2's fill for layer 0 waits in segment 11, so that the
        // tile cannot swap before the fault.
        break_streams();
        build_even_layer(1, 10, 8'h20, 1'b0, 0, 0, 16, 2, order, 4'b0100);
        build_even_layer(1, 11, 8'h21, 1'b1, 1, 16, 16, 2, order);
        u_si.expect_record(fault_code(2, KIND_COMMAND, 0));
        core_reset(0.5, 20, 10);
        u_desc.send_group(1);
        earlier = si_records[2];
        si_hold[2] = 1'b1;
        inject(2, INJECT_DOUBLE);
        dma_gate = 10;
        reg_write(REG_CONTROL, 16'h2001);
        wait_record(2, earlier, 2000);
        expect_stopped[2] = 1'b1;
        wait_cycles(20);
        replay_on_record(2, 0, 1'b0);
        si_hold[2] = 1'b0;
        dma_gate = 11;
        wait_done(4000);
        reg_expect(REG_STATUS, 16'h0008);
        reg_expect(REG_TOP_FAULT, 16'h8000);
        reg_expect(REG_FIRST_FAULT, fault_code(2, KIND_COMMAND, 0));
        reg_expect(REG_TILE_FAULT + 8'd2, 16'h0008);
    endtask

    // ------------------------------------------------------------------
    // reset_access
    // ------------------------------------------------------------------

    localparam int RESET_LENGTHS [6] = '{4, 5, 6, 8, 11, 16};

    int reset_accesses [2] = '{0, 0};
    int reset_flagged  [2] = '{0, 0};

    task automatic quiet_core_reset();
        @(negedge clk_core);
        rst_core_n = 1'b0;
        wait_cycles(8);
        release_core_reset();
        u_ring.wait_ring_cycles(12);
    endtask

    // Write of EPOCH_PRESET (target 0) or of CONTROL.go (target 1) whose crossing meets a short core reset.
    // The reset starts a given time after the node samples the first word of the frame.
    task automatic write_across_reset(input int target, input real offset, input int length);
        logic [7:0]  addr;
        logic [15:0] value;
        logic [15:0] data;
        logic        flag;
        logic        wrong;
        string       answer;
        string       name;
        int          id;
        int unsigned released;

        addr = target == 0 ? REG_EPOCH_PRESET : REG_CONTROL;
        value = target == 0 ? 16'h2B6D : 16'h1001;
        id = u_ring.enqueue_request(2'd1, addr, value, MODE_EITHER);
        do begin
            @(posedge clk_ring);
        end while (!(ring_in_frame && ring_in_data == {2'd1, 6'd0, addr}));
        #(offset);
        rst_core_n = 1'b0;
        repeat (length) @(posedge clk_core);
        #(0.3);
        rst_core_n = 1'b1;
        released = u_ring.ring_cycle;
        u_ring.wait_response(id, data, flag);
        reset_accesses[target]++;
        if (flag) begin
            reset_flagged[target]++;
        end

        // Requests that reach the node more than eight ring cycles after the release are served
        while (u_ring.ring_cycle < released + 9) begin
            @(posedge ring_sample);
        end
        if (target == 0) begin
            name = "EPOCH";
            reg_read(REG_EPOCH, data);
            wrong = flag ? data != 16'd0 : data != 16'd0 && data != value;
        end else begin
            name = "STATUS";
            reg_read(REG_STATUS, data);
            wrong = flag ? (data & 16'h000B) != 16'd0 : (data & 16'h000A) != 16'd0;
        end
        answer = flag ? "answered with the error flag" : "served";
        if (wrong) begin
            error($sformatf("write of %04h at %02h %s (reset %0.2f ns after the frame, %0d cycles): %s reads %04h after the reset",
                            value, addr, answer, offset, length, name, data));
        end
        quiet_core_reset();
    endtask

    // A dispatcher started after a reset waits for fills that never come, so it stays busy until the next
    // reset
    task automatic run_reset_access();
        int order [4] = '{0, 1, 2, 3};

        build_even_layer(0, 0, 8'h10, 1'b1, 0, 0, 0, 0, order);
        u_desc.send_group(0);
        for (int target = 0; target < 2; target++) begin
            foreach (RESET_LENGTHS[length]) begin
                for (int step = 0; step < 20; step++) begin
                    write_across_reset(target, 3.0 * real'(step) + real'($urandom_range(2999)) / 1000.0,
                                       RESET_LENGTHS[length]);
                end
            end
            $display("write at %02h across a core reset: %0d accesses, %0d answered with the error flag",
                     target == 0 ? REG_EPOCH_PRESET : REG_CONTROL, reset_accesses[target], reset_flagged[target]);
        end
        reg_expect(REG_TOP_FAULT, 16'h0000);
    endtask

    // ------------------------------------------------------------------
    // inject_pair
    // ------------------------------------------------------------------

    // Kind 6 replaces the pending kind 4, so the first read of tile 0 is a wrong-entry read
    task automatic run_inject_pair();
        int order [4] = '{0, 1, 2, 3};
        int earlier;

        for (int tile = 0; tile < 4; tile++) begin
            for (int entry = 0; entry < 32; entry++) begin
                load_command(0, tile, entry, entry % 4, entry);
            end
        end
        build_even_layer(0, 0, 8'h10, 1'b0, 0, 0, 16, 2, order);
        build_even_layer(0, 0, 8'h11, 1'b1, 1, 16, 16, 2, order);
        u_si.expect_record(fault_code(0, KIND_COMMAND, 0));
        u_desc.send_group(0);

        earlier = si_records[0];
        si_hold[0] = 1'b1;
        inject(0, INJECT_SINGLE);
        inject(0, INJECT_ADDRESS);
        dma_gate = 0;
        reg_write(REG_CONTROL, 16'h1001);
        wait_record(0, earlier, 2000);
        expect_stopped[0] = 1'b1;
        wait_cycles(20);
        reg_expect(REG_TILE_CORRECTED + 8'd0, 16'h0000);
        reg_expect(REG_TILE_FAULT + 8'd0, 16'h0008);
        replay_on_record(0, 0);
        si_hold[0] = 1'b0;
        wait_done(4000);
        reg_expect(REG_STATUS, 16'h0008);
        reg_expect(REG_TILE_CORRECTED + 8'd0, 16'h0000);
        reg_expect(REG_TILE_FAULT + 8'd0, 16'h0008);
        reg_expect(REG_TOP_FAULT, 16'h8000);
    endtask

    // ------------------------------------------------------------------
    // Parts of a run
    // ------------------------------------------------------------------

    string watchdog_part  = "";
    int    watchdog_limit = 0;
    int    watchdog_count = 0;

    function automatic int cycle_limit(input string name);
        case (name)
            "workload":     return 40000;
            "secded":       return 30000;
            "lockstep":     return 30000;
            "replay":       return 60000;
            "late_swap":    return 20000;
            "replay_done":  return 12000;
            "replay_first": return 8000;
            "reset_access": return 120000;
            "inject_pair":  return 4000;
            default:        return 20000;
        endcase
    endfunction

    // The cycle limit of a part counts from its start. A later part of a run also covers the reset of the
    // block and its register checks, about 1400 cycles, so it gets 2000 more.
    task automatic start_part(input string name, input int number, input int parts);
        if (parts > 1) begin
            $display("cycle %0d: part %0d of %0d, %s", cycle, number, parts, name);
        end
        watchdog_part = name;
        watchdog_limit = cycle_limit(name) + (number > 1 ? 2000 : 0);
        watchdog_count = 0;
    endtask

    task automatic run_part(input string name);
        case (name)
            "workload":     run_workload();
            "reset_core":   run_reset_core();
            "reset_ring":   run_reset_ring();
            "secded":       run_secded();
            "crc":          run_crc();
            "lockstep":     run_lockstep();
            "credits":      run_credits();
            "wrap":         run_wrap();
            "arm":          run_arm();
            "ring":         run_ring();
            "order":        run_order();
            "replay":       run_replay();
            "late_swap":    run_late_swap();
            "replay_done":  run_replay_done();
            "replay_first": run_replay_first();
            "reset_access": run_reset_access();
            "inject_pair":  run_inject_pair();
            default:        error($sformatf("unknown test %s", name));
        endcase
    endtask

    // A part with an error ends the run here
    task automatic finish_part();
        wait_cycles(50);
        if (si_unmatched != 0) begin
            error($sformatf("%0d expected fault records never arrived", si_unmatched));
        end
        for (int tile = 0; tile < 4; tile++) begin
            if (!tile_done[tile]) begin
                error($sformatf("tile %0d has not completed its expected stream", tile));
            end
        end
        if (error_count() != 0) begin
            $display("BENCH FAIL: %0d errors", error_count());
            $finish;
        end
    endtask

    // Stimulus, expected streams and controls that a part leaves behind. The request counters that the
    // models follow (segment, restart, DMA skip) keep counting, because a model acts on each change. The
    // error counts are not cleared, because a part hands over only with every one of them at zero.
    task automatic clear_bench();
        u_desc.clear_words();
        u_dma.clear_beats();
        u_si.clear_records();
        g_tile[0].u_tile.clear_stream();
        g_tile[1].u_tile.clear_stream();
        g_tile[2].u_tile.clear_stream();
        g_tile[3].u_tile.clear_stream();

        dma_gate = -1;
        dma_watch_tile = 2'd0;
        dma_watch_ordinal = 8'd0;
        si_hold = 5'b00000;
        for (int unit = 0; unit < 5; unit++) begin
            si_passes[unit] = 0;
        end
        for (int tile = 0; tile < 4; tile++) begin
            hold_mask[tile] = 4'b0000;
            return_delay[tile] = 1;
            expect_stopped[tile] = 1'b0;
            watch_latency[tile] = 1'b0;
            extra_credits[tile] = 0;
            extra_class[tile] = 2'd0;
            hold_restarted[tile] = 4'b0000;
            force_cycle[tile] = 0;
            force_class[tile] = 2'd0;
            watch_number[tile] = -1;
            watch_row[tile] = -1;
            for (int entry = 0; entry < 128; entry++) begin
                buffer_word[tile][entry] = 56'd0;
            end
        end
        inject_offset = 0;
        built_ordinal = 0;
        for (int target = 0; target < 2; target++) begin
            reset_accesses[target] = 0;
            reset_flagged[target] = 0;
        end
    endtask

    task automatic expect_reset_state();
        reg_expect(REG_STATUS, 16'h0000);
        reg_expect(REG_LAYER, 16'h0000);
        reg_expect(REG_EPOCH, 16'h0000);
        reg_expect(REG_FIRST_FAULT, 16'h0000);
        reg_expect(REG_TOP_FAULT, 16'h0000);
        for (int tile = 0; tile < 4; tile++) begin
            reg_expect(REG_TILE_FAULT + 8'(tile), 16'h0000);
            reg_expect(REG_TILE_CORRECTED + 8'(tile), 16'h0000);
        end
        reg_expect(REG_TOP_CORRECTED, 16'h0000);
        reg_expect(REG_INJECT_STATUS, 16'h0000);
    endtask

    // Both resets for six ring cycles, about 48 core cycles, while the bench is cleared
    task automatic reset_block();
        assert_core_reset(0.5);
        @(negedge clk_ring);
        rst_ring_n = 1'b0;
        u_ring.wait_ring_cycles(6);
        clear_bench();
        wait_cycles(4);
        release_core_reset();
        @(negedge clk_ring);
        rst_ring_n = 1'b1;
        u_ring.wait_ring_cycles(3);
        wait_cycles(300);
        expect_reset_state();
    endtask

    // ------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------

    // The replay run goes on with the directed runs, each after a reset of the whole block
    localparam int REPLAY_PARTS = 6;

    initial begin
        string test_name;
        string parts [REPLAY_PARTS];
        int    count;

        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (test_name == "replay") begin
            parts = '{"replay", "late_swap", "replay_done", "replay_first", "reset_access", "inject_pair"};
            count = REPLAY_PARTS;
        end else begin
            parts[0] = test_name;
            count = 1;
        end

        start_part(parts[0], 1, count);
        fork
            begin
                while (watchdog_count < watchdog_limit) begin
                    @(posedge core_sample);
                    watchdog_count++;
                end
                if (watchdog_part == test_name) begin
                    $display("ERROR cycle %0d: watchdog expired in test %s", cycle, test_name);
                end else begin
                    $display("ERROR cycle %0d: watchdog expired in test %s, part %s", cycle, test_name, watchdog_part);
                end
                $display("BENCH FAIL");
                $finish;
            end
        join_none

        // Both domains in reset for four ring cycles
        rst_core_n = 1'b0;
        rst_ring_n = 1'b0;
        #(40.0);
        release_core_reset();
        @(negedge clk_ring);
        rst_ring_n = 1'b1;
        u_ring.wait_ring_cycles(3);
        wait_cycles(300);

        run_part(parts[0]);
        for (int part = 1; part < count; part++) begin
            finish_part();
            start_part(parts[part], part + 1, count);
            reset_block();
            run_part(parts[part]);
        end

        finish_part();
        $display("test %s: %0d cycles", test_name, cycle);
        $display("BENCH PASS");
        $finish;
    end

endmodule
