// ----------------------------------------------------------------------
// fault_collector.v   fault records, sticky status and replay requests
// ----------------------------------------------------------------------

module fault_collector (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [3:0]  layer_start,
    input  wire [3:0]  layer_done,
    input  wire [3:0]  tile_fault,
    input  wire [23:0] tile_fault_kind,
    input  wire [3:0]  tile_fault_prev,
    input  wire [3:0]  tile_corrected,

    input  wire        fault_dispatch,
    input  wire        fault_desc_load,
    input  wire        fault_descriptor,
    input  wire        fault_checkpoint,
    input  wire [7:0]  current_layer,
    input  wire        dispatcher_stopped,

    input  wire        load_corrected,
    input  wire [1:0]  desc_corrected,
    input  wire        checkpoint_corrected,

    input  wire        si_fault_ack,
    input  wire        si_replay_req,
    input  wire [1:0]  si_replay_tile,
    input  wire [7:0]  si_replay_layer,
    output reg         si_fault_valid,
    output reg  [15:0] si_fault_code,
    output reg         si_replay_ack,
    output reg  [1:0]  si_replay_status,

    output reg  [3:0]  tile_release,
    output reg  [15:0] release_count,
    output reg         replay_pending,
    output reg  [1:0]  replay_tile,
    output reg  [5:0]  replay_index,
    output reg         replay_clear,
    input  wire        replay_take,
    input  wire [3:0]  replay_sent,
    output reg  [31:0] completed,

    input  wire        fault_clear,
    input  wire [4:0]  top_clear,
    input  wire [23:0] tile_clear,
    output reg  [15:0] first_fault,
    output reg         first_fault_valid,
    output reg  [4:0]  top_sticky,
    output reg  [23:0] tile_sticky,
    output wire [3:0]  tile_waiting,
    output reg  [63:0] tile_corrected_count,
    output reg  [15:0] top_corrected_count
);

    // Sources 0 to 3 are the tiles, 4 to 8 the top kinds 0 to 4
    localparam SOURCES = 9;

    reg [31:0] started;
    reg [3:0]  started_any;
    reg [3:0]  replay_active;
    reg [31:0] replay_active_layer;
    reg [3:0]  replay_in_flight;
    reg [3:0]  replayed;
    reg [3:0]  release_owed;
    reg [15:0] fault_count;

    reg        ack_seen;
    reg        request_seen;
    reg [1:0]  request_tile;
    reg [7:0]  request_layer;

    reg [SOURCES-1:0]           queued;
    reg [SOURCES-1:0]           presented;
    reg [SOURCES*SOURCES-1:0]   older;
    reg [SOURCES*8-1:0]         record_layer;
    reg [11:0]                  record_kind;
    reg [3:0]                   record_persistent;
    reg [SOURCES-1:0]           pending;
    reg [SOURCES*8-1:0]         pending_layer;
    reg [11:0]                  pending_kind;
    reg [3:0]                   pending_persistent;

    wire [SOURCES-1:0]  fault_event;
    wire [SOURCES-1:0]  outstanding;
    wire [SOURCES-1:0]  closing;
    wire [3:0]          unfinished;
    wire [SOURCES-1:0]  requeue;
    wire [SOURCES-1:0]  arrive;
    wire [SOURCES-1:0]  head;
    wire                present;
    wire                handshake_end;
    wire [SOURCES*8-1:0] arrival_layer;
    wire [11:0]         arrival_kind;
    wire [SOURCES*8-1:0] incoming_layer;
    wire [11:0]         incoming_kind;
    wire [3:0]          incoming_persistent;
    wire [SOURCES*16-1:0] incoming_code;
    wire [SOURCES*16-1:0] stored_code;

    reg  [15:0] head_code;
    reg  [15:0] first_code;
    reg  [SOURCES*SOURCES-1:0] older_next;

    reg         request_outstanding;
    reg         request_replayed;
    reg         request_started_any;
    reg  [7:0]  request_started;
    reg  [7:0]  request_completed;
    reg  [7:0]  request_record_layer;

    wire        evaluate;
    wire        no_layer;
    wire        replayable;
    wire [7:0]  request_open;
    wire [7:0]  request_newer;
    wire        request_complete;
    wire        accept;
    wire        refuse;
    wire [3:0]  record_release;
    wire [3:0]  release_due;
    wire [3:0]  replay_waiting;
    wire [2:0]  top_increment;
    wire [16:0] top_sum;

    // ------------------------------------------------------------------
    // Layer counters
    // ------------------------------------------------------------------

    always @(posedge clk) begin : layer_count
        integer t;
        if (!rst_n) begin
            started <= 32'd0;
            completed <= 32'd0;
            started_any <= 4'd0;
        end else begin
            for (t = 0; t < 4; t = t + 1) begin
                started[t * 8 +: 8] <= started[t * 8 +: 8] + {7'd0, layer_start[t]};
                completed[t * 8 +: 8] <= completed[t * 8 +: 8] + {7'd0, layer_done[t]};
            end
            started_any <= started_any | layer_start;
        end
    end

    // ------------------------------------------------------------------
    // Record fields on arrival
    // ------------------------------------------------------------------

    function automatic [2:0] lowest_kind(input [5:0] kinds);
        integer k;
        begin
            lowest_kind = 3'd0;
            for (k = 5; k >= 0; k = k - 1) begin
                if (kinds[k]) begin
                    lowest_kind = k[2:0];
                end
            end
        end
    endfunction

    // A fault pulse in the cycle of a layer start belongs to the new layer.
    // A record queued again at the end of a handshake takes the fields of
    // the latest fault, which is this cycle's or the one kept as pending.
    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_tile
            localparam [1:0] UNIT = g;
            wire [7:0] running;
            assign running = started[g * 8 +: 8] + {7'd0, layer_start[g]} - 8'd1;
            assign arrival_layer[g * 8 +: 8] = (started_any[g] | layer_start[g]) ? running - {7'd0, tile_fault_prev[g]} : 8'd0;
            assign arrival_kind[g * 3 +: 3] = lowest_kind(tile_fault_kind[g * 6 +: 6]);
            assign incoming_layer[g * 8 +: 8] = fault_event[g] ? arrival_layer[g * 8 +: 8] : pending_layer[g * 8 +: 8];
            assign incoming_kind[g * 3 +: 3] = fault_event[g] ? arrival_kind[g * 3 +: 3] : pending_kind[g * 3 +: 3];
            assign incoming_persistent[g] = fault_event[g] ? replay_active[g] : pending_persistent[g];
            assign incoming_code[g * 16 +: 16] = {1'b0, UNIT, incoming_persistent[g], 1'b0, incoming_kind[g * 3 +: 3], incoming_layer[g * 8 +: 8]};
            assign stored_code[g * 16 +: 16] = {1'b0, UNIT, record_persistent[g], 1'b0, record_kind[g * 3 +: 3], record_layer[g * 8 +: 8]};
        end
        for (g = 4; g < SOURCES; g = g + 1) begin : g_top
            localparam [3:0] KIND = g - 4;
            assign arrival_layer[g * 8 +: 8] = current_layer;
            assign incoming_layer[g * 8 +: 8] = fault_event[g] ? current_layer : pending_layer[g * 8 +: 8];
            assign incoming_code[g * 16 +: 16] = {4'b1000, KIND, incoming_layer[g * 8 +: 8]};
            assign stored_code[g * 16 +: 16] = {4'b1000, KIND, record_layer[g * 8 +: 8]};
        end
    endgenerate

    // ------------------------------------------------------------------
    // Queue in arrival order
    // ------------------------------------------------------------------

    assign fault_event = {refuse, fault_checkpoint, fault_descriptor, fault_desc_load, fault_dispatch, tile_fault};
    assign outstanding = queued | presented;
    assign closing = handshake_end ? presented : {SOURCES{1'b0}};
    assign requeue = closing & (pending | fault_event);
    assign arrive = (fault_event & ~outstanding) | requeue;

    // older[i*9+j] is set when source j was queued before source i. Sources
    // arriving in the same cycle are ordered by number.
    always @(*) begin : queue_order
        integer i;
        integer j;
        for (i = 0; i < SOURCES; i = i + 1) begin
            for (j = 0; j < SOURCES; j = j + 1) begin
                if (i == j) begin
                    older_next[i * SOURCES + j] = 1'b0;
                end else if (arrive[i]) begin
                    older_next[i * SOURCES + j] = queued[j] | (arrive[j] & (j < i));
                end else if (arrive[j]) begin
                    older_next[i * SOURCES + j] = 1'b0;
                end else begin
                    older_next[i * SOURCES + j] = older[i * SOURCES + j];
                end
            end
        end
    end

    generate
        for (g = 0; g < SOURCES; g = g + 1) begin : g_head
            assign head[g] = queued[g] & ~|(older[g * SOURCES +: SOURCES] & queued);
        end
    endgenerate

    always @(*) begin : queue_head
        integer i;
        head_code = 16'd0;
        for (i = 0; i < SOURCES; i = i + 1) begin
            if (head[i]) begin
                head_code = head_code | stored_code[i * 16 +: 16];
            end
        end
    end

    assign present = !si_fault_valid & !ack_seen & (|queued);

    always @(posedge clk) begin
        if (!rst_n) begin
            queued <= {SOURCES{1'b0}};
            older <= {SOURCES*SOURCES{1'b0}};
        end else begin
            queued <= (queued & ~(present ? head : {SOURCES{1'b0}})) | arrive;
            older <= older_next;
        end
    end

    always @(posedge clk) begin : record_store
        integer i;
        integer t;
        if (!rst_n) begin
            record_layer <= {SOURCES*8{1'b0}};
            record_kind <= 12'd0;
            record_persistent <= 4'd0;
        end else begin
            for (i = 0; i < SOURCES; i = i + 1) begin
                if (arrive[i]) begin
                    record_layer[i * 8 +: 8] <= incoming_layer[i * 8 +: 8];
                end
            end
            for (t = 0; t < 4; t = t + 1) begin
                if (arrive[t]) begin
                    record_kind[t * 3 +: 3] <= incoming_kind[t * 3 +: 3];
                    record_persistent[t] <= incoming_persistent[t];
                end
            end
        end
    end

    // Faults of a source whose record is queued or presented
    always @(posedge clk) begin : pending_store
        integer i;
        integer t;
        if (!rst_n) begin
            pending <= {SOURCES{1'b0}};
            pending_layer <= {SOURCES*8{1'b0}};
            pending_kind <= 12'd0;
            pending_persistent <= 4'd0;
        end else begin
            pending <= (pending & ~closing) | (fault_event & outstanding & ~closing);
            for (i = 0; i < SOURCES; i = i + 1) begin
                if (fault_event[i] && outstanding[i]) begin
                    pending_layer[i * 8 +: 8] <= arrival_layer[i * 8 +: 8];
                end
            end
            for (t = 0; t < 4; t = t + 1) begin
                if (fault_event[t] && outstanding[t]) begin
                    pending_kind[t * 3 +: 3] <= arrival_kind[t * 3 +: 3];
                    pending_persistent[t] <= replay_active[t];
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Record handshake
    // ------------------------------------------------------------------

    // The record stays presented until the safety island lowers its acknowledge
    assign handshake_end = (|presented) & !si_fault_valid & !ack_seen;

    always @(posedge clk) begin
        if (!rst_n) begin
            ack_seen <= 1'b0;
            si_fault_valid <= 1'b0;
            si_fault_code <= 16'd0;
            presented <= {SOURCES{1'b0}};
        end else begin
            ack_seen <= si_fault_ack;
            if (present) begin
                si_fault_valid <= 1'b1;
                si_fault_code <= head_code;
                presented <= head;
            end else if (si_fault_valid && ack_seen) begin
                si_fault_valid <= 1'b0;
            end else if (handshake_end) begin
                presented <= {SOURCES{1'b0}};
            end
        end
    end

    assign tile_waiting = outstanding[3:0];

    // A record stops taking replay requests in the cycle its acknowledge is seen low
    assign unfinished = outstanding[3:0] & ~closing[3:0];

    // ------------------------------------------------------------------
    // Release
    // ------------------------------------------------------------------

    always @(posedge clk) begin : fault_counter
        integer t;
        if (!rst_n) begin
            fault_count <= 16'd0;
        end else begin
            for (t = 0; t < 4; t = t + 1) begin
                fault_count[t * 4 +: 4] <= fault_count[t * 4 +: 4] + {3'd0, tile_fault[t]};
            end
        end
    end

    // A new fault of the tile cancels a release still owed, because its own
    // record will send one. A release also waits while an accepted replay of
    // its tile is not yet sent or dropped, so that ctl_replay reaches the
    // partition first.
    assign record_release = closing[3:0] & ~requeue[3:0];
    assign release_due = (release_owed | record_release) & ~tile_fault;

    always @(posedge clk) begin : release_send
        integer t;
        if (!rst_n) begin
            release_owed <= 4'd0;
            tile_release <= 4'd0;
            release_count <= 16'd0;
        end else begin
            release_owed <= release_due & replay_waiting;
            tile_release <= release_due & ~replay_waiting;
            for (t = 0; t < 4; t = t + 1) begin
                if (release_due[t] && !replay_waiting[t]) begin
                    release_count[t * 4 +: 4] <= fault_count[t * 4 +: 4];
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Replay requests
    // ------------------------------------------------------------------

    always @(*) begin : request_select
        integer t;
        request_outstanding = 1'b0;
        request_replayed = 1'b0;
        request_started_any = 1'b0;
        request_started = 8'd0;
        request_completed = 8'd0;
        request_record_layer = 8'd0;
        for (t = 0; t < 4; t = t + 1) begin
            if (request_tile == t[1:0]) begin
                request_outstanding = unfinished[t];
                request_replayed = replayed[t];
                request_started_any = started_any[t];
                request_started = started[t * 8 +: 8];
                request_completed = completed[t * 8 +: 8];
                request_record_layer = record_layer[t * 8 +: 8];
            end
        end
    end

    // A request is taken once per record and only for the layer it names.
    // The partition itself ignores a replay of the layer put back as armed,
    // or of a newer layer than the one it is replaying.
    assign evaluate = request_seen & !si_replay_ack & !replay_pending;
    assign no_layer = !request_started_any;
    assign replayable = request_outstanding & !request_replayed & (request_record_layer == request_layer);
    assign accept = evaluate & replayable;
    assign refuse = evaluate & !accept;

    // Layers complete in order and at most two are open, so the named layer
    // is complete when fewer layers are open than were started after it.
    // The counts hold still here, because the tile's fault holds completion.
    assign request_open = request_started - request_completed;
    assign request_newer = request_started - 8'd1 - request_layer;
    assign request_complete = no_layer | (request_open <= request_newer);

    always @(posedge clk) begin
        if (!rst_n) begin
            request_seen <= 1'b0;
            request_tile <= 2'd0;
            request_layer <= 8'd0;
            si_replay_ack <= 1'b0;
            si_replay_status <= 2'd0;
            replay_pending <= 1'b0;
            replay_tile <= 2'd0;
            replay_index <= 6'd0;
            replay_clear <= 1'b0;
        end else begin
            request_seen <= si_replay_req;
            request_tile <= si_replay_tile;
            request_layer <= si_replay_layer;

            if (evaluate) begin
                si_replay_ack <= 1'b1;
                if (replayable) begin
                    si_replay_status <= 2'd0;
                end else if (no_layer) begin
                    si_replay_status <= 2'd2;
                end else begin
                    si_replay_status <= 2'd1;
                end
            end else if (si_replay_ack && !request_seen) begin
                si_replay_ack <= 1'b0;
            end

            // A stopped dispatcher cannot read the stores, so the request is dropped
            if (accept) begin
                replay_pending <= !dispatcher_stopped;
                replay_tile <= request_tile;
                replay_index <= request_layer[5:0];
                replay_clear <= no_layer;
            end else if (replay_take || dispatcher_stopped) begin
                replay_pending <= 1'b0;
            end
        end
    end

    // Accepted replays not yet sent to the tile
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_waiting
            localparam [1:0] UNIT = g;

            always @(posedge clk) begin
                if (!rst_n || dispatcher_stopped || replay_sent[g]) begin
                    replay_in_flight[g] <= 1'b0;
                end else if (replay_take && (replay_tile == UNIT)) begin
                    replay_in_flight[g] <= 1'b1;
                end
            end

            assign replay_waiting[g] = (accept & !dispatcher_stopped & (request_tile == UNIT))
                                     | (replay_pending & (replay_tile == UNIT))
                                     | replay_in_flight[g];
        end
    endgenerate

    always @(posedge clk) begin : replay_once
        integer t;
        if (!rst_n) begin
            replayed <= 4'd0;
        end else begin
            for (t = 0; t < 4; t = t + 1) begin
                if (arrive[t]) begin
                    replayed[t] <= 1'b0;
                end else if (accept && (request_tile == t[1:0])) begin
                    replayed[t] <= 1'b1;
                end
            end
        end
    end

    // Persistent marking lasts until the replayed layer completes. A later
    // replay of a newer layer leaves the marked layer in place while it is
    // incomplete, since the partition ignores that replay. A replay of a
    // completed layer runs nothing and marks nothing.
    always @(posedge clk) begin : persistent_mark
        integer t;
        reg     marked_done;
        reg     older_request;
        if (!rst_n) begin
            replay_active <= 4'd0;
            replay_active_layer <= 32'd0;
        end else begin
            for (t = 0; t < 4; t = t + 1) begin
                marked_done = layer_done[t] && (completed[t * 8 +: 8] == replay_active_layer[t * 8 +: 8]);
                older_request = (request_layer == replay_active_layer[t * 8 +: 8] - 8'd1);
                if (accept && !request_complete && (request_tile == t[1:0])) begin
                    replay_active[t] <= 1'b1;
                    if (!replay_active[t] || marked_done || older_request) begin
                        replay_active_layer[t * 8 +: 8] <= request_layer;
                    end
                end else if (marked_done) begin
                    replay_active[t] <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Sticky status and first fault
    // ------------------------------------------------------------------

    always @(*) begin : first_fault_pick
        integer i;
        first_code = 16'd0;
        for (i = SOURCES - 1; i >= 0; i = i - 1) begin
            if (arrive[i]) begin
                first_code = incoming_code[i * 16 +: 16];
            end
        end
    end

    always @(posedge clk) begin : sticky_status
        integer t;
        if (!rst_n) begin
            top_sticky <= 5'd0;
            tile_sticky <= 24'd0;
            first_fault <= 16'd0;
            first_fault_valid <= 1'b0;
        end else begin
            if (fault_clear) begin
                top_sticky <= fault_event[8:4];
                first_fault <= 16'd0;
                first_fault_valid <= 1'b0;
            end else begin
                top_sticky <= (top_sticky & ~top_clear) | fault_event[8:4];
            end

            for (t = 0; t < 4; t = t + 1) begin
                if (fault_clear) begin
                    tile_sticky[t * 6 +: 6] <= tile_fault[t] ? tile_fault_kind[t * 6 +: 6] : 6'd0;
                end else begin
                    tile_sticky[t * 6 +: 6] <= (tile_sticky[t * 6 +: 6] & ~tile_clear[t * 6 +: 6]) | (tile_fault[t] ? tile_fault_kind[t * 6 +: 6] : 6'd0);
                end
            end

            if ((|arrive) && (!first_fault_valid || fault_clear)) begin
                first_fault <= first_code;
                first_fault_valid <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Corrected counters
    // ------------------------------------------------------------------

    assign top_increment = {2'd0, load_corrected} + {1'b0, desc_corrected} + {2'd0, checkpoint_corrected};
    assign top_sum = {1'b0, top_corrected_count} + {14'd0, top_increment};

    always @(posedge clk) begin : corrected_count
        integer t;
        if (!rst_n) begin
            tile_corrected_count <= 64'd0;
            top_corrected_count <= 16'd0;
        end else begin
            for (t = 0; t < 4; t = t + 1) begin
                if (tile_corrected[t] && (tile_corrected_count[t * 16 +: 16] != 16'hFFFF)) begin
                    tile_corrected_count[t * 16 +: 16] <= tile_corrected_count[t * 16 +: 16] + 16'd1;
                end
            end
            top_corrected_count <= top_sum[16] ? 16'hFFFF : top_sum[15:0];
        end
    end

endmodule
