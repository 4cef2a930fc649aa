// Delays between the FPGA's SDRAM pins and the part model, as the SDRAM timing budget assumes them.
module sdram_traces (
  input  logic        fpga_clk,
  input  logic        fpga_cke,
  input  logic        fpga_cs_n,
  input  logic        fpga_ras_n,
  input  logic        fpga_cas_n,
  input  logic        fpga_we_n,
  input  logic [12:0] fpga_a,
  input  logic [1:0]  fpga_ba,
  input  logic [3:0]  fpga_dqm,
  input  logic        fpga_drive,        // output enable of the DQ pads
  inout  wire  [31:0] fpga_dq,

  output logic        part_clk,
  output logic        part_cke,
  output logic        part_cs_n,
  output logic        part_ras_n,
  output logic        part_cas_n,
  output logic        part_we_n,
  output logic [12:0] part_a,
  output logic [1:0]  part_ba,
  output logic [3:0]  part_dqm,
  output logic        part_host_drive,
  input  logic [3:0]  part_drive,        // the model's lane enables
  inout  wire  [31:0] part_dq
);

  // DELAYS
  // The simulation cells switch at the clock edge, so the register-to-pin time of the budget
  // (3.0 to 4.5 ns) and the board's traces are added here. The clock pin takes the same delay
  // as every other output. +sdram_out_ns=0 +sdram_back_ns=0 gives the bare pins.
  real out_ns = 4.0 + 0.5;
  real back_ns = 0.5;

  initial begin
    void'($value$plusargs("sdram_out_ns=%f", out_ns));
    void'($value$plusargs("sdram_back_ns=%f", back_ns));
    $display("SDRAM traces: %.2f ns to the part, %.2f ns back", out_ns, back_ns);
  end

  // FPGA TO PART
  logic [57:0] outputs, delayed;

  assign outputs = {fpga_clk, fpga_cke, fpga_cs_n, fpga_ras_n, fpga_cas_n, fpga_we_n, fpga_a, fpga_ba, fpga_dqm,
                    fpga_drive, fpga_dq};
  // A transport delay is forked for every change, because Verilator keeps only the first of
  // several intra-assignment delays that are pending at once.
  initial forever begin
    @(outputs);
    fork
      automatic logic [57:0] value = outputs;
      #(out_ns) delayed = value;
    join_none
  end

  assign {part_clk, part_cke, part_cs_n, part_ras_n, part_cas_n, part_we_n, part_a, part_ba, part_dqm,
          part_host_drive} = delayed[57:32];
  assign part_dq = part_host_drive ? delayed[31:0] : 32'bz;

  // PART TO FPGA
  logic [35:0] returned, arrived;

  assign returned = {part_drive, part_dq};
  initial forever begin
    @(returned);
    fork
      automatic logic [35:0] value = returned;
      #(back_ns) arrived = value;
    join_none
  end

  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    assign fpga_dq[8 * lane +: 8] = arrived[32 + lane] ? arrived[8 * lane +: 8] : 8'bz;
  end

endmodule
