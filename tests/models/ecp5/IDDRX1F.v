`timescale 1ns / 1ps
// Behavioral model of the ECP5 two-to-one input DDR register, Q0 from the rising edge.
module IDDRX1F #(
    parameter GSR = "ENABLED"
) (
    input D,
    input SCLK,
    input RST,
    output Q0,
    output Q1
);

    reg rising = 1'b0;
    reg falling = 1'b0;
    reg [1:0] word = 2'b00;

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            rising <= 1'b0;
            word <= 2'b00;
        end else begin
            rising <= D;
            word <= {falling, rising};
        end

    always @(negedge SCLK or posedge RST)
        if (RST)
            falling <= 1'b0;
        else
            falling <= D;

    assign Q0 = word[0];
    assign Q1 = word[1];

endmodule
