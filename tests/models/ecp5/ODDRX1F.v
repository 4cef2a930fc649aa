`timescale 1ns / 1ps
// Behavioral model of the ECP5 one-to-two output DDR register, D0 leaving first.
module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input SCLK,
    input RST,
    input D0,
    input D1,
    output Q
);

    reg second = 1'b0;
    reg out = 1'b0;

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            out <= 1'b0;
            second <= 1'b0;
        end else begin
            out <= D0;
            second <= D1;
        end

    always @(negedge SCLK)
        if (!RST)
            out <= second;

    assign Q = out;

endmodule
