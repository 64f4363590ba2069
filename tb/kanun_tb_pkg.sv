// ----------------------------------------------------------------------
// kanun_tb_pkg.sv   shared constants and functions of the testbench
// ----------------------------------------------------------------------

package kanun_tb_pkg;

    localparam int CASE_LINES   = 4096;
    localparam int STREAM_DEPTH = 8192;

    // Fault units and kinds
    localparam int UNIT_TOP        = 4;
    localparam int KIND_LOCKSTEP   = 0;
    localparam int KIND_CRC        = 1;
    localparam int KIND_EPOCH      = 2;
    localparam int KIND_COMMAND    = 3;
    localparam int KIND_ARM        = 4;
    localparam int KIND_CREDIT     = 5;
    localparam int KIND_DISPATCH   = 0;
    localparam int KIND_DESC_LOAD  = 1;
    localparam int KIND_DESCRIPTOR = 2;
    localparam int KIND_CHECKPOINT = 3;
    localparam int KIND_REPLAY     = 4;

    // Registers
    localparam logic [7:0] REG_ID             = 8'h00;
    localparam logic [7:0] REG_CONTROL        = 8'h01;
    localparam logic [7:0] REG_STATUS         = 8'h02;
    localparam logic [7:0] REG_LAYER          = 8'h03;
    localparam logic [7:0] REG_EPOCH          = 8'h04;
    localparam logic [7:0] REG_EPOCH_PRESET   = 8'h05;
    localparam logic [7:0] REG_FIRST_FAULT    = 8'h06;
    localparam logic [7:0] REG_FAULT_CLEAR    = 8'h07;
    localparam logic [7:0] REG_TOP_FAULT      = 8'h08;
    localparam logic [7:0] REG_TILE_FAULT     = 8'h10;
    localparam logic [7:0] REG_TILE_CORRECTED = 8'h14;
    localparam logic [7:0] REG_TOP_CORRECTED  = 8'h18;
    localparam logic [7:0] REG_INJECT         = 8'h20;
    localparam logic [7:0] REG_INJECT_STATUS  = 8'h21;

    localparam logic [15:0] ID_VALUE = 16'h4B53;

    // Injection targets and kinds
    localparam int TARGET_DISPATCHER = 4;
    localparam int TARGET_CHECKPOINT = 5;
    localparam int INJECT_COPY_A     = 1;
    localparam int INJECT_COPY_B     = 2;
    localparam int INJECT_CRC        = 3;
    localparam int INJECT_SINGLE     = 4;
    localparam int INJECT_DOUBLE     = 5;
    localparam int INJECT_ADDRESS    = 6;
    localparam int INJECT_ARM        = 7;

    function automatic logic [15:0] fault_code(input int unit, input int kind, input int layer,
                                               input bit persistent = 0);
        return {unit[2:0], persistent, kind[3:0], layer[7:0]};
    endfunction

    function automatic logic [31:0] mix(input logic [31:0] value);
        logic [31:0] state;
        state = value * 32'h9E3779B1;
        state = state ^ (state >> 15);
        state = state * 32'h85EBCA77;
        state = state ^ (state >> 13);
        return state;
    endfunction

    // Row data of a fill, the same function as the reference model's
    function automatic logic [127:0] row_data(input int tile, input logic [7:0] ordinal,
                                              input logic [7:0] row, input logic [3:0] variant);
        logic [127:0] data;
        logic [31:0]  seed;
        for (int word = 0; word < 4; word++) begin
            seed = (32'(tile) << 30) ^ (32'(ordinal) << 20) ^ (32'(row) << 8) ^ (32'(variant) << 4) ^ 32'(word);
            data[32 * word +: 32] = mix(seed);
        end
        return data;
    endfunction

    // ------------------------------------------------------------------
    // Words of the programs that the bench builds itself
    // ------------------------------------------------------------------

    // Runs that build their stimulus in the bench read no case files
    function automatic bit built_in_bench(input string name);
        return name == "late_swap" || name == "replay_done" || name == "replay_first" ||
               name == "reset_access" || name == "inject_pair";
    endfunction

    // Column of data bit i: the i-th 7-bit vector of odd weight 3 or more
    function automatic logic [6:0] data_column(input int bit_index);
        int found;
        found = 0;
        for (int value = 0; value < 128; value++) begin
            if ($countones(7'(value)) % 2 == 1 && $countones(7'(value)) >= 3) begin
                if (found == bit_index) begin
                    return 7'(value);
                end
                found++;
            end
        end
        return 7'd0;
    endfunction

    // SEC-DED (64,57) codeword without address folding, as the loader sends it
    function automatic logic [63:0] secded_encode(input logic [56:0] data);
        logic [6:0] check;
        check = 7'd0;
        for (int bit_index = 0; bit_index < 57; bit_index++) begin
            if (data[bit_index]) begin
                check ^= data_column(bit_index);
            end
        end
        return {check, data};
    endfunction

    function automatic logic [55:0] command_word(input int tile, input int entry, input int klass,
                                                 input int row, input int stride, input int salt);
        logic [37:0] operation;
        operation = {6'(salt), 2'(tile), 30'(mix(32'(salt * 977 + tile * 131 + entry)))};
        return {operation, 8'(stride), 8'(row), 2'(klass)};
    endfunction

    function automatic logic [22:0] tile_fields(input int base, input int count, input int loops);
        return {8'(loops), 8'(count), 7'(base)};
    endfunction

endpackage
