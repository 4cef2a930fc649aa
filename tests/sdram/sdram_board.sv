// The SDRAM side of the board: pad layer, part model and the SDRAM clock at its PLL phase.
module sdram_board (
  input  logic        mem_clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [12:0] address,
  input  logic [1:0]  bank,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_out,
  input  logic        dq_enable,
  output logic [31:0] dq_in
);

  // SDRAM CLOCK
  // The shifted PLL output is modelled as a fixed delay after mem_clk, 270 degrees by default
  // (+sdram_phase_ns=...), so its phase never drifts against mem_clk. Each edge is scheduled
  // from its own mem_clk edge, because a level-sensitive copy does not converge in Verilator.
  real phase_ns = 7.5;
  logic sdram_clk_shifted = 0;

  initial void'($value$plusargs("sdram_phase_ns=%f", phase_ns));

  always @(posedge mem_clk) fork #(phase_ns) sdram_clk_shifted = 1; join_none
  always @(negedge mem_clk) fork #(phase_ns) sdram_clk_shifted = 0; join_none

  // PINS
  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [12:0] sdram_a;
  logic [1:0]  sdram_ba;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  sdram_pads pads (.*);

  sdram_model memory (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq),
    .host_drive(!pads.data[0].tristate_pin)
  );

endmodule
