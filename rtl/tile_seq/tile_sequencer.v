// ----------------------------------------------------------------------
// tile_sequencer.v   one sequencer copy: fetch, decode, issue
// ----------------------------------------------------------------------

module tile_sequencer #(
    parameter WINDOW_DEPTH = 12
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        stop,
    input  wire        flush,
    input  wire        restart,
    input  wire        rerun,
    input  wire        swap_ready,

    input  wire        armed_valid,
    input  wire        armed_conflict,
    input  wire [6:0]  armed_base,
    input  wire [7:0]  armed_count,
    input  wire [7:0]  armed_loops,
    input  wire [15:0] armed_epoch,
    input  wire        armed_bank,
    input  wire [7:0]  armed_check,

    input  wire [6:0]  layer_base,
    input  wire [7:0]  layer_count,
    input  wire [7:0]  layer_loops,
    input  wire [15:0] layer_epoch,
    input  wire        layer_bank,
    input  wire [7:0]  layer_check,

    output reg         fetch_valid,
    output reg  [6:0]  fetch_addr,
    input  wire [63:0] read_word,

    input  wire [3:0]  credit_return,

    output wire        issue_valid,
    output wire [55:0] issue_command,
    output wire        issue_bank,
    output wire [15:0] issue_epoch,
    output wire        issue_parity,
    output wire        issue_last,
    output wire        fetch_error,
    output wire        fetch_corrected,
    output wire        arm_error,
    output wire        swap
);

    localparam [4:0] DEPTH = WINDOW_DEPTH[4:0];

    // Fetch state
    reg         fetch_active;
    reg         ahead;
    reg         fetch_parity;
    reg  [6:0]  fetch_base;
    reg  [7:0]  fetch_count;
    reg  [7:0]  fetch_loops;
    reg  [7:0]  fetch_index;
    reg  [7:0]  fetch_iteration;
    reg  [6:0]  fetch_next_addr;

    // Fetch pipeline
    reg  [7:0]  fetch_stage_iteration;
    reg         fetch_stage_parity;
    reg         read_valid;
    reg  [6:0]  read_addr;
    reg  [7:0]  read_iteration;
    reg         read_parity;
    reg         decode_valid;
    reg  [55:0] decode_command;
    reg  [7:0]  decode_iteration;
    reg         decode_parity;
    reg         decode_error;
    reg         decode_corrected;

    // Layers
    reg         running_parity;
    reg         running_bank;
    reg  [15:0] running_epoch;
    reg         prefetch_bank;
    reg  [15:0] prefetch_epoch;
    reg         prefetch_bad;
    reg         layer_end;

    wire [6:0]  source_base;
    wire [7:0]  source_count;
    wire [7:0]  source_loops;
    wire [15:0] source_epoch;
    wire        source_bank;
    wire [7:0]  source_check;
    wire [7:0]  source_crc;
    wire        source_bad;
    wire        source_empty;

    wire [3:0]  occupancy;
    wire [4:0]  tokens;
    wire [4:0]  capacity;
    wire        room;
    wire        start;
    wire        iteration_end;
    wire        layer_fetched;
    wire        load_armed;

    wire [56:0] decoded;
    wire        word_corrected;
    wire        word_uncorrectable;
    wire        address_error;
    wire [7:0]  read_row;

    wire [1:0]  pipe_work;
    wire [1:0]  parity_single;
    wire [1:0]  parity_none;
    wire [1:0]  final_candidate;
    wire [1:0]  layer_idle;

    // ------------------------------------------------------------------
    // Layer fields and arm check
    // ------------------------------------------------------------------

    // A rerun loads the replayed fields, any other load the armed slot
    assign source_base  = rerun ? layer_base  : armed_base;
    assign source_count = rerun ? layer_count : armed_count;
    assign source_loops = rerun ? layer_loops : armed_loops;
    assign source_epoch = rerun ? layer_epoch : armed_epoch;
    assign source_bank  = rerun ? layer_bank  : armed_bank;
    assign source_check = rerun ? layer_check : armed_check;

    crc8_arm u_arm_check (
        .bank  (source_bank),
        .epoch (source_epoch),
        .loops (source_loops),
        .count (source_count),
        .base  (source_base),
        .crc   (source_crc)
    );

    assign source_bad   = (source_crc != source_check) || (!rerun && armed_conflict);
    assign source_empty = (source_count == 8'd0) || (source_loops == 8'd0);

    // ------------------------------------------------------------------
    // Fetch
    // ------------------------------------------------------------------

    // Window room counts the three fetches in flight and this cycle's issue
    assign tokens   = {1'b0, occupancy} + {4'd0, fetch_valid} + {4'd0, read_valid} + {4'd0, decode_valid};
    assign capacity = DEPTH + {4'd0, issue_valid};
    assign room     = (tokens < capacity);

    assign start         = fetch_active && room && !stop;
    assign iteration_end = (fetch_index == fetch_count - 8'd1);
    assign layer_fetched = iteration_end && (fetch_iteration == fetch_loops - 8'd1);

    // The armed layer is loaded behind the last fetch of the running one
    assign load_armed = !ahead && armed_valid && !stop && (!fetch_active || (start && layer_fetched));

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            fetch_active    <= 1'b0;
            ahead           <= 1'b0;
            fetch_parity    <= 1'b0;
            fetch_base      <= 7'd0;
            fetch_count     <= 8'd0;
            fetch_loops     <= 8'd0;
            fetch_index     <= 8'd0;
            fetch_iteration <= 8'd0;
            fetch_next_addr <= 7'd0;
        end else if (rerun || load_armed) begin
            fetch_active    <= !source_empty && !source_bad;
            ahead           <= !rerun;
            fetch_parity    <= rerun ? running_parity : !running_parity;
            fetch_base      <= source_base;
            fetch_count     <= source_count;
            fetch_loops     <= source_loops;
            fetch_index     <= 8'd0;
            fetch_iteration <= 8'd0;
            fetch_next_addr <= source_base;
        end else begin
            if (swap) begin
                ahead <= 1'b0;
            end

            if (start) begin
                if (layer_fetched) begin
                    fetch_active <= 1'b0;
                end else if (iteration_end) begin
                    fetch_index     <= 8'd0;
                    fetch_iteration <= fetch_iteration + 8'd1;
                    fetch_next_addr <= fetch_base;
                end else begin
                    fetch_index     <= fetch_index + 8'd1;
                    fetch_next_addr <= fetch_next_addr + 7'd1;
                end
            end
        end
    end

    // Fetch register, drives the command buffer in copy A
    always @(posedge clk) begin
        if (!rst_n) begin
            fetch_valid           <= 1'b0;
            fetch_addr            <= 7'd0;
            fetch_stage_iteration <= 8'd0;
            fetch_stage_parity    <= 1'b0;
        end else begin
            fetch_valid           <= start;
            fetch_addr            <= fetch_next_addr;
            fetch_stage_iteration <= fetch_iteration;
            fetch_stage_parity    <= fetch_parity;
        end
    end

    // Buffer read stage
    always @(posedge clk) begin
        if (!rst_n || flush) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= fetch_valid;
        end
    end

    always @(posedge clk) begin
        read_addr      <= fetch_addr;
        read_iteration <= fetch_stage_iteration;
        read_parity    <= fetch_stage_parity;
    end

    // ------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------

    secded_dec u_decode (
        .code          (read_word),
        .addr          (read_addr[5:0]),
        .data          (decoded),
        .corrected     (word_corrected),
        .uncorrectable (word_uncorrectable)
    );

    // Entry bit 6 travels in the payload
    assign address_error = (decoded[56] != read_addr[6]);

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            decode_valid <= 1'b0;
        end else begin
            decode_valid <= read_valid;
        end
    end

    always @(posedge clk) begin
        decode_command   <= decoded[55:0];
        decode_iteration <= read_iteration;
        decode_parity    <= read_parity;
        decode_error     <= word_uncorrectable || address_error;
        decode_corrected <= word_corrected && !address_error;
    end

    assign fetch_error     = decode_valid && decode_error;
    assign fetch_corrected = decode_valid && decode_corrected;

    // Read row of this iteration
    assign read_row = decode_command[9:2] + decode_iteration * decode_command[17:10];

    // ------------------------------------------------------------------
    // Issue
    // ------------------------------------------------------------------

    tile_issue_window #(
        .DEPTH (WINDOW_DEPTH)
    ) u_window (
        .clk           (clk),
        .rst_n         (rst_n),
        .flush         (flush),
        .restore       (restart),
        .stop          (stop),
        .select_parity (issue_parity),
        .credit_return (credit_return),
        .write_valid   (decode_valid),
        .write_command ({decode_command[55:10], read_row, decode_command[1:0]}),
        .write_parity  (decode_parity),
        .issue_valid   (issue_valid),
        .issue_command (issue_command),
        .occupancy     (occupancy),
        .parity_single (parity_single),
        .parity_none   (parity_none)
    );

    // Work left per layer parity
    genvar p;
    generate
        for (p = 0; p < 2; p = p + 1) begin : g_work
            localparam [0:0] PARITY = p;

            assign pipe_work[p] = (fetch_active && fetch_parity == PARITY)
                               || (fetch_valid  && fetch_stage_parity == PARITY)
                               || (read_valid   && read_parity == PARITY)
                               || (decode_valid && decode_parity == PARITY);
            assign final_candidate[p] = !pipe_work[p] && parity_single[p];
            assign layer_idle[p]      = !pipe_work[p] && parity_none[p];
        end
    endgenerate

    // The swap cycle itself may issue the armed layer's first entry
    assign swap         = layer_end && ahead && swap_ready && !stop;
    assign issue_parity = running_parity ^ swap;
    assign issue_bank   = swap ? prefetch_bank  : running_bank;
    assign issue_epoch  = swap ? prefetch_epoch : running_epoch;
    assign issue_last   = issue_valid && final_candidate[issue_parity];
    assign arm_error    = (swap && prefetch_bad) || (rerun && source_bad);

    always @(posedge clk) begin
        if (!rst_n) begin
            running_parity <= 1'b1;
            running_bank   <= 1'b0;
            running_epoch  <= 16'd0;
            layer_end      <= 1'b1;
        end else if (rerun) begin
            running_bank   <= layer_bank;
            running_epoch  <= layer_epoch;
            layer_end      <= source_empty && !source_bad;
        end else if (swap) begin
            running_parity <= !running_parity;
            running_bank   <= prefetch_bank;
            running_epoch  <= prefetch_epoch;
            layer_end      <= (layer_idle[!running_parity] && !prefetch_bad) || issue_last;
        end else if (issue_last) begin
            layer_end      <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            prefetch_bank  <= 1'b0;
            prefetch_epoch <= 16'd0;
            prefetch_bad   <= 1'b0;
        end else if (load_armed && !rerun) begin
            prefetch_bank  <= armed_bank;
            prefetch_epoch <= armed_epoch;
            prefetch_bad   <= source_bad;
        end
    end

endmodule
