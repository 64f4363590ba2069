// ----------------------------------------------------------------------
// tile_cmd_buffer.v   command buffer with read fault injection
// ----------------------------------------------------------------------

module tile_cmd_buffer (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        write_valid,
    input  wire [6:0]  write_addr,
    input  wire [63:0] write_data,

    input  wire        read_valid,
    input  wire [6:0]  read_addr,
    output wire [63:0] read_data,

    input  wire [2:0]  inject_kind
);

    localparam [2:0] INJECT_DATA_SINGLE = 3'd4;
    localparam [2:0] INJECT_DATA_DOUBLE = 3'd5;
    localparam [2:0] INJECT_ADDRESS     = 3'd6;

    reg        single_pending;
    reg        double_pending;
    reg        address_pending;
    reg  [1:0] data_flip;
    wire       inject_new;
    wire       keep;
    wire [6:0] macro_addr;
    wire [63:0] macro_data;

    // One injection of kinds 4 to 7 is pending at a time, and a new one
    // replaces it, so two never act on the same read
    assign inject_new = (inject_kind >= INJECT_DATA_SINGLE);
    assign keep       = !read_valid && !inject_new;

    always @(posedge clk) begin
        if (!rst_n) begin
            single_pending  <= 1'b0;
            double_pending  <= 1'b0;
            address_pending <= 1'b0;
            data_flip       <= 2'b00;
        end else begin
            single_pending  <= (single_pending  && keep) || (inject_kind == INJECT_DATA_SINGLE);
            double_pending  <= (double_pending  && keep) || (inject_kind == INJECT_DATA_DOUBLE);
            address_pending <= (address_pending && keep) || (inject_kind == INJECT_ADDRESS);
            data_flip[0]    <= read_valid && (single_pending || double_pending);
            data_flip[1]    <= read_valid && double_pending;
        end
    end

    // The decoders keep the requested address, so a flipped pin reads as a wrong entry
    assign macro_addr = {read_addr[6:1], read_addr[0] ^ address_pending};

    regfile_128x64 u_regfile (
        .clk   (clk),
        .ren   (read_valid),
        .raddr (macro_addr),
        .rdata (macro_data),
        .wen   (write_valid),
        .waddr (write_addr),
        .wdata (write_data)
    );

    assign read_data = {macro_data[63:2], macro_data[1:0] ^ data_flip};

endmodule
