`timescale 1ns / 1ps
// Behavioral model of the ECP5 fixed input or output delay.
module DELAYG #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input A,
    output Z
);

    // Tap counts the packer gives each mode, at a nominal 25 ps a tap.
    localparam real TAP_NS = 0.025;
    localparam integer TAPS =
        DEL_MODE == "USER_DEFINED" ? DEL_VALUE :
        DEL_MODE == "DQS_ALIGNED_X2" ? 6 :
        DEL_MODE == "DQS_CMD_CLK" ? 9 :
        DEL_MODE == "ECLK_ALIGNED" ? 21 :
        DEL_MODE == "ECLK_CENTERED" ? 11 :
        DEL_MODE == "ECLKBRIDGE_ALIGNED" ? 39 :
        DEL_MODE == "ECLKBRIDGE_CENTERED" ? 29 :
        DEL_MODE == "SCLK_ALIGNED" ? 50 :
        DEL_MODE == "SCLK_CENTERED" ? 39 :
        DEL_MODE == "SCLK_ZEROHOLD" ? 59 : -1;

    initial
        if (TAPS < 0 || TAPS > 127)
            $fatal(1, "%m: DEL_MODE %s with DEL_VALUE %0d is not a legal delay", DEL_MODE, DEL_VALUE);

    reg delayed = 1'b0;

    always @(A)
        delayed <= #(TAPS * TAP_NS) A;

    assign Z = delayed;

endmodule
