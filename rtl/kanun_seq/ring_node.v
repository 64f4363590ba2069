// ----------------------------------------------------------------------
// ring_node.v   register ring node 0 and crossing, ring side
// ----------------------------------------------------------------------

module ring_node (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_ready,
    output reg         core_down,

    input  wire [15:0] ring_in_data,
    input  wire        ring_in_frame,
    output reg  [15:0] ring_out_data,
    output reg         ring_out_frame,

    output reg         request,
    output reg         write,
    output reg  [7:0]  addr,
    output reg  [15:0] wdata,
    input  wire        ack,
    input  wire [15:0] rdata
);

    localparam WORD_IDLE      = 2'd3;

    localparam ACCESS_IDLE    = 2'd0;
    localparam ACCESS_COLLECT = 2'd1;
    localparam ACCESS_WAIT    = 2'd2;
    localparam ACCESS_RELEASE = 2'd3;

    localparam QUEUE_DEPTH    = 4;

    reg [15:0] first_data;
    reg        first_frame;
    reg [15:0] second_data;
    reg        second_frame;
    reg [1:0]  second_word;
    reg        second_own;

    reg [1:0]  access_state;
    reg        served_active;
    reg        served_done;
    reg        served_error;
    reg [15:0] response_data;

    reg [10:0] queue [0:QUEUE_DEPTH-1];
    reg [1:0]  queue_read;
    reg [1:0]  queue_write;
    reg [2:0]  queue_count;

    reg [1:0]  send_count;
    reg [15:0] send_data;
    reg        send_error;

    wire        ack_seen;
    wire        core_alive;
    wire        first_request;
    wire        input_request;
    wire [1:0]  first_word;
    wire        first_own;
    wire        first_idle;
    wire        second_idle;
    wire        input_idle;
    wire        own_start;
    wire        free;
    wire        queue_full;
    wire [10:0] head;
    wire        head_served;
    wire        head_error;
    wire        head_ready;
    wire        start_response;

    // ------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------

    sync_bit u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ack),
        .q     (ack_seen)
    );

    // Low while the core is in reset, and after a ring reset until it is known
    sync_bit u_core_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_ready),
        .q     (core_alive)
    );

    // The core side stays not ready after its reset until it sees this
    // flag, so a core reset shorter than a ring cycle is never missed. The
    // request is already low whenever the flag is set.
    always @(posedge clk) begin
        if (!rst_n) begin
            core_down <= 1'b1;
        end else begin
            core_down <= !core_alive;
        end
    end

    // ------------------------------------------------------------------
    // Frame tracking
    // ------------------------------------------------------------------

    // A request (type 0 or 1) addressed to node 0
    assign first_request = !first_data[15] & (first_data[13:8] == 6'd0);
    assign input_request = !ring_in_data[15] & (ring_in_data[13:8] == 6'd0);

    assign first_word = first_frame ? 2'd0
                      : (second_word == 2'd0) ? 2'd1
                      : (second_word == 2'd1) ? 2'd2
                      : WORD_IDLE;

    assign first_own = first_frame ? first_request : ((first_word != WORD_IDLE) & second_own);

    assign first_idle = (first_word == WORD_IDLE) | first_own;
    assign second_idle = (second_word == WORD_IDLE) | second_own;

    // The response check needs the word now on the input, so ring_in is used
    // here before its register. The ring port budget leaves room for it.
    assign input_idle = ring_in_frame ? input_request
                      : ((first_word == 2'd0) | (first_word == 2'd1)) ? first_own
                      : 1'b1;

    always @(posedge clk) begin
        if (!rst_n) begin
            first_data <= 16'd0;
            first_frame <= 1'b0;
            second_data <= 16'd0;
            second_frame <= 1'b0;
            second_word <= WORD_IDLE;
            second_own <= 1'b0;
        end else begin
            first_data <= ring_in_data;
            first_frame <= ring_in_frame;
            second_data <= first_data;
            second_frame <= first_frame;
            second_word <= first_word;
            second_own <= first_own;
        end
    end

    // ------------------------------------------------------------------
    // Request capture and crossing
    // ------------------------------------------------------------------

    assign own_start = first_frame & first_own;
    assign free = (access_state == ACCESS_IDLE) & !served_active;
    assign queue_full = (queue_count == QUEUE_DEPTH);

    always @(posedge clk) begin
        if (!rst_n) begin
            access_state <= ACCESS_IDLE;
            request <= 1'b0;
            write <= 1'b0;
            addr <= 8'd0;
            wdata <= 16'd0;
            served_done <= 1'b0;
            served_error <= 1'b0;
            response_data <= 16'd0;
        end else begin
            case (access_state)
                ACCESS_IDLE: begin
                    if (own_start && free && core_alive && !queue_full) begin
                        write <= first_data[14];
                        addr <= first_data[7:0];
                        served_done <= 1'b0;
                        access_state <= ACCESS_COLLECT;
                    end
                end
                ACCESS_COLLECT: begin
                    wdata <= first_data;
                    request <= 1'b1;
                    access_state <= ACCESS_WAIT;
                end
                ACCESS_WAIT: begin
                    if (!core_alive) begin
                        request <= 1'b0;
                        served_done <= 1'b1;
                        served_error <= 1'b1;
                        response_data <= 16'd0;
                        access_state <= ACCESS_RELEASE;
                    end else if (ack_seen) begin
                        request <= 1'b0;
                        served_done <= 1'b1;
                        served_error <= 1'b0;
                        response_data <= write ? wdata : rdata;
                        access_state <= ACCESS_RELEASE;
                    end
                end
                default: begin
                    if (!ack_seen) begin
                        access_state <= ACCESS_IDLE;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------
    // Response queue
    // ------------------------------------------------------------------

    // Entry: {served, error, write, addr}. Requests met while busy or in a
    // core reset are queued as error responses behind the one being served.
    assign head = queue[queue_read];
    assign head_served = head[10];
    assign head_error = head[9] | (head_served & served_error);
    assign head_ready = (queue_count != 3'd0) & (!head_served | served_done);

    assign start_response = head_ready & (send_count == 2'd0) & second_idle & first_idle & input_idle;

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_read <= 2'd0;
            queue_write <= 2'd0;
            queue_count <= 3'd0;
            served_active <= 1'b0;
        end else begin
            if (own_start && !queue_full) begin
                queue[queue_write] <= {free & core_alive, !(free & core_alive), first_data[14], first_data[7:0]};
                queue_write <= queue_write + 2'd1;
            end

            if (start_response) begin
                queue_read <= queue_read + 2'd1;
            end

            queue_count <= queue_count + {2'd0, own_start & !queue_full} - {2'd0, start_response};

            if (own_start && free && core_alive && !queue_full) begin
                served_active <= 1'b1;
            end else if (start_response && head_served) begin
                served_active <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Output stage
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            ring_out_data <= 16'd0;
            ring_out_frame <= 1'b0;
            send_count <= 2'd0;
            send_data <= 16'd0;
            send_error <= 1'b0;
        end else if (send_count == 2'd2) begin
            ring_out_data <= send_data;
            ring_out_frame <= 1'b0;
            send_count <= 2'd1;
        end else if (send_count == 2'd1) begin
            ring_out_data <= {15'd0, send_error};
            ring_out_frame <= 1'b0;
            send_count <= 2'd0;
        end else if (start_response) begin
            ring_out_data <= {1'b1, head[8], 6'd0, head[7:0]};
            ring_out_frame <= 1'b1;
            send_data <= (head_served && !head_error) ? response_data : 16'd0;
            send_error <= head_error;
            send_count <= 2'd2;
        end else if (second_own) begin
            ring_out_data <= 16'd0;
            ring_out_frame <= 1'b0;
        end else begin
            ring_out_data <= second_data;
            ring_out_frame <= second_frame;
        end
    end

endmodule
