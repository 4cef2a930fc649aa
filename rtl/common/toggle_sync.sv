// Carries single-cycle events from one clock domain to another as toggles.
module toggle_sync #(
  parameter int STAGES = 2
) (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,

  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  logic toggle;
  logic synced;
  logic seen;

  always_ff @(posedge src_clk)
    if (src_rst) toggle <= 1'b0;
    else if (src_pulse) toggle <= ~toggle;

  // The chain is never reset, so the end of a destination reset raises no event.
  sync_bits #(.STAGES(STAGES)) toggle_sync_chain (
    .clk(dst_clk),
    .rst(1'b0),
    .d(toggle),
    .q(synced)
  );

  always_ff @(posedge dst_clk) begin
    seen <= synced;
    dst_pulse <= ~dst_rst & (synced ^ seen);
  end

endmodule
