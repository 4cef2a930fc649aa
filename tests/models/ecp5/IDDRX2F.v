`timescale 1ns / 1ps
// Behavioral model of the ECP5 one-to-four input gearbox, Q0 holding the oldest bit.
module IDDRX2F #(
    parameter GSR = "ENABLED"
) (
    input D,
    input SCLK,
    input ECLK,
    input RST,
    input ALIGNWD,
    output Q3,
    output Q2,
    output Q1,
    output Q0
);

    reg [3:0] bits = 4'b0000;
    reg [3:0] staged = 4'b0000;
    reg [3:0] word = 4'b0000;

    initial
        #1 if (ALIGNWD !== 1'b0)
            $fatal(1, "%m: ALIGNWD is not modelled, word alignment belongs to CLKDIVF");

    always @(posedge ECLK or posedge RST)
        if (RST)
            bits <= 4'b0000;
        else
            bits <= {D, bits[3:1]};

    always @(negedge ECLK or posedge RST)
        if (RST)
            bits <= 4'b0000;
        else
            bits <= {D, bits[3:1]};

    // A word is complete at the ECLK edge on which SCLK rises, and is handed over at that SCLK edge.
    always @(posedge ECLK or posedge RST)
        if (RST)
            staged <= 4'b0000;
        else if (!SCLK)
            staged <= bits;

    always @(posedge SCLK or posedge RST)
        if (RST)
            word <= 4'b0000;
        else
            word <= staged;

    assign {Q3, Q2, Q1, Q0} = word;

endmodule
