// SPI master in mode 0 whose SCK edges sit at a chosen phase of core_clk, with a delayed MISO path.
module spi_master
  import host_tb_pkg::*;
#(
  parameter string NAME = "near"
) (
  input  logic clk,
  output logic sck,
  output logic cs_n,
  output logic mosi,
  input  logic miso,
  input  logic miso_enable
);

  // SETTINGS
  real period = 100.0;                      // 10 MHz
  real phase = 0.05;                        // first rising edge, ns after a core_clk edge
  real output_delay = 44.0;                 // pad, board and the master's input
  real setup = 2.0;                         // the master samples this long before its edge
  bit  random_phase = 0;

  initial begin
    sck = 0;
    cs_n = 1;
    mosi = 0;
  end

  // MISO AS THE MASTER SEES IT
  // The top level drives the pin only while the unit enables it and CS_n is low.
  logic pin_value = 0, pin_driven = 0, seen_value = 0, seen_driven = 0;

  always_comb begin
    pin_driven = miso_enable && !cs_n;
    pin_value = miso;
  end

  always @(pin_value) seen_value <= #(output_delay) pin_value;
  always @(pin_driven) seen_driven <= #(output_delay) pin_driven;

  // RELEASE CHECK
  // The unit sees CS_n through its three-flop synchronizer and registers the enable, so it may drive
  // until the fourth core_clk edge after CS_n rises.
  int high_edges = 0;
  int released_checks = 0;

  always @(posedge clk) begin
    high_edges = cs_n ? high_edges + 1 : 0;
    if (high_edges > 4) begin
      released_checks++;
      if (miso_enable) fail($sformatf("%s SPI: MISO enabled %0d core_clk edges after CS_n rose", NAME, high_edges));
    end
  end

  // One transaction of the given bits, most significant first. Returns the bit sampled before each
  // rising edge and whether the pin was driven then. Stops after cut_after bits when that is set.
  // A single process shifts every transaction, because Verilator copies a task into each call site.
  logic   request_out [$], result_in [$], result_driven [$];
  int     request_cut;
  bit     request_valid = 0, request_done = 0;

  task automatic transfer(input logic out [$], output logic in [$], output logic driven [$],
                          input int cut_after = -1);
    request_out = out;
    request_cut = cut_after;
    request_done = 0;
    request_valid = 1;
    wait (request_done);
    in = result_in;
    driven = result_driven;
  endtask

  initial forever begin
    real this_phase;
    wait (request_valid);
    this_phase = random_phase ? $urandom_range(0, 13332) / 1000.0 : phase;
    result_in = {};
    result_driven = {};
    cs_n = 0;
    mosi = request_out[0];
    #(period / 2.0);
    @(posedge clk);
    #(this_phase);
    foreach (request_out[i]) begin
      if (i == request_cut) break;
      if (i > 0) begin
        mosi = request_out[i];
        #(period / 2.0 - setup);
        result_in.push_back(seen_value);
        result_driven.push_back(seen_driven);
        #(setup);
      end
      sck = 1;
      #(period / 2.0);
      sck = 0;
    end
    #(period / 2.0 - setup);
    result_in.push_back(seen_value);
    result_driven.push_back(seen_driven);
    #(setup);
    cs_n = 1;
    #(period);
    request_valid = 0;
    request_done = 1;
  end

endmodule
