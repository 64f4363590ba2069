// ----------------------------------------------------------------------
// core_regs.v   core register map and ring crossing, core side
// ----------------------------------------------------------------------

module core_regs (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        ring_request,
    input  wire        ring_write,
    input  wire [7:0]  ring_addr,
    input  wire [15:0] ring_wdata,
    output reg         ring_ack,
    output reg  [15:0] ring_rdata,
    input  wire        ring_core_down,
    output reg         ring_ready,

    input  wire        dispatcher_busy,
    input  wire        dispatcher_done,
    input  wire        dispatcher_stopped,
    input  wire [7:0]  last_layer,
    input  wire [7:0]  layer_count,
    input  wire [15:0] epoch,
    input  wire        scrub,
    input  wire [3:0]  tile_waiting,
    input  wire        beat_seen,
    input  wire [15:0] first_fault,
    input  wire        first_fault_valid,
    input  wire [4:0]  top_sticky,
    input  wire [23:0] tile_sticky,
    input  wire [63:0] tile_corrected_count,
    input  wire [15:0] top_corrected_count,

    output reg         go,
    output reg  [7:0]  start_addr,
    output reg         preset,
    output reg  [15:0] preset_epoch,
    output reg         fault_clear,
    output reg  [4:0]  top_clear,
    output reg  [23:0] tile_clear,

    output reg  [11:0] tile_inject,
    output wire        inject_dma,
    output wire [1:0]  inject_tile,
    output wire        inject_compare_a,
    output wire        inject_compare_b,
    output wire        inject_desc,
    output wire        inject_checkpoint,
    output wire [2:0]  inject_kind,
    input  wire        dma_inject_done,
    input  wire        compare_inject_done,
    input  wire        desc_inject_done,
    input  wire        checkpoint_inject_done
);

    localparam [7:0]  ADDR_ID            = 8'h00;
    localparam [7:0]  ADDR_CONTROL       = 8'h01;
    localparam [7:0]  ADDR_STATUS        = 8'h02;
    localparam [7:0]  ADDR_LAYER         = 8'h03;
    localparam [7:0]  ADDR_EPOCH         = 8'h04;
    localparam [7:0]  ADDR_EPOCH_PRESET  = 8'h05;
    localparam [7:0]  ADDR_FIRST_FAULT   = 8'h06;
    localparam [7:0]  ADDR_FAULT_CLEAR   = 8'h07;
    localparam [7:0]  ADDR_TOP_FAULT     = 8'h08;
    localparam [7:0]  ADDR_TILE_FAULT    = 8'h10;
    localparam [7:0]  ADDR_TILE_CORR     = 8'h14;
    localparam [7:0]  ADDR_TOP_CORR      = 8'h18;
    localparam [7:0]  ADDR_INJECT        = 8'h20;
    localparam [7:0]  ADDR_INJECT_STATUS = 8'h21;

    localparam [15:0] ID_VALUE           = 16'h4B53;

    reg        inject_armed;
    reg [2:0]  inject_target;
    reg [2:0]  armed_kind;
    reg [15:0] read_value;
    reg [15:0] tile_fault_value;
    reg [15:0] tile_corrected_value;

    wire       request_seen;
    wire       down_seen;
    wire       access;
    wire       write_access;
    wire [2:0] write_target;
    wire [2:0] write_kind;
    wire       tile_kind;
    wire       spine_kind;
    wire       inject_acted;

    integer t;

    // ------------------------------------------------------------------
    // Ring crossing
    // ------------------------------------------------------------------

    sync_bit u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ring_request),
        .q     (request_seen)
    );

    sync_bit u_down_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ring_core_down),
        .q     (down_seen)
    );

    // After a reset, accesses wait until the ring side has seen the core
    // down and its request is low. A request still high from before the
    // reset was answered with the error flag and must not be carried out.
    always @(posedge clk) begin
        if (!rst_n) begin
            ring_ready <= 1'b0;
        end else if (down_seen && !request_seen) begin
            ring_ready <= 1'b1;
        end
    end

    // Address and write data are held by the ring side while the request is high
    assign access = request_seen & !ring_ack & ring_ready;
    assign write_access = access & ring_write;

    always @(posedge clk) begin
        if (!rst_n) begin
            ring_ack <= 1'b0;
        end else if (access) begin
            ring_ack <= 1'b1;
        end else if (!request_seen) begin
            ring_ack <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (access) begin
            ring_rdata <= read_value;
        end
    end

    // ------------------------------------------------------------------
    // Read map
    // ------------------------------------------------------------------

    always @(*) begin : tile_select
        integer tile;
        tile_fault_value = 16'd0;
        tile_corrected_value = 16'd0;
        for (tile = 0; tile < 4; tile = tile + 1) begin
            if (ring_addr[1:0] == tile[1:0]) begin
                tile_fault_value = {10'd0, tile_sticky[tile * 6 +: 6]};
                tile_corrected_value = tile_corrected_count[tile * 16 +: 16];
            end
        end
    end

    always @(*) begin
        read_value = 16'd0;
        case (ring_addr)
            ADDR_ID:            read_value = ID_VALUE;
            ADDR_CONTROL:       read_value = {start_addr, 8'd0};
            ADDR_STATUS:        read_value = {8'd0, tile_waiting, dispatcher_done, scrub, dispatcher_stopped, dispatcher_busy};
            ADDR_LAYER:         read_value = {layer_count, last_layer};
            ADDR_EPOCH:         read_value = epoch;
            ADDR_FIRST_FAULT:   read_value = first_fault;
            ADDR_TOP_FAULT:     read_value = {first_fault_valid, 10'd0, top_sticky};
            ADDR_TOP_CORR:      read_value = top_corrected_count;
            ADDR_INJECT_STATUS: read_value = {15'd0, inject_armed};
            default: begin
                if (ring_addr[7:2] == ADDR_TILE_FAULT[7:2]) begin
                    read_value = tile_fault_value;
                end
                if (ring_addr[7:2] == ADDR_TILE_CORR[7:2]) begin
                    read_value = tile_corrected_value;
                end
            end
        endcase
    end

    // ------------------------------------------------------------------
    // Write strobes
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            go <= 1'b0;
            start_addr <= 8'd0;
            preset <= 1'b0;
            preset_epoch <= 16'd0;
            fault_clear <= 1'b0;
            top_clear <= 5'd0;
            tile_clear <= 24'd0;
        end else begin
            go <= write_access & (ring_addr == ADDR_CONTROL) & ring_wdata[0];
            if (write_access && (ring_addr == ADDR_CONTROL)) begin
                start_addr <= ring_wdata[15:8];
            end

            // 0xFFFF is the unwritten-row marker and is refused like a late preset
            preset <= write_access & (ring_addr == ADDR_EPOCH_PRESET) & !beat_seen & (ring_wdata != 16'hFFFF);
            if (write_access && (ring_addr == ADDR_EPOCH_PRESET)) begin
                preset_epoch <= ring_wdata;
            end

            fault_clear <= write_access & (ring_addr == ADDR_FAULT_CLEAR) & ring_wdata[0];
            top_clear <= (write_access && (ring_addr == ADDR_TOP_FAULT)) ? ring_wdata[4:0] : 5'd0;
            for (t = 0; t < 4; t = t + 1) begin
                tile_clear[t * 6 +: 6] <= (write_access && (ring_addr == ADDR_TILE_FAULT + t[7:0])) ? ring_wdata[5:0] : 6'd0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Error injection
    // ------------------------------------------------------------------

    assign write_target = ring_wdata[5:3];
    assign write_kind = ring_wdata[2:0];

    // Tile kinds other than 3 are held by the partition itself
    assign tile_kind = !write_target[2] & (write_kind != 3'd0) & (write_kind != 3'd3);
    assign spine_kind = (!write_target[2] & (write_kind == 3'd3))
                      | ((write_target == 3'd4) & ((write_kind == 3'd1) | (write_kind == 3'd2)))
                      | (((write_target == 3'd4) | (write_target == 3'd5)) & (write_kind >= 3'd4) & (write_kind <= 3'd6));

    assign inject_dma = inject_armed & !inject_target[2];
    assign inject_tile = inject_target[1:0];
    assign inject_compare_a = inject_armed & (inject_target == 3'd4) & (armed_kind == 3'd1);
    assign inject_compare_b = inject_armed & (inject_target == 3'd4) & (armed_kind == 3'd2);
    assign inject_desc = inject_armed & (inject_target == 3'd4) & armed_kind[2];
    assign inject_checkpoint = inject_armed & (inject_target == 3'd5);
    assign inject_kind = armed_kind;

    assign inject_acted = dma_inject_done | compare_inject_done | desc_inject_done | checkpoint_inject_done;

    always @(posedge clk) begin : injection
        integer tile;
        if (!rst_n) begin
            inject_armed <= 1'b0;
            inject_target <= 3'd0;
            armed_kind <= 3'd0;
            tile_inject <= 12'd0;
        end else begin
            tile_inject <= 12'd0;
            if (write_access && (ring_addr == ADDR_INJECT)) begin
                inject_armed <= spine_kind;
                inject_target <= write_target;
                armed_kind <= write_kind;
                for (tile = 0; tile < 4; tile = tile + 1) begin
                    if (tile_kind && (write_target[1:0] == tile[1:0])) begin
                        tile_inject[tile * 3 +: 3] <= write_kind;
                    end
                end
            end else if (inject_acted) begin
                inject_armed <= 1'b0;
            end
        end
    end

endmodule
