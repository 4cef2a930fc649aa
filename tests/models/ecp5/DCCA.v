`timescale 1ns / 1ps
// Behavioral model of the ECP5 primary clock buffer with its glitch-free enable.
module DCCA (
    input CLKI,
    input CE,
    output CLKO
);

    reg enabled = 1'b1;

    always @(negedge CLKI)
        enabled <= CE;

    assign CLKO = CLKI & enabled;

endmodule
