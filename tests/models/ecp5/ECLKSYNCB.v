`timescale 1ns / 1ps
// Behavioral model of the ECP5 edge clock gate, which stops the clock low.
module ECLKSYNCB (
    input ECLKI,
    input STOP,
    output ECLKO
);

    reg stopped = 1'b0;

    always @(negedge ECLKI)
        stopped <= STOP;

    assign ECLKO = ECLKI & ~stopped;

endmodule
