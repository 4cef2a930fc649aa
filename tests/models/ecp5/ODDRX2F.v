`timescale 1ns / 1ps
// Behavioral model of the ECP5 four-to-one output gearbox, D0 leaving first.
module ODDRX2F #(
    parameter GSR = "ENABLED"
) (
    input SCLK,
    input ECLK,
    input RST,
    input D3,
    input D2,
    input D1,
    input D0,
    output Q
);

    // The word is taken at the ECLK edge on which SCLK rises, so SCLK must come from a CLKDIVF of ECLK.
    reg [3:0] word = 4'b0000;
    reg out = 1'b0;

    always @(posedge ECLK or posedge RST)
        if (RST) begin
            word <= 4'b0000;
            out <= 1'b0;
        end else if (!SCLK) begin
            word <= {D3, D2, D1, D0};
            out <= D0;
        end else begin
            out <= word[2];
        end

    always @(negedge ECLK)
        if (!RST)
            out <= SCLK ? word[1] : word[3];

    assign Q = out;

endmodule
