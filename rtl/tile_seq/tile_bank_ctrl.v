// ----------------------------------------------------------------------
// tile_bank_ctrl.v   bank roles, layer slots, fill, scrub and faults
// ----------------------------------------------------------------------

module tile_bank_ctrl (
    input  wire        clk,
    input  wire        rst_n,

    // West
    input  wire        dma_valid,
    input  wire        dma_last,
    input  wire        ctl_arm,
    input  wire        ctl_replay,
    input  wire [6:0]  ctl_base,
    input  wire [7:0]  ctl_count,
    input  wire [7:0]  ctl_loops,
    input  wire [15:0] ctl_epoch,
    input  wire        ctl_bank,
    input  wire [7:0]  ctl_check,
    input  wire        ctl_release,
    input  wire [3:0]  ctl_release_count,
    input  wire        ctl_epoch_load,
    input  wire [2:0]  inject_kind,

    // Sequencer copy A
    input  wire        swap,
    input  wire        arm_error,
    input  wire        fetch_corrected,

    // Issue register and read check
    input  wire        issue_valid,
    input  wire        issue_parity,
    input  wire        issue_last,
    input  wire        result_valid,
    input  wire        result_parity,
    input  wire        result_mismatch,
    input  wire        result_crc_fault,
    input  wire        result_epoch_fault,

    // Comparator
    input  wire        lockstep_event,
    input  wire        command_event,
    input  wire        arm_event,
    input  wire        credit_event,
    input  wire        credit_idle,
    input  wire        stop,

    // Layer slots
    output reg         armed_valid,
    output wire        armed_conflict,
    output reg  [6:0]  armed_base,
    output reg  [7:0]  armed_count,
    output reg  [7:0]  armed_loops,
    output reg  [15:0] armed_epoch,
    output reg         armed_bank,
    output reg  [7:0]  armed_check,
    output reg  [6:0]  layer_base,
    output reg  [7:0]  layer_count,
    output reg  [7:0]  layer_loops,
    output reg  [15:0] layer_epoch,
    output reg         layer_bank,
    output reg  [7:0]  layer_check,

    // Sequencer control
    output reg         swap_ready,
    output wire        control_stop_next,
    output reg         flush,
    output reg         restart,
    output reg         rerun,

    // Banks
    output wire        fill_write,
    output wire        fill_bank,
    output reg  [15:0] fill_epoch,
    output wire        scrub_a,
    output wire        scrub_b,
    output reg  [7:0]  scrub_row,

    // Status
    output reg         sts_layer_start,
    output reg         sts_layer_done,
    output reg         sts_arm_ready,
    output reg         sts_fill_open,
    output reg         sts_fault,
    output reg  [5:0]  sts_fault_kind,
    output reg         sts_fault_prev,
    output reg         sts_corrected,
    output reg         sts_scrub
);

    localparam [1:0] FILL_WAIT    = 2'd0;
    localparam [1:0] FILL_SCRUB   = 2'd1;
    localparam [1:0] FILL_OPEN    = 2'd2;
    localparam [1:0] FILL_CLOSED  = 2'd3;

    localparam [2:0] INJECT_FIRST = 3'd4;
    localparam [2:0] INJECT_LOOPS = 3'd7;

    reg         read_bank;
    reg         armed_resumed;
    reg         loops_inject_pending;

    reg         run_active;
    reg         run_issued;
    reg         run_parity;
    reg         prev_active;
    reg  [2:0]  reads_pending [0:1];

    reg  [1:0]  fill_state;
    reg  [1:0]  scrub_mark;
    reg         scrub_both;
    reg         hold;
    reg         late_stop;
    reg         replay_active;
    reg         replay_run;
    reg  [3:0]  fault_count;

    reg         armed_valid_next;
    reg         prev_active_next;
    reg  [1:0]  fill_state_next;

    wire        replay_absorbed;
    wire        replay_load;
    wire        late_replay;
    wire        armed_load;
    wire [7:0]  armed_loops_in;
    wire        armed_empty;
    wire        layer_empty;

    wire [1:0]  read_issued;
    wire [1:0]  read_checked;
    wire        prev_drained;
    wire        run_drained;
    wire        prev_done;
    wire        run_done;
    wire        restart_now;
    wire        replay_active_next;
    wire        rerun_older;

    wire        fill_close;
    wire        scrub_end;
    wire [15:0] epoch_step;
    wire [15:0] epoch_next;

    wire [5:0]  fault_kind;
    wire        fault_any;
    wire        run_parity_next;
    wire        late_read;
    wire        release_match;
    wire        hold_next;
    wire        late_stop_next;

    // ------------------------------------------------------------------
    // Armed and running slots
    // ------------------------------------------------------------------

    // Only two layers are in flight, so the bank tells them apart. A replay
    // is ignored while one of the same layer waits to restart, or when it
    // names the layer put back in the armed slot, which runs again anyway.
    assign replay_absorbed = (replay_active && (ctl_bank == read_bank))
                          || (armed_valid && armed_resumed && (ctl_bank == armed_bank));
    assign replay_load     = ctl_replay && !replay_absorbed;

    // A replay of the previous layer puts the running layer back in the armed
    // slot. With no running layer the bank field is not used, because such a
    // replay runs nothing.
    assign late_replay    = replay_load && run_active && (ctl_bank != read_bank);
    assign armed_load     = ctl_arm || late_replay;
    assign armed_loops_in = (late_replay ? layer_loops : ctl_loops) ^ {7'd0, loops_inject_pending};
    assign armed_conflict = (armed_bank == read_bank);
    assign armed_empty    = (armed_count == 8'd0) || (armed_loops == 8'd0);
    assign layer_empty    = (layer_count == 8'd0) || (layer_loops == 8'd0);

    always @* begin
        armed_valid_next = armed_valid;
        if (armed_load) begin
            armed_valid_next = 1'b1;
        end else if (swap) begin
            armed_valid_next = 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            armed_valid          <= 1'b0;
            armed_resumed        <= 1'b0;
            loops_inject_pending <= 1'b0;
            armed_base           <= 7'd0;
            armed_count          <= 8'd0;
            armed_loops          <= 8'd0;
            armed_epoch          <= 16'd0;
            armed_bank           <= 1'b0;
            armed_check          <= 8'd0;
        end else begin
            armed_valid          <= armed_valid_next;
            loops_inject_pending <= (inject_kind == INJECT_LOOPS) || (loops_inject_pending && !armed_load && (inject_kind < INJECT_FIRST));
            if (armed_load) begin
                armed_resumed <= late_replay;
                armed_base    <= late_replay ? layer_base  : ctl_base;
                armed_count   <= late_replay ? layer_count : ctl_count;
                armed_loops   <= armed_loops_in;
                armed_epoch   <= late_replay ? layer_epoch : ctl_epoch;
                armed_bank    <= late_replay ? layer_bank  : ctl_bank;
                armed_check   <= late_replay ? layer_check : ctl_check;
            end else if (swap) begin
                armed_resumed <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            read_bank   <= 1'b1;
            layer_base  <= 7'd0;
            layer_count <= 8'd0;
            layer_loops <= 8'd0;
            layer_epoch <= 16'd0;
            layer_bank  <= 1'b0;
            layer_check <= 8'd0;
        end else if (replay_load) begin
            if (late_replay) begin
                read_bank <= ctl_bank;
            end
            layer_base  <= ctl_base;
            layer_count <= ctl_count;
            layer_loops <= ctl_loops;
            layer_epoch <= ctl_epoch;
            layer_bank  <= ctl_bank;
            layer_check <= ctl_check;
        end else if (swap) begin
            read_bank   <= armed_bank;
            layer_base  <= armed_base;
            layer_count <= armed_count;
            layer_loops <= armed_loops;
            layer_epoch <= armed_epoch;
            layer_bank  <= armed_bank;
            layer_check <= armed_check;
        end
    end

    // ------------------------------------------------------------------
    // Layer completion
    // ------------------------------------------------------------------

    // Reads in flight per layer parity, from the issue register to the result register
    genvar p;
    generate
        for (p = 0; p < 2; p = p + 1) begin : g_reads
            localparam [0:0] PARITY = p;

            assign read_issued[p]  = issue_valid  && (issue_parity  == PARITY);
            assign read_checked[p] = result_valid && (result_parity == PARITY);

            always @(posedge clk) begin
                if (!rst_n) begin
                    reads_pending[p] <= 3'd0;
                end else if (read_issued[p] && !read_checked[p]) begin
                    reads_pending[p] <= reads_pending[p] + 3'd1;
                end else if (!read_issued[p] && read_checked[p]) begin
                    reads_pending[p] <= reads_pending[p] - 3'd1;
                end
            end
        end
    endgenerate

    assign prev_drained = (reads_pending[!run_parity] == 3'd0);
    assign run_drained  = (reads_pending[run_parity]  == 3'd0);

    // The older layer completes first to keep done pulses in layer order. The
    // running layer does not complete while a lockstep, command or arm fault
    // stops issue, because the copies no longer agree on what was issued.
    assign prev_done = prev_active && prev_drained && !hold && !replay_active;
    assign run_done  = run_active && !prev_active && run_issued && run_drained && !hold && !replay_active && !swap && !stop;

    // A late replay makes the older layer the running one again. Any other
    // restart keeps an incomplete older layer, which still owes its done pulse.
    always @* begin
        prev_active_next = prev_active;
        if (restart) begin
            prev_active_next = prev_active && !armed_resumed;
        end else if (swap) begin
            prev_active_next = run_active;
        end else if (prev_done) begin
            prev_active_next = 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            run_active  <= 1'b0;
            run_issued  <= 1'b0;
            run_parity  <= 1'b1;
            prev_active <= 1'b0;
        end else begin
            prev_active <= prev_active_next;
            if (rerun) begin
                run_active <= 1'b1;
                run_issued <= layer_empty && !arm_error;
            end else if (swap) begin
                run_active <= 1'b1;
                run_issued <= armed_empty && !arm_error;
                run_parity <= !run_parity;
            end else begin
                if (run_done) begin
                    run_active <= 1'b0;
                end
                if (issue_valid && issue_last && issue_parity == run_parity) begin
                    run_issued <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Replay
    // ------------------------------------------------------------------

    // Restart once every released credit is back, none waits in the east
    // input register, and the read pipeline is empty
    assign restart_now = replay_active && !flush && !restart && credit_idle
                      && (reads_pending[0] == 3'd0) && (reads_pending[1] == 3'd0);

    assign replay_active_next = replay_load || (replay_active && !restart);

    // A replay that finds no running layer, before the first layer or after
    // the running one has completed, only clears the stop. Running a
    // completed layer again would give it a second done pulse.
    always @(posedge clk) begin
        if (!rst_n) begin
            replay_active <= 1'b0;
            replay_run    <= 1'b0;
            flush         <= 1'b0;
            restart       <= 1'b0;
            rerun         <= 1'b0;
        end else begin
            replay_active <= replay_active_next;
            flush         <= replay_load;
            restart       <= restart_now;
            rerun         <= restart_now && replay_run;
            if (replay_load) begin
                replay_run <= run_active;
            end
        end
    end

    // ------------------------------------------------------------------
    // Fill and scrub
    // ------------------------------------------------------------------

    assign fill_bank  = !read_bank;
    assign fill_write = dma_valid && (fill_state == FILL_OPEN);
    assign fill_close = dma_last && (fill_state == FILL_OPEN);
    assign scrub_end  = (fill_state == FILL_SCRUB) && (scrub_row == 8'hFF);
    assign scrub_a    = (fill_state == FILL_SCRUB) && (scrub_both || !fill_bank);
    assign scrub_b    = (fill_state == FILL_SCRUB) && (scrub_both || fill_bank);

    always @* begin
        fill_state_next = fill_state;
        if (late_replay) begin
            fill_state_next = FILL_CLOSED;
        end else if (swap) begin
            fill_state_next = FILL_WAIT;
        end else begin
            case (fill_state)
                FILL_SCRUB: begin
                    if (scrub_end) begin
                        fill_state_next = FILL_WAIT;
                    end
                end
                FILL_WAIT: begin
                    if (!prev_active_next && !hold) begin
                        fill_state_next = scrub_mark[fill_bank] ? FILL_SCRUB : FILL_OPEN;
                    end
                end
                FILL_OPEN: begin
                    if (fill_close) begin
                        fill_state_next = FILL_CLOSED;
                    end
                end
                default: begin
                    fill_state_next = fill_state;
                end
            endcase
        end
    end

    // Fill epochs skip the reserved value 0xFFFF
    assign epoch_step = fill_epoch + 16'd1;
    assign epoch_next = (epoch_step == 16'hFFFF) ? 16'd0 : epoch_step;

    // Both banks start with a scrub after reset
    always @(posedge clk) begin
        if (!rst_n) begin
            fill_state <= FILL_SCRUB;
            fill_epoch <= 16'd0;
            scrub_mark <= 2'b00;
            scrub_both <= 1'b1;
            scrub_row  <= 8'd0;
        end else begin
            fill_state <= fill_state_next;

            if (ctl_epoch_load) begin
                fill_epoch <= ctl_epoch;
            end else if (fill_close) begin
                fill_epoch <= epoch_next;
            end

            if (fill_close && !ctl_epoch_load && epoch_next == 16'd0) begin
                scrub_mark <= 2'b11;
            end else if (scrub_end) begin
                scrub_mark[0] <= scrub_mark[0] && !scrub_a;
                scrub_mark[1] <= scrub_mark[1] && !scrub_b;
            end

            if (scrub_end) begin
                scrub_both <= 1'b0;
            end

            if (fill_state == FILL_SCRUB) begin
                scrub_row <= scrub_row + 8'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Faults and hold
    // ------------------------------------------------------------------

    assign fault_kind = {credit_event,
                         arm_event,
                         command_event,
                         result_valid && result_epoch_fault,
                         result_valid && result_crc_fault,
                         lockstep_event};
    assign fault_any  = |fault_kind;

    // A read checked in the swap cycle belongs to the layer that becomes the
    // previous one, so its fault leaves with the start pulse and is marked late
    assign run_parity_next = run_parity ^ swap;
    assign late_read       = result_valid && result_mismatch && (result_parity != run_parity_next);

    // Between the restart of a late replay and the swap back to the put-back
    // layer, the running layer is the one before the last layer started
    assign rerun_older = armed_valid && armed_resumed && !replay_active;

    // The release counts the fault pulses the spine has seen. A lower count
    // means a pulse is still on its way and its record will release the hold.
    assign release_match  = ctl_release && (ctl_release_count == fault_count);
    assign hold_next      = fault_any || (hold && !release_match);
    assign late_stop_next = late_read || (late_stop && !release_match && !restart);

    assign control_stop_next = late_stop_next || replay_active_next;

    always @(posedge clk) begin
        if (!rst_n) begin
            hold        <= 1'b0;
            late_stop   <= 1'b0;
            fault_count <= 4'd0;
            swap_ready  <= 1'b0;
        end else begin
            hold        <= hold_next;
            late_stop   <= late_stop_next;
            fault_count <= fault_count + {3'd0, fault_any};
            swap_ready  <= armed_valid_next && (fill_state_next == FILL_CLOSED) && !hold_next && !replay_active_next;
        end
    end

    // ------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            sts_layer_start <= 1'b0;
            sts_layer_done  <= 1'b0;
            sts_arm_ready   <= 1'b0;
            sts_fill_open   <= 1'b0;
            sts_fault       <= 1'b0;
            sts_fault_kind  <= 6'd0;
            sts_fault_prev  <= 1'b0;
            sts_corrected   <= 1'b0;
            sts_scrub       <= 1'b0;
        end else begin
            sts_layer_start <= swap && !armed_resumed;
            sts_layer_done  <= prev_done || run_done;
            sts_arm_ready   <= !armed_valid_next && !prev_active_next;
            sts_fill_open   <= (fill_state != FILL_OPEN) && (fill_state_next == FILL_OPEN);
            sts_fault       <= fault_any;
            sts_fault_kind  <= fault_kind;
            sts_fault_prev  <= late_read || (fault_any && rerun_older);
            sts_corrected   <= fetch_corrected;
            sts_scrub       <= (fill_state == FILL_SCRUB);
        end
    end

endmodule
