// ----------------------------------------------------------------------
// safety_island.sv   fault and replay handshakes, fault scoreboard
// ----------------------------------------------------------------------

module safety_island
    import kanun_tb_pkg::*;
(
    input  logic         clk,
    input  logic         sample,
    input  int unsigned  cycle,
    input  logic         rst_n,

    input  logic         fault_valid,
    input  logic [15:0]  fault_code,
    output logic         fault_ack,
    output logic         replay_req,
    output logic [1:0]   replay_tile,
    output logic [7:0]   replay_layer,
    input  logic         replay_ack,
    input  logic [1:0]   replay_status,

    input  logic [4:0]   hold_mask,
    input  int           passes [5],

    output int           errors,
    output int           records [5],
    output logic [15:0]  last_code [5],
    output int           handshakes [5],
    output int unsigned  ack_cycle [5],
    output int           presented,
    output int           unmatched
);

    localparam int ACK_DELAY   = 2;
    localparam int ACK_TIMEOUT = 64;

    typedef enum logic [1:0] {IDLE, PRESENTED, ACKED} record_state_t;

    logic [31:0]   expected [CASE_LINES];
    logic          matched  [CASE_LINES];
    int            expected_count = 0;

    record_state_t state = IDLE;
    logic [15:0]   held_code = 16'd0;
    int            state_cycles = 0;
    logic          ack_next = 1'b0;
    int            reset_cycles = 0;

    int            passes_used [5] = '{default: 0};

    logic          replay_active = 1'b0;
    logic          status_seen = 1'b0;
    logic [1:0]    status_held = 2'd0;

    initial begin
        string test_name;
        errors = 0;
        unmatched = 0;
        fault_ack = 1'b0;
        replay_req = 1'b0;
        replay_tile = 2'd0;
        replay_layer = 8'd0;
        presented = -1;
        for (int unit = 0; unit < 5; unit++) begin
            records[unit] = 0;
            last_code[unit] = 16'd0;
            handshakes[unit] = 0;
            ack_cycle[unit] = 0;
        end
        for (int line = 0; line < CASE_LINES; line++) begin
            expected[line] = 32'd0;
            matched[line] = 1'b0;
        end
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!built_in_bench(test_name)) begin
            $readmemh($sformatf("tests/cases/%s_faults.hex", test_name), expected);
        end
        while (expected_count < CASE_LINES && expected[expected_count][31:16] != 16'd0) begin
            expected_count++;
        end
        unmatched = expected_count;
    end

    task automatic error(input string text);
        $display("ERROR cycle %0d: %s", cycle, text);
        errors++;
    endtask

    task automatic expect_record(input logic [15:0] code, input logic [15:0] mask = 16'hFFFF);
        expected[expected_count] = {mask, code};
        matched[expected_count] = 1'b0;
        expected_count++;
        unmatched++;
    endtask

    // Empty list and counts for the next part of a run
    task automatic clear_records();
        for (int line = 0; line < CASE_LINES; line++) begin
            expected[line] = 32'd0;
            matched[line] = 1'b0;
        end
        expected_count = 0;
        unmatched = 0;
        for (int unit = 0; unit < 5; unit++) begin
            records[unit] = 0;
            last_code[unit] = 16'd0;
            handshakes[unit] = 0;
            ack_cycle[unit] = 0;
        end
    endtask

    // Records of each unit arrive in the order of the expected list
    task automatic score(input logic [15:0] code);
        int unit;
        logic found;
        unit = int'(code[15:13]);
        found = 1'b0;
        for (int position = 0; position < expected_count; position++) begin
            if (!matched[position] && expected[position][15:13] == code[15:13]) begin
                if ((code & expected[position][31:16]) != (expected[position][15:0] & expected[position][31:16])) begin
                    error($sformatf("fault record %04h, expected %04h", code, expected[position][15:0]));
                end
                matched[position] = 1'b1;
                unmatched--;
                found = 1'b1;
                break;
            end
        end
        if (!found) begin
            error($sformatf("unexpected fault record %04h", code));
        end
        if (unit < 5) begin
            records[unit]++;
            last_code[unit] = code;
        end else begin
            error($sformatf("fault record %04h with unit %0d", code, unit));
        end
        $display("cycle %0d: fault record %04h", cycle, code);
    endtask

    // Held records wait for a pass
    function automatic logic may_ack(input int unit);
        if (unit > 4) begin
            return 1'b1;
        end
        return !hold_mask[unit] || passes[unit] > passes_used[unit];
    endfunction

    // ------------------------------------------------------------------
    // Fault record handshake
    // ------------------------------------------------------------------

    always @(posedge sample) begin
        if (!rst_n) begin
            reset_cycles++;
            state = IDLE;
            presented = -1;
            for (int unit = 0; unit < 5; unit++) begin
                passes_used[unit] = passes[unit];
            end
            ack_next = 1'b0;
            if (reset_cycles > 3 && (fault_valid || replay_ack)) begin
                error("si_fault_valid or si_replay_ack high more than 3 cycles into a core reset");
            end
        end else begin
            reset_cycles = 0;
            state_cycles++;
            case (state)
                IDLE: begin
                    if (fault_valid && !fault_ack) begin
                        held_code = fault_code;
                        score(fault_code);
                        presented = int'(fault_code[15:13]);
                        state = PRESENTED;
                        state_cycles = 0;
                    end else if (fault_valid) begin
                        error("si_fault_valid raised before si_fault_ack fell");
                    end
                end
                PRESENTED: begin
                    if (!fault_valid) begin
                        error("si_fault_valid fell before si_fault_ack");
                        state = IDLE;
                    end else if (fault_code != held_code) begin
                        error($sformatf("si_fault_code changed from %04h to %04h while valid", held_code, fault_code));
                    end else if (state_cycles >= ACK_DELAY && may_ack(presented)) begin
                        if (presented < 5) begin
                            if (hold_mask[presented]) begin
                                passes_used[presented]++;
                            end
                            ack_cycle[presented] = cycle + 1;
                        end
                        ack_next = 1'b1;
                        state = ACKED;
                        state_cycles = 0;
                    end
                end
                ACKED: begin
                    if (!fault_valid) begin
                        ack_next = 1'b0;
                        if (presented < 5) begin
                            handshakes[presented]++;
                        end
                        presented = -1;
                        state = IDLE;
                    end else if (fault_code != held_code) begin
                        error($sformatf("si_fault_code changed from %04h to %04h while valid", held_code, fault_code));
                    end else if (state_cycles > ACK_TIMEOUT) begin
                        error("si_fault_valid still high long after si_fault_ack");
                        state_cycles = 0;
                    end
                end
                default: begin
                    state = IDLE;
                end
            endcase

            if (replay_ack && !replay_active) begin
                error("si_replay_ack high with no replay request");
            end
            if (replay_ack && status_seen && replay_status != status_held) begin
                error("si_replay_status changed while si_replay_ack was high");
            end
            status_seen = replay_ack;
            status_held = replay_status;
        end
    end

    always @(negedge clk) begin
        fault_ack <= ack_next;
    end

    // ------------------------------------------------------------------
    // Replay request, four-phase
    // ------------------------------------------------------------------

    task automatic replay(input int tile, input int layer, output logic [1:0] status);
        int waited;
        @(negedge clk);
        replay_req <= 1'b1;
        replay_tile <= 2'(tile);
        replay_layer <= 8'(layer);
        replay_active = 1'b1;
        waited = 0;
        do begin
            @(posedge sample);
            waited++;
        end while (!(replay_ack && rst_n) && waited < 4000);
        status = replay_status;
        if (waited >= 4000) begin
            error($sformatf("no si_replay_ack for the replay of tile %0d layer %0d", tile, layer));
        end
        $display("cycle %0d: replay of tile %0d layer %0d answered with status %0d", cycle, tile, layer, status);
        @(negedge clk);
        replay_req <= 1'b0;
        waited = 0;
        do begin
            @(posedge sample);
            waited++;
        end while (replay_ack && waited < 4000);
        if (waited >= 4000) begin
            error("si_replay_ack did not fall");
        end
        replay_active = 1'b0;
    endtask

endmodule
