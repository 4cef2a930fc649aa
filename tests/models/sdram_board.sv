// The SDRAM side of the board: pad layer, traces, part model and the SDRAM clock at its PLL phase.
module sdram_board #(
  parameter int CLOCK_EIGHTHS = `SDRAM_CLOCK_EIGHTHS  // run scripts take it from clock_reset
) (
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
  // The shifted PLL output is modelled as a fixed delay after mem_clk, in eighths of the 600 MHz
  // VCO cycle as clock_reset sets it, so its phase never drifts against mem_clk. +sdram_phase_ns
  // overrides it. Each edge is scheduled from its own mem_clk edge, because a level-sensitive
  // copy does not converge in Verilator.
  real phase_ns = CLOCK_EIGHTHS * 1000.0 / 600.0 / 8;
  logic sdram_clk_shifted = 0;

  initial begin
    void'($value$plusargs("sdram_phase_ns=%f", phase_ns));
    $display("SDRAM clock %.3f ns after mem_clk", phase_ns);
  end

  always @(posedge mem_clk) fork #(phase_ns) sdram_clk_shifted = 1; join_none
  always @(negedge mem_clk) fork #(phase_ns) sdram_clk_shifted = 0; join_none

  // PINS
  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [12:0] sdram_a;
  logic [1:0]  sdram_ba;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  sdram_pads pads (.*);

  // TRACES AND PART
  logic        part_clk, part_cke, part_cs_n, part_ras_n, part_cas_n, part_we_n, part_host_drive;
  logic [12:0] part_a;
  logic [1:0]  part_ba;
  logic [3:0]  part_dqm;
  wire  [31:0] part_dq;

  sdram_traces traces (
    .fpga_clk(sdram_clk), .fpga_cke(sdram_cke), .fpga_cs_n(sdram_cs_n), .fpga_ras_n(sdram_ras_n),
    .fpga_cas_n(sdram_cas_n), .fpga_we_n(sdram_we_n), .fpga_a(sdram_a), .fpga_ba(sdram_ba),
    .fpga_dqm(sdram_dqm), .fpga_drive(!pads.data[0].tristate_pin), .fpga_dq(sdram_dq),
    .part_clk, .part_cke, .part_cs_n, .part_ras_n, .part_cas_n, .part_we_n, .part_a, .part_ba, .part_dqm,
    .part_host_drive, .part_drive(memory.drive_enable), .part_dq);

  sdram_model memory (
    .clk(part_clk), .cke(part_cke), .cs_n(part_cs_n), .ras_n(part_ras_n), .cas_n(part_cas_n),
    .we_n(part_we_n), .ba(part_ba), .a(part_a), .dqm(part_dqm), .dq(part_dq), .host_drive(part_host_drive)
  );

endmodule
