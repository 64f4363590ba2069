// ----------------------------------------------------------------------
// dma_source.sv   layer-ordered DMA fill stream
// ----------------------------------------------------------------------

module dma_source
    import kanun_tb_pkg::*;
(
    input  logic         clk,
    input  logic         sample,
    input  int unsigned  cycle,
    input  logic         rst_n,

    output logic         dma_valid,
    input  logic         dma_ready,
    output logic [1:0]   dma_tile,
    output logic [7:0]   dma_addr,
    output logic         dma_last,
    output logic [127:0] dma_data,

    input  int           gate,
    input  int           skip_requests,
    input  int           skip_segment,
    input  logic [1:0]   watch_tile,
    input  logic [7:0]   watch_ordinal,

    output int           errors,
    output int           index,
    output int           count,
    output int unsigned  accepted,
    output int unsigned  lost,
    output int           watch_accepts
);

    // {segment[7:0], tile[1:0], last, 5'b0, ordinal[7:0], row[7:0], variant[3:0], 4'b0}
    logic [39:0] beats [CASE_LINES];
    logic [3:0]  closed = 4'b0000;
    logic        holding = 1'b0;
    logic [1:0]  held_tile = 2'd0;
    logic        held_last = 1'b0;
    int          skip_seen = 0;
    logic [9:0]  watch_seen = 10'd0;

    initial begin
        string test_name;
        errors = 0;
        index = 0;
        count = 0;
        accepted = 0;
        lost = 0;
        watch_accepts = 0;
        dma_valid = 1'b0;
        dma_tile = 2'd0;
        dma_addr = 8'd0;
        dma_last = 1'b0;
        dma_data = 128'd0;
        for (int line = 0; line < CASE_LINES; line++) begin
            beats[line] = {40{1'b1}};
        end
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!built_in_bench(test_name)) begin
            $readmemh($sformatf("tests/cases/%s_dma.hex", test_name), beats);
        end
        while (count < CASE_LINES && beats[count] != {40{1'b1}}) begin
            count++;
        end
    end

    task automatic add_beat(input int segment, input int tile, input logic last, input logic [7:0] ordinal,
                            input logic [7:0] row, input logic [3:0] variant);
        beats[count] = {8'(segment), 2'(tile), last, 5'd0, ordinal, row, variant, 4'd0};
        count++;
    endtask

    // Empty stream for the next part of a run
    task automatic clear_beats();
        for (int line = 0; line < CASE_LINES; line++) begin
            beats[line] = {40{1'b1}};
        end
        count = 0;
        index = 0;
        accepted = 0;
        lost = 0;
        watch_accepts = 0;
        closed = 4'b0000;
        holding = 1'b0;
    endtask

    function automatic int segment_of(input int position);
        return int'(beats[position][39:32]);
    endfunction

    function automatic int segment_start(input int segment);
        for (int position = 0; position < count; position++) begin
            if (segment_of(position) >= segment) begin
                return position;
            end
        end
        return count;
    endfunction

    // Offer the next beat of an open segment
    always @(negedge clk) begin
        if (index < count && segment_of(index) <= gate) begin
            dma_valid <= 1'b1;
            dma_tile  <= beats[index][31:30];
            dma_last  <= beats[index][29];
            dma_addr  <= beats[index][15:8];
            dma_data  <= row_data(int'(beats[index][31:30]), beats[index][23:16], beats[index][15:8], beats[index][7:4]);
        end else begin
            dma_valid <= 1'b0;
        end
    end

    always @(posedge sample) begin
        if ({watch_tile, watch_ordinal} != watch_seen) begin
            watch_seen = {watch_tile, watch_ordinal};
            watch_accepts = 0;
        end
        if (skip_requests != skip_seen) begin
            skip_seen = skip_requests;
            index = segment_start(skip_segment);
            closed = 4'b0000;
            holding = 1'b0;
        end

        if (!rst_n && dma_ready) begin
            $display("ERROR cycle %0d: dma_ready high while rst_core_n is low", cycle);
            errors++;
        end

        if (rst_n && dma_ready && holding) begin
            holding = 1'b0;
            closed[held_tile] = held_last;
        end

        if (rst_n && dma_valid && dma_ready) begin
            // A beat for a closed fill waits in the input register of the spine
            if (closed[dma_tile]) begin
                holding = 1'b1;
                held_tile = dma_tile;
                held_last = dma_last;
            end else if (dma_last) begin
                closed[dma_tile] = 1'b1;
            end
            if (dma_tile == watch_tile && beats[index][23:16] == watch_ordinal) begin
                watch_accepts++;
            end
            index++;
            accepted++;
        end else if (rst_n && dma_valid && !holding && accepted > 0) begin
            lost++;
        end
    end

endmodule
