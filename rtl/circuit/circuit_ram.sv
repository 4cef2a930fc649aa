// Block RAM with one read-write port and one read port, both with one cycle of read latency.
module circuit_ram #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2048,
  localparam int ADDRESS = $clog2(DEPTH)
) (
  input  logic               clk,

  input  logic               a_write,
  input  logic [ADDRESS-1:0] a_address,
  input  logic [WIDTH-1:0]   a_wdata,
  output logic [WIDTH-1:0]   a_rdata,

  input  logic [ADDRESS-1:0] b_address,
  output logic [WIDTH-1:0]   b_rdata
);

  // Every user keeps a read away from the address written in the same cycle, so no collision
  // logic is built. Without no_rw_check Yosys doubles the blocks to give old data on a collision.
  (* ram_style = "block", no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge clk) begin
    if (a_write) memory[a_address] <= a_wdata;
    a_rdata <= memory[a_address];
  end

  always_ff @(posedge clk) b_rdata <= memory[b_address];

endmodule
