// ----------------------------------------------------------------------
// seq_cells.v   two-state models of the ASAP7 sequential cells
// ----------------------------------------------------------------------

// The kit's sequential models take clock and data through the delayed
// signals of $setuphold and through UDP tables, which a Verilator build
// leaves undriven, so their flops never load. These follow the Liberty
// functions. Flops load by nonblocking assignment, so that a flop behind a
// clock gate still samples the old value of its neighbour.

`timescale 1ns / 10ps

// ---------------------------------------------------------------- scan flip-flops
module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input      D;
    input      SE;
    input      SI;
    input      CLK;

    always @(posedge CLK) begin
        QN <= SE ? !SI : !D;
    end
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input      D;
    input      SE;
    input      SI;
    input      CLK;

    always @(posedge CLK) begin
        QN <= SE ? !SI : !D;
    end
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input      D;
    input      SE;
    input      SI;
    input      CLK;

    always @(posedge CLK) begin
        QN <= SE ? !SI : !D;
    end
endmodule

// ---------------------------------------------------------------- unscanned flip-flop
// SETN low clears IQN and wins over RESETN, as in the Liberty ff group
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
    output reg QN;
    input      D;
    input      RESETN;
    input      SETN;
    input      CLK;

    always @(posedge CLK or negedge RESETN or negedge SETN) begin
        if (!SETN) begin
            QN <= 1'b0;
        end else if (!RESETN) begin
            QN <= 1'b1;
        end else begin
            QN <= !D;
        end
    end
endmodule

// ---------------------------------------------------------------- latches
module DLLx1_ASAP7_75t_R (Q, D, CLK);
    output reg Q;
    input      D;
    input      CLK;

    always @(*) begin
        if (!CLK) begin
            Q = D;
        end
    end
endmodule

// ---------------------------------------------------------------- clock gates
// The top's tree step upsizes clock gates up to ICGx5
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output     GCLK;
    input      ENA;
    input      SE;
    input      CLK;

    reg        enable;

    always @(*) begin
        if (!CLK) begin
            enable = ENA | SE;
        end
    end

    assign GCLK = CLK & enable;
endmodule

module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output     GCLK;
    input      ENA;
    input      SE;
    input      CLK;

    reg        enable;

    always @(*) begin
        if (!CLK) begin
            enable = ENA | SE;
        end
    end

    assign GCLK = CLK & enable;
endmodule

module ICGx3_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output     GCLK;
    input      ENA;
    input      SE;
    input      CLK;

    reg        enable;

    always @(*) begin
        if (!CLK) begin
            enable = ENA | SE;
        end
    end

    assign GCLK = CLK & enable;
endmodule

module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output     GCLK;
    input      ENA;
    input      SE;
    input      CLK;

    reg        enable;

    always @(*) begin
        if (!CLK) begin
            enable = ENA | SE;
        end
    end

    assign GCLK = CLK & enable;
endmodule

module ICGx5_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output     GCLK;
    input      ENA;
    input      SE;
    input      CLK;

    reg        enable;

    always @(*) begin
        if (!CLK) begin
            enable = ENA | SE;
        end
    end

    assign GCLK = CLK & enable;
endmodule
