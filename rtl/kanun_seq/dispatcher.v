// ----------------------------------------------------------------------
// dispatcher.v   layer dispatcher, one of two compared copies
// ----------------------------------------------------------------------

module dispatcher (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        go,
    input  wire [7:0]  start_addr,
    input  wire        preset,
    input  wire [15:0] preset_epoch,
    input  wire        stop,

    input  wire [3:0]  arm_ready,
    input  wire [3:0]  layer_start,
    input  wire [31:0] completed,

    input  wire        request_pending,
    input  wire [1:0]  request_tile,
    input  wire [5:0]  request_index,
    input  wire        request_clear,

    input  wire        desc_valid,
    input  wire [63:0] desc_low,
    input  wire [63:0] desc_high,
    input  wire        checkpoint_valid,
    input  wire [63:0] checkpoint_code,

    output reg         arm,
    output reg  [3:0]  replay,
    output reg         epoch_load,
    output reg  [91:0] fields,
    output reg  [15:0] ctl_epoch,
    output reg         ctl_bank,
    output reg  [31:0] check,

    output reg         desc_read,
    output reg  [7:0]  desc_read_addr,
    output reg         checkpoint_read,
    output reg  [5:0]  checkpoint_read_index,
    output reg         checkpoint_write,
    output reg  [5:0]  checkpoint_write_index,
    output reg  [24:0] checkpoint_record,

    output reg         replay_take,
    output reg         fault_descriptor,
    output reg         fault_checkpoint,
    output reg  [1:0]  desc_corrected,
    output reg         checkpoint_corrected,

    output reg         busy,
    output reg         done,
    output reg         stopped,
    output reg  [7:0]  last_layer,
    output reg  [7:0]  layer_count,
    output reg  [15:0] epoch
);

    localparam MAIN_IDLE  = 3'd0;
    localparam MAIN_FETCH = 3'd1;
    localparam MAIN_WAIT  = 3'd2;
    localparam MAIN_CHECK = 3'd3;
    localparam MAIN_ARM   = 3'd4;
    localparam MAIN_DONE  = 3'd5;
    localparam MAIN_STOP  = 3'd6;

    localparam REPLAY_IDLE   = 3'd0;
    localparam REPLAY_RECORD = 3'd1;
    localparam REPLAY_VERIFY = 3'd2;
    localparam REPLAY_FETCH  = 3'd3;
    localparam REPLAY_WAIT   = 3'd4;
    localparam REPLAY_SEND   = 3'd5;
    localparam REPLAY_STOP   = 3'd6;

    reg [2:0]  main_state;
    reg [7:0]  program_addr;
    reg [91:0] hold_fields;
    reg [7:0]  hold_next;
    reg        hold_last;
    reg        hold_bad;
    reg [3:0]  arm_pending;
    reg        desc_busy;
    reg        desc_for_replay;

    reg [2:0]  replay_state;
    reg [1:0]  replay_tile;
    reg [22:0] replay_pick;
    reg [7:0]  replay_desc_addr;
    reg [15:0] replay_epoch;
    reg        replay_bank;
    reg [22:0] replay_fields;
    reg        replay_bad;

    wire [56:0] low_data;
    // Reserved descriptor bits and the zero top of a record are not checked
    /* verilator lint_off UNUSEDSIGNAL */
    wire [56:0] high_data;
    wire [56:0] record_data;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        low_corrected;
    wire        high_corrected;
    wire        low_uncorrectable;
    wire        high_uncorrectable;
    wire        desc_bad;
    wire [91:0] desc_fields;
    wire        record_corrected;
    wire        record_uncorrectable;

    wire        halt;
    wire        main_return;
    wire        replay_return;
    wire        replay_issue;
    wire        main_issue;
    wire        replay_send;
    wire        arm_now;
    wire        all_complete;
    wire        start_now;
    wire        preset_now;
    wire        main_fault;
    wire        replay_fault;
    wire [15:0] epoch_next;

    reg  [91:0] check_fields;
    wire [31:0] tile_check;
    wire        check_bank;
    wire [15:0] check_epoch;

    integer t;

    // ------------------------------------------------------------------
    // Read decode
    // ------------------------------------------------------------------

    // Each copy checks the read against the address it asked for itself
    secded_dec u_decode_low (
        .code          (desc_low),
        .addr          (desc_read_addr[5:0]),
        .data          (low_data),
        .corrected     (low_corrected),
        .uncorrectable (low_uncorrectable)
    );

    secded_dec u_decode_high (
        .code          (desc_high),
        .addr          (desc_read_addr[5:0]),
        .data          (high_data),
        .corrected     (high_corrected),
        .uncorrectable (high_uncorrectable)
    );

    secded_dec u_decode_record (
        .code          (checkpoint_code),
        .addr          (checkpoint_read_index),
        .data          (record_data),
        .corrected     (record_corrected),
        .uncorrectable (record_uncorrectable)
    );

    assign desc_bad = low_uncorrectable
                    | high_uncorrectable
                    | (low_data[56:55] != desc_read_addr[7:6])
                    | (high_data[56:55] != desc_read_addr[7:6]);

    assign desc_fields = {high_data[45:0], low_data[45:0]};

    assign main_return = desc_valid & desc_busy & !desc_for_replay;
    assign replay_return = desc_valid & desc_busy & desc_for_replay;

    // ------------------------------------------------------------------
    // Control decisions
    // ------------------------------------------------------------------

    assign halt = stop | stopped;

    // A replay read goes ahead of a prefetch
    assign replay_issue = (replay_state == REPLAY_FETCH) & !desc_busy & !halt;
    assign main_issue = (main_state == MAIN_FETCH) & !desc_busy & !halt & !replay_issue;

    assign replay_send = (replay_state == REPLAY_SEND) & !replay_bad & !halt;
    assign arm_now = (main_state == MAIN_ARM) & (&arm_ready) & (arm_pending == 4'd0) & !replay_send & !halt;

    assign all_complete = (completed[7:0] == layer_count)
                        & (completed[15:8] == layer_count)
                        & (completed[23:16] == layer_count)
                        & (completed[31:24] == layer_count);

    assign start_now = go & (main_state == MAIN_IDLE) & !halt;
    assign preset_now = preset & (main_state == MAIN_IDLE) & (replay_state == REPLAY_IDLE) & !halt;

    assign main_fault = (main_state == MAIN_CHECK) & hold_bad;
    assign replay_fault = ((replay_state == REPLAY_VERIFY) | (replay_state == REPLAY_SEND)) & replay_bad;

    // 0xFFFF marks unwritten rows and is never given to a layer
    assign epoch_next = (epoch == 16'hFFFE) ? 16'h0000 : epoch + 16'd1;

    // ------------------------------------------------------------------
    // Arm check
    // ------------------------------------------------------------------

    assign check_bank = replay_send ? replay_bank : layer_count[0];
    assign check_epoch = replay_send ? replay_epoch : epoch;

    always @(*) begin : replay_merge
        integer tile;
        check_fields = hold_fields;
        for (tile = 0; tile < 4; tile = tile + 1) begin
            if (replay_send && (replay_tile == tile[1:0])) begin
                check_fields[tile * 23 +: 23] = replay_fields;
            end
        end
    end

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_check
            crc8_arm u_crc (
                .bank  (check_bank),
                .epoch (check_epoch),
                .loops (check_fields[g * 23 + 15 +: 8]),
                .count (check_fields[g * 23 + 7 +: 8]),
                .base  (check_fields[g * 23 +: 7]),
                .crc   (tile_check[g * 8 +: 8])
            );
        end
    endgenerate

    always @(*) begin : replay_select
        integer tile;
        replay_pick = 23'd0;
        for (tile = 0; tile < 4; tile = tile + 1) begin
            if (replay_tile == tile[1:0]) begin
                replay_pick = desc_fields[tile * 23 +: 23];
            end
        end
    end

    // ------------------------------------------------------------------
    // Program sequence
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            main_state <= MAIN_IDLE;
            program_addr <= 8'd0;
            hold_fields <= 92'd0;
            hold_next <= 8'd0;
            hold_last <= 1'b0;
            hold_bad <= 1'b0;
            arm_pending <= 4'd0;
            busy <= 1'b0;
            done <= 1'b0;
            last_layer <= 8'd0;
            layer_count <= 8'd0;
            epoch <= 16'd0;
        end else begin
            if (arm_now) begin
                arm_pending <= 4'b1111;
            end else begin
                arm_pending <= arm_pending & ~layer_start;
            end

            if (preset_now) begin
                epoch <= preset_epoch;
            end

            if (main_return) begin
                hold_fields <= desc_fields;
                hold_next <= low_data[53:46];
                hold_last <= low_data[54];
                hold_bad <= desc_bad;
            end

            if (halt || main_fault || replay_fault) begin
                main_state <= MAIN_STOP;
                busy <= 1'b0;
            end else begin
                case (main_state)
                    MAIN_IDLE: begin
                        if (start_now) begin
                            program_addr <= start_addr;
                            busy <= 1'b1;
                            done <= 1'b0;
                            main_state <= MAIN_FETCH;
                        end
                    end
                    MAIN_FETCH: begin
                        if (main_issue) begin
                            main_state <= MAIN_WAIT;
                        end
                    end
                    MAIN_WAIT: begin
                        if (main_return) begin
                            main_state <= MAIN_CHECK;
                        end
                    end
                    MAIN_CHECK: begin
                        main_state <= MAIN_ARM;
                    end
                    MAIN_ARM: begin
                        if (arm_now) begin
                            last_layer <= layer_count;
                            layer_count <= layer_count + 8'd1;
                            epoch <= epoch_next;
                            program_addr <= hold_next;
                            if (hold_last) begin
                                main_state <= MAIN_DONE;
                            end else begin
                                main_state <= MAIN_FETCH;
                            end
                        end
                    end
                    MAIN_DONE: begin
                        if (all_complete) begin
                            busy <= 1'b0;
                            done <= 1'b1;
                            main_state <= MAIN_IDLE;
                        end
                    end
                    default: begin
                        main_state <= MAIN_STOP;
                    end
                endcase
            end
        end
    end

    // ------------------------------------------------------------------
    // Replay sequence
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            replay_state <= REPLAY_IDLE;
            replay_tile <= 2'd0;
            replay_desc_addr <= 8'd0;
            replay_epoch <= 16'd0;
            replay_bank <= 1'b0;
            replay_fields <= 23'd0;
            replay_bad <= 1'b0;
        end else if (halt || main_fault || replay_fault) begin
            replay_state <= REPLAY_STOP;
        end else begin
            case (replay_state)
                // A tile that has started no layer has no record to read, so
                // its replay is sent at once and only clears the tile's stop
                REPLAY_IDLE: begin
                    if (request_pending) begin
                        replay_tile <= request_tile;
                        if (request_clear) begin
                            replay_bad <= 1'b0;
                            replay_state <= REPLAY_SEND;
                        end else begin
                            replay_state <= REPLAY_RECORD;
                        end
                    end
                end
                REPLAY_RECORD: begin
                    if (checkpoint_valid) begin
                        replay_desc_addr <= record_data[24:17];
                        replay_epoch <= record_data[16:1];
                        replay_bank <= record_data[0];
                        replay_bad <= record_uncorrectable;
                        replay_state <= REPLAY_VERIFY;
                    end
                end
                REPLAY_VERIFY: begin
                    replay_state <= REPLAY_FETCH;
                end
                REPLAY_FETCH: begin
                    if (replay_issue) begin
                        replay_state <= REPLAY_WAIT;
                    end
                end
                REPLAY_WAIT: begin
                    if (replay_return) begin
                        replay_fields <= replay_pick;
                        replay_bad <= desc_bad;
                        replay_state <= REPLAY_SEND;
                    end
                end
                REPLAY_SEND: begin
                    replay_state <= REPLAY_IDLE;
                end
                default: begin
                    replay_state <= REPLAY_STOP;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------
    // Store reads
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            desc_busy <= 1'b0;
            desc_for_replay <= 1'b0;
            desc_read <= 1'b0;
            desc_read_addr <= 8'd0;
            checkpoint_read <= 1'b0;
            checkpoint_read_index <= 6'd0;
            replay_take <= 1'b0;
        end else begin
            desc_read <= replay_issue | main_issue;
            if (replay_issue) begin
                desc_busy <= 1'b1;
                desc_for_replay <= 1'b1;
                desc_read_addr <= replay_desc_addr;
            end else if (main_issue) begin
                desc_busy <= 1'b1;
                desc_for_replay <= 1'b0;
                desc_read_addr <= program_addr;
            end else if (desc_valid) begin
                desc_busy <= 1'b0;
            end

            // The checkpoint read leaves with the take, at index layer mod 64
            replay_take <= 1'b0;
            checkpoint_read <= 1'b0;
            if ((replay_state == REPLAY_IDLE) && request_pending && !halt) begin
                replay_take <= 1'b1;
                checkpoint_read <= !request_clear;
                checkpoint_read_index <= request_index;
            end
        end
    end

    // ------------------------------------------------------------------
    // Tile control and checkpoint write
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            arm <= 1'b0;
            replay <= 4'd0;
            epoch_load <= 1'b0;
            fields <= 92'd0;
            ctl_epoch <= 16'd0;
            ctl_bank <= 1'b0;
            check <= 32'd0;
            checkpoint_write <= 1'b0;
            checkpoint_write_index <= 6'd0;
            checkpoint_record <= 25'd0;
        end else begin
            arm <= arm_now;
            epoch_load <= preset_now;
            checkpoint_write <= arm_now;

            for (t = 0; t < 4; t = t + 1) begin
                replay[t] <= replay_send & (replay_tile == t[1:0]);
            end

            if (arm_now) begin
                fields <= hold_fields;
                ctl_epoch <= epoch;
                ctl_bank <= layer_count[0];
                check <= tile_check;
                checkpoint_write_index <= layer_count[5:0];
                checkpoint_record <= {program_addr, epoch, layer_count[0]};
            end else if (replay_send) begin
                fields <= check_fields;
                ctl_epoch <= replay_epoch;
                ctl_bank <= replay_bank;
                check <= tile_check;
            end else if (preset_now) begin
                ctl_epoch <= preset_epoch;
            end
        end
    end

    // ------------------------------------------------------------------
    // Faults and status
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            stopped <= 1'b0;
            fault_descriptor <= 1'b0;
            fault_checkpoint <= 1'b0;
            desc_corrected <= 2'd0;
            checkpoint_corrected <= 1'b0;
        end else begin
            stopped <= halt | main_fault | replay_fault;
            fault_descriptor <= !halt & (main_fault | ((replay_state == REPLAY_SEND) & replay_bad));
            fault_checkpoint <= !halt & (replay_state == REPLAY_VERIFY) & replay_bad;
            desc_corrected <= (desc_valid & desc_busy) ? {1'b0, low_corrected} + {1'b0, high_corrected} : 2'd0;
            checkpoint_corrected <= (replay_state == REPLAY_RECORD) & checkpoint_valid & record_corrected;
        end
    end

endmodule
