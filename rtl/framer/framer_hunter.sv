// Parallel DS1 frame search over every candidate phase, lent to one hunting monitor at a time.
module framer_hunter
  import framer_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic [4:0] slot,
  input  logic       eligible,              // a DS1 monitor in hunt, not in LOS or restart
  input  logic       bit_valid,
  input  logic       line_bit,
  input  logic       esf,
  output logic       found,
  output logic [4:0] found_frame
);

  // Entry per phase: last four candidate bits and how many in a row fit the pattern
  (* ram_style = "distributed" *) logic [8:0] candidates [ESF_SPACING];
  logic [8:0]  entry;
  logic        busy, owner_esf, first_pass;
  logic [4:0]  owner;
  logic [9:0]  phase;

  // The owner's next visit is 32 cycles after a write, so the entry can be read a cycle ahead.
  always_ff @(posedge clk) entry <= candidates[phase];

  logic        serve;
  logic [4:0]  count, next_count;
  logic [3:0]  history;
  logic [4:0]  gram;
  logic [5:0]  lookup;
  logic        fits;

  assign serve = eligible && bit_valid && (busy ? slot == owner && esf == owner_esf : 1'b1);
  assign count = busy && !first_pass ? entry[4:0] : 5'd0;
  assign history = entry[8:5];
  assign gram = esf ? {1'b0, history[2:0], line_bit} : {history, line_bit};
  assign lookup = candidate_phase(gram, esf);
  assign fits = count < (esf ? 5'd3 : 5'd4) || lookup[5];
  assign next_count = fits ? count + 5'd1 : 5'd1;
  assign found = serve && fits && next_count == (esf ? ESF_HUNT_BITS : SF_HUNT_BITS);
  assign found_frame = lookup[4:0];

  always_ff @(posedge clk) begin
    if (serve) candidates[busy ? phase : 10'd0] <= {history[2:0], line_bit, next_count};

    if (rst) begin
      busy <= 1'b0;
      owner <= '0;
      owner_esf <= 1'b0;
      phase <= '0;
      first_pass <= 1'b1;
    end else if (serve && !busy) begin
      busy <= 1'b1;
      owner <= slot;
      owner_esf <= esf;
      phase <= 10'd1;
      first_pass <= 1'b1;
    end else if (busy && slot == owner && (!eligible || esf != owner_esf || found)) begin
      busy <= 1'b0;
    end else if (serve) begin
      if (phase == (esf ? ESF_SPACING : SF_SPACING) - 10'd1) begin
        phase <= '0;
        first_pass <= 1'b0;
      end else begin
        phase <= phase + 1'b1;
      end
    end
  end

endmodule
