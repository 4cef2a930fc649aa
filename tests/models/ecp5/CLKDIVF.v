`timescale 1ns / 1ps
// Behavioral model of the ECP5 edge clock divider for the integer ratios.
module CLKDIVF #(
    parameter GSR = "DISABLED",
    parameter DIV = "2.0"
) (
    input CLKI,
    input RST,
    input ALIGNWD,
    output CDIVX
);

    localparam integer RATIO = DIV == "2.0" ? 2 : DIV == "4.0" ? 4 : 0;

    initial
        if (RATIO == 0)
            $fatal(1, "%m: DIV %s is not modelled", DIV);

    reg [1:0] count = 2'd0;
    reg divided = 1'b0;
    reg align_seen = 1'b0;

    // Each rising edge of ALIGNWD holds the divider for one input cycle, which slips the word by two bits.
    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            count <= 2'd0;
            divided <= 1'b0;
            align_seen <= 1'b0;
        end else begin
            align_seen <= ALIGNWD;
            if (!(ALIGNWD && !align_seen)) begin
                count <= count + 2'd1 == RATIO ? 2'd0 : count + 2'd1;
                divided <= count < RATIO / 2;
            end
        end
    end

    assign CDIVX = divided;

endmodule
