// Bidirectional pad for the testbenches, in place of the synthesis library's, which Verilator cannot take.
module BB (
  input  logic I,
  input  logic T,
  output logic O,
  inout  wire  B
);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule
