// ----------------------------------------------------------------------
// tile_model.sv   MAC tile model and command scoreboard
// ----------------------------------------------------------------------

module tile_model
    import kanun_tb_pkg::*;
#(
    parameter int TILE = 0
) (
    input  logic         clk,
    input  logic         sample,
    input  int unsigned  cycle,
    input  logic         rst_n,

    input  logic         cmd_valid,
    input  logic [55:0]  cmd_data,
    input  logic         rd_valid,
    input  logic [127:0] rd_data,
    output logic [3:0]   credit_return,

    input  logic [3:0]   hold_mask,
    input  int           return_delay,
    input  logic         expect_stopped,
    input  logic         watch_latency,
    input  int           extra_credits,
    input  logic [1:0]   extra_class,
    input  int           restart_requests,
    input  logic [7:0]   restart_number,
    input  int           segment_requests,
    input  logic [3:0]   hold_restarted,
    input  int unsigned  force_cycle,
    input  logic [1:0]   force_class,
    input  int           watch_number,
    input  int           watch_row,

    output logic         done,
    output int           errors,
    output int unsigned  issues,
    output int unsigned  reads,
    output int unsigned  first_issue,
    output int unsigned  last_issue,
    output int unsigned  first_read,
    output int unsigned  last_read,
    output int           next_layer,
    output int unsigned  watch_first,
    output int unsigned  row_issue,
    output int unsigned  run_start,
    output int unsigned  replaced,
    output int           max_outstanding [4]
);

    localparam int INITIAL_CREDITS [4] = '{8, 8, 4, 2};

    // ------------------------------------------------------------------
    // Expected stream
    // ------------------------------------------------------------------

    logic [55:0] expected_command [STREAM_DEPTH];
    logic [7:0]  expected_ordinal [STREAM_DEPTH];
    logic [7:0]  expected_number  [STREAM_DEPTH];
    logic [3:0]  expected_flags   [STREAM_DEPTH];
    logic [3:0]  expected_variant [STREAM_DEPTH];
    logic        marker           [STREAM_DEPTH];
    logic        consumed         [STREAM_DEPTH];
    int          total = 0;

    // Entry rewritten while read
    logic [37:0] old_operation = 38'd0;
    logic [37:0] new_operation = 38'd0;

    int segment_begin = 0;
    int segment_end   = 0;
    int lowest        = 0;
    int pointer [4]   = '{0, 0, 0, 0};

    logic       restart_pending = 1'b0;
    int         restart_position = 0;
    int         restart_seen = 0;
    int         segment_seen = 0;

    // ------------------------------------------------------------------
    // Credits, reads and figures
    // ------------------------------------------------------------------

    int          outstanding [4] = '{0, 0, 0, 0};
    int unsigned due [4][16];
    int unsigned due_issue [4][16];
    int unsigned restart_cycle = 0;
    int          watch_seen = -1;
    int          due_head [4] = '{0, 0, 0, 0};
    int          due_count [4] = '{0, 0, 0, 0};
    logic [3:0]  return_next  = 4'b0000;
    logic [3:0]  return_extra = 4'b0000;
    int          extra_served = 0;
    logic [3:0]  waiting = 4'b0000;
    int unsigned waiting_since [4] = '{0, 0, 0, 0};

    logic        read_expected [8] = '{default: 1'b0};
    int          read_index    [8] = '{default: 0};
    int          reads_pending = 0;

    int          reset_cycles = 0;
    logic        trace = 1'b0;

    // Issues by layer number
    int unsigned layer_issues [256] = '{default: 0};

    initial begin
        if ($test$plusargs("trace")) begin
            trace = 1'b1;
        end
        errors = 0;
        watch_first = 0;
        row_issue = 0;
        run_start = 0;
        replaced = 0;
        credit_return = 4'b0000;
        clear_figures();
        for (int index = 0; index < STREAM_DEPTH; index++) begin
            consumed[index] = 1'b0;
            marker[index] = 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Load and expand the stream
    // ------------------------------------------------------------------

    initial begin : load
        logic [79:0] lines [CASE_LINES];
        logic [3:0]  row_flags [256];
        logic [3:0]  row_variant [256];
        logic [55:0] commands [128];
        string       test_name;
        string       file_name;
        int          loops;
        int          count;
        int          held;
        logic [7:0]  ordinal;
        logic [7:0]  number;
        logic [7:0]  read_row;

        for (int index = 0; index < CASE_LINES; index++) begin
            lines[index] = {80{1'b1}};
        end
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        file_name = $sformatf("tests/cases/%s_tile%0d.hex", test_name, TILE);
        if (!built_in_bench(test_name)) begin
            $readmemh(file_name, lines);
        end

        loops = 0;
        count = 0;
        held = 0;
        ordinal = 8'd0;
        number = 8'd0;
        for (int line = 0; line < CASE_LINES; line++) begin
            case (lines[line][79:76])
                4'h1: begin
                    ordinal = lines[line][71:64];
                    number = lines[line][63:56];
                    loops = int'(lines[line][23:8]);
                    count = int'(lines[line][7:0]);
                    held = 0;
                    for (int row = 0; row < 256; row++) begin
                        row_flags[row] = 4'd0;
                        row_variant[row] = 4'd0;
                    end
                end
                4'h2: begin
                    row_flags[lines[line][7:0]] = lines[line][75:72];
                    row_variant[lines[line][7:0]] = lines[line][71:68];
                end
                4'h0: begin
                    commands[held] = lines[line][55:0];
                    held++;
                    if (held == count) begin
                        for (int iteration = 0; iteration < loops; iteration++) begin
                            for (int offset = 0; offset < count; offset++) begin
                                read_row = commands[offset][9:2] + 8'(iteration) * commands[offset][17:10];
                                expected_command[total] = {commands[offset][55:10], read_row, commands[offset][1:0]};
                                expected_ordinal[total] = ordinal;
                                expected_number[total] = number;
                                expected_flags[total] = row_flags[read_row];
                                expected_variant[total] = row_variant[read_row];
                                total++;
                            end
                        end
                    end
                end
                4'h4: begin
                    old_operation = lines[line][75:38];
                    new_operation = lines[line][37:0];
                end
                4'h8: begin
                    marker[total] = 1'b1;
                    total++;
                end
                default: begin
                    break;
                end
            endcase
        end
        segment_end = find_segment_end(0);
    end

    // Layer of a stream that the bench builds, with flags by row read
    task automatic add_layer(input logic [7:0] ordinal, input logic [7:0] number, input int loops, input int count,
                             input logic [55:0] commands [128], input logic [3:0] flags [256]);
        logic [7:0] read_row;
        for (int iteration = 0; iteration < loops; iteration++) begin
            for (int offset = 0; offset < count; offset++) begin
                read_row = commands[offset][9:2] + 8'(iteration) * commands[offset][17:10];
                expected_command[total] = {commands[offset][55:10], read_row, commands[offset][1:0]};
                expected_ordinal[total] = ordinal;
                expected_number[total] = number;
                expected_flags[total] = flags[read_row];
                expected_variant[total] = 4'd0;
                total++;
            end
        end
        segment_end = find_segment_end(segment_begin);
    endtask

    // Streams of programs separated by a core reset
    task automatic add_break();
        marker[total] = 1'b1;
        total++;
    endtask

    // Empty stream for the next part of a run, called during a core reset
    task automatic clear_stream();
        for (int index = 0; index < STREAM_DEPTH; index++) begin
            marker[index] = 1'b0;
            consumed[index] = 1'b0;
        end
        for (int number = 0; number < 256; number++) begin
            layer_issues[number] = 0;
        end
        total = 0;
        old_operation = 38'd0;
        new_operation = 38'd0;
        segment_begin = 0;
        segment_end = 0;
        lowest = 0;
        for (int klass = 0; klass < 4; klass++) begin
            pointer[klass] = 0;
        end
        restart_pending = 1'b0;
        restart_position = 0;
        restart_cycle = 0;
        extra_served = 0;
        watch_first = 0;
        row_issue = 0;
        run_start = 0;
        replaced = 0;
        reset_tile();
        clear_figures();
    endtask

    function automatic int find_segment_end(input int from);
        int index;
        index = from;
        while (index < total && !marker[index]) begin
            index++;
        end
        return index;
    endfunction

    // Next entry of a class at or after a position, optionally skipping consumed ones
    function automatic int next_of_class(input int klass, input int from, input bit skip_consumed);
        for (int index = from; index < segment_end; index++) begin
            if (expected_command[index][1:0] == 2'(klass) && !(skip_consumed && consumed[index])) begin
                return index;
            end
        end
        return -1;
    endfunction

    function automatic int total_outstanding();
        return outstanding[0] + outstanding[1] + outstanding[2] + outstanding[3];
    endfunction

    task automatic error(input string text);
        $display("ERROR cycle %0d tile %0d: %s", cycle, TILE, text);
        errors++;
    endtask

    // ------------------------------------------------------------------
    // Replays and segments
    // ------------------------------------------------------------------

    // Commands after this may be the replayed layer from its start
    task automatic expect_restart(input logic [7:0] number);
        restart_position = -1;
        for (int index = segment_begin; index < segment_end; index++) begin
            if (expected_number[index] == number) begin
                restart_position = index;
                break;
            end
        end
        if (restart_position < 0) begin
            error($sformatf("no layer %0d in the expected stream to replay", number));
        end else begin
            restart_pending = 1'b1;
        end
    endtask

    // A core reset abandons the rest of the running segment
    task automatic next_segment();
        if (segment_end < total) begin
            segment_begin = segment_end + 1;
        end else begin
            segment_begin = total;
        end
        segment_end = find_segment_end(segment_begin);
        lowest = segment_begin;
        for (int klass = 0; klass < 4; klass++) begin
            pointer[klass] = segment_begin;
        end
        restart_pending = 1'b0;
        restart_cycle = 0;
    endtask

    task automatic clear_figures();
        issues = 0;
        reads = 0;
        first_issue = 0;
        last_issue = 0;
        first_read = 0;
        last_read = 0;
        for (int klass = 0; klass < 4; klass++) begin
            max_outstanding[klass] = 0;
        end
    endtask

    assign next_layer = (lowest < segment_end) ? int'(expected_number[lowest]) : -1;

    assign done = (lowest >= segment_end) && (total_outstanding() == 0) && (reads_pending == 0) && !restart_pending;

    // ------------------------------------------------------------------
    // Reset of the tile with the core domain
    // ------------------------------------------------------------------

    task automatic reset_tile();
        for (int klass = 0; klass < 4; klass++) begin
            outstanding[klass] = 0;
            due_head[klass] = 0;
            due_count[klass] = 0;
        end
        for (int slot = 0; slot < 8; slot++) begin
            read_expected[slot] = 1'b0;
        end
        reads_pending = 0;
        return_next = 4'b0000;
        return_extra = 4'b0000;
        waiting = 4'b0000;
    endtask

    // ------------------------------------------------------------------
    // Sampling just before each rising edge
    // ------------------------------------------------------------------

    always @(posedge sample) begin
        if (segment_requests != segment_seen) begin
            segment_seen = segment_requests;
            next_segment();
        end
        if (restart_requests != restart_seen) begin
            restart_seen = restart_requests;
            expect_restart(restart_number);
        end
        if (watch_number != watch_seen) begin
            watch_seen = watch_number;
            watch_first = 0;
        end

        if (!rst_n) begin
            reset_cycles++;
            if (reset_cycles == 1) begin
                reset_tile();
            end
            if (reset_cycles > 3 && (cmd_valid || rd_valid)) begin
                error("tile valid high more than 3 cycles into a core reset");
            end
            return_next = 4'b0000;
        end else begin
            reset_cycles = 0;
            account_returns();
            check_read();
            if (cmd_valid) begin
                check_command();
            end
            plan_returns();
        end
    end

    always @(negedge clk) begin
        credit_return <= return_next;
    end

    // ------------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------------

    task automatic account_returns();
        for (int klass = 0; klass < 4; klass++) begin
            if (credit_return[klass] && !return_extra[klass]) begin
                outstanding[klass]--;
                due_head[klass] = (due_head[klass] + 1) % 16;
                due_count[klass]--;
            end
        end
    endtask

    function automatic logic held(input int klass);
        if (hold_mask[klass]) begin
            return 1'b1;
        end
        return hold_restarted[klass] && restart_cycle != 0 && due_issue[klass][due_head[klass]] >= restart_cycle;
    endfunction

    task automatic plan_returns();
        return_next = 4'b0000;
        return_extra = 4'b0000;
        for (int klass = 0; klass < 4; klass++) begin
            if (due_count[klass] > 0 && due[klass][due_head[klass]] <= cycle && !held(klass)) begin
                return_next[klass] = 1'b1;
                if (watch_latency && outstanding[klass] == INITIAL_CREDITS[klass]) begin
                    if (pointer[klass] < segment_end && pointer[klass] >= 0 &&
                        expected_ordinal[pointer[klass]] == expected_ordinal[lowest]) begin
                        waiting[klass] = 1'b1;
                        waiting_since[klass] = cycle + 1;
                    end
                end
            end
        end
        // Return in an exact cycle, even when held
        if (force_cycle == cycle + 1) begin
            if (due_count[force_class] == 0) begin
                error($sformatf("no class %0d credit outstanding to return in cycle %0d", force_class, force_cycle));
            end else begin
                return_next[force_class] = 1'b1;
            end
        end
        if (extra_credits > extra_served && !return_next[extra_class]) begin
            return_next[extra_class] = 1'b1;
            return_extra[extra_class] = 1'b1;
            extra_served++;
        end
    endtask

    // ------------------------------------------------------------------
    // Read data, exactly 4 cycles after the command
    // ------------------------------------------------------------------

    task automatic check_read();
        int slot;
        int index;
        logic [127:0] expected;
        slot = int'(cycle % 8);
        if (read_expected[slot]) begin
            index = read_index[slot];
            read_expected[slot] = 1'b0;
            reads_pending--;
            if (!rd_valid) begin
                error($sformatf("no read data 4 cycles after the command %014h", expected_command[index]));
            end else if (!expected_flags[index][1]) begin
                expected = row_data(TILE, expected_ordinal[index], expected_command[index][9:2], expected_variant[index]);
                if (rd_data !== expected) begin
                    error($sformatf("read of row %0d, layer %0d: data %032h, expected %032h",
                                    expected_command[index][9:2], expected_number[index], rd_data, expected));
                end
            end
        end else if (rd_valid) begin
            error("read valid with no command 4 cycles earlier");
        end
        if (rd_valid) begin
            reads++;
            if (first_read == 0) begin
                first_read = cycle;
            end
            last_read = cycle;
        end
    endtask

    // ------------------------------------------------------------------
    // Commands, in program order within each class
    // ------------------------------------------------------------------

    task automatic check_command();
        int          klass;
        int          index;
        int          candidate;
        logic [55:0] command;
        klass = int'(cmd_data[1:0]);
        index = -1;

        // A command buffer entry rewritten with another operation may issue with either word
        command = cmd_data;
        if (old_operation != new_operation && cmd_data[55:18] == new_operation) begin
            command[55:18] = old_operation;
            replaced++;
        end

        if (expect_stopped) begin
            error($sformatf("command %014h issued while the tile must be stopped", cmd_data));
        end

        if (restart_pending) begin
            candidate = next_of_class(klass, restart_position, 1'b0);
            if (candidate >= 0 && expected_command[candidate] == command) begin
                if (total_outstanding() != 0) begin
                    error($sformatf("replay restarted with %0d credits outstanding", total_outstanding()));
                end
                for (int entry = restart_position; entry < segment_end; entry++) begin
                    consumed[entry] = 1'b0;
                end
                lowest = restart_position;
                for (int other = 0; other < 4; other++) begin
                    pointer[other] = restart_position;
                    max_outstanding[other] = 0;
                end
                restart_pending = 1'b0;
                restart_cycle = cycle;
                index = candidate;
            end
        end

        if (index < 0) begin
            candidate = next_of_class(klass, pointer[klass], 1'b1);
            if (candidate >= 0 && expected_command[candidate] == command) begin
                index = candidate;
            end
        end

        if (index < 0) begin
            candidate = next_of_class(klass, pointer[klass], 1'b1);
            if (candidate < 0) begin
                error($sformatf("command %014h of class %0d beyond the expected stream", cmd_data, klass));
            end else begin
                error($sformatf("command %014h, expected %014h (class %0d, layer %0d)",
                                cmd_data, expected_command[candidate], klass, expected_number[candidate]));
            end
            return;
        end

        if (expected_ordinal[index] != expected_ordinal[lowest]) begin
            error($sformatf("command of layer %0d issued before layer %0d ended",
                            expected_number[index], expected_number[lowest]));
        end
        if (trace) begin
            $display("cycle %0d tile %0d: layer %0d command %0d of class %0d", cycle, TILE,
                     expected_number[index], index - segment_begin, klass);
        end
        consumed[index] = 1'b1;
        pointer[klass] = index + 1;
        while (lowest < segment_end && consumed[lowest]) begin
            lowest++;
        end

        if (outstanding[klass] >= INITIAL_CREDITS[klass]) begin
            error($sformatf("class %0d command issued without a credit", klass));
        end
        outstanding[klass]++;
        if (outstanding[klass] > max_outstanding[klass]) begin
            max_outstanding[klass] = outstanding[klass];
        end
        due[klass][(due_head[klass] + due_count[klass]) % 16] = cycle + return_delay;
        due_issue[klass][(due_head[klass] + due_count[klass]) % 16] = cycle;
        due_count[klass]++;

        if (waiting[klass]) begin
            if (cycle - waiting_since[klass] > 4) begin
                error($sformatf("class %0d credit returned in cycle %0d used only in cycle %0d",
                                klass, waiting_since[klass], cycle));
            end
            waiting[klass] = 1'b0;
        end

        read_expected[(cycle + 4) % 8] = 1'b1;
        read_index[(cycle + 4) % 8] = index;
        reads_pending++;

        if (int'(expected_number[index]) == watch_number && watch_first == 0) begin
            watch_first = cycle;
        end
        if (int'(cmd_data[9:2]) == watch_row) begin
            row_issue = cycle;
        end
        if (last_issue + 1 != cycle) begin
            run_start = cycle;
        end

        layer_issues[expected_number[index]]++;
        issues++;
        if (first_issue == 0) begin
            first_issue = cycle;
        end
        last_issue = cycle;
    endtask

endmodule
