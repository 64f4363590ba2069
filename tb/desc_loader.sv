// ----------------------------------------------------------------------
// desc_loader.sv   command buffer and descriptor loader
// ----------------------------------------------------------------------

module desc_loader
    import kanun_tb_pkg::*;
(
    input  logic         clk,
    input  logic         sample,
    input  int unsigned  cycle,
    input  logic         rst_n,

    output logic         desc_valid,
    input  logic         desc_ready,
    output logic [2:0]   desc_target,
    output logic [7:0]   desc_addr,
    output logic [63:0]  desc_data,

    output int           errors
);

    logic [79:0] words [CASE_LINES];
    int          count = 0;
    int unsigned first_accept = 0;

    initial begin
        string test_name;
        errors = 0;
        desc_valid = 1'b0;
        desc_target = 3'd0;
        desc_addr = 8'd0;
        desc_data = 64'd0;
        for (int line = 0; line < CASE_LINES; line++) begin
            words[line] = {80{1'b1}};
        end
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!built_in_bench(test_name)) begin
            $readmemh($sformatf("tests/cases/%s_desc.hex", test_name), words);
        end
        while (count < CASE_LINES && words[count][75:72] != 4'hF) begin
            count++;
        end
    end

    always @(posedge sample) begin
        if (!rst_n && desc_ready) begin
            $display("ERROR cycle %0d: desc_ready high while rst_core_n is low", cycle);
            errors++;
        end
    end

    task automatic add_word(input int group, input int target, input logic [7:0] addr, input logic [63:0] code);
        words[count] = {4'(group), 4'(target), addr, code};
        count++;
    endtask

    // Empty program for the next part of a run
    task automatic clear_words();
        for (int line = 0; line < CASE_LINES; line++) begin
            words[line] = {80{1'b1}};
        end
        count = 0;
        first_accept = 0;
    endtask

    // Send every word of a group back to back
    task automatic send_group(input int group);
        logic accepted;
        first_accept = 0;
        for (int position = 0; position < count; position++) begin
            if (int'(words[position][79:76]) == group) begin
                @(negedge clk);
                desc_valid <= 1'b1;
                desc_target <= words[position][74:72];
                desc_addr <= words[position][71:64];
                desc_data <= words[position][63:0];
                accepted = 1'b0;
                while (!accepted) begin
                    @(posedge sample);
                    accepted = desc_valid && desc_ready && rst_n;
                end
                if (first_accept == 0) begin
                    first_accept = cycle;
                end
            end
        end
        @(negedge clk);
        desc_valid <= 1'b0;
    endtask

endmodule
