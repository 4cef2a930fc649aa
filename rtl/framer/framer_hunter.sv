// Frame search table of every monitor and phase in block RAM, with the DS1 candidate rule.
module framer_hunter
  import framer_pkg::*;
(
  input  logic       clk,

  // two cycles before the read cycle
  input  logic [4:0] ahead,
  input  logic [9:0] ahead_phase,
  input  logic       ahead_e1,

  // decode cycle
  input  logic [4:0] slot,
  input  logic [9:0] phase,
  input  logic       search,                // a DS1 monitor in hunt or confirmation takes this bit
  input  logic       first_pass,
  input  logic       erase,
  input  logic       esf,
  input  logic       line_bit,
  input  logic       e1_search,             // an E1 monitor in hunt takes this bit
  input  logic [5:0] e1_pair,               // and writes back this entry
  output logic [5:0] pair,
  output logic       found,
  output logic [4:0] found_frame
);

  // DS1: entry per monitor and phase with the last four candidate bits and how many in a row fit the
  // pattern. E1: entry per monitor and phase modulo 256. Each slot owns 1,024 entries, so the 32
  // slots fill sixteen 2K x 9 blocks.
  // The entry is read two cycles ahead and registered twice, so that the multiplexer of the sixteen
  // blocks has a cycle to itself whether or not synthesis takes the second register into the blocks.
  (* ram_style = "block" *) logic [8:0] candidates [32 * 1024];
  logic [8:0] table_data, entry_early, entry;
  logic [9:0] read_phase;

  assign read_phase = ahead_e1 ? {2'b00, ahead_phase[7:0]} : ahead_phase;
  assign pair = entry[5:0];

  always_ff @(posedge clk) begin
    table_data <= candidates[{ahead, read_phase}];
    entry_early <= table_data;
    entry <= entry_early;
  end

  // CANDIDATE RULE
  logic [4:0] count, next_count, threshold;
  logic [3:0] history;
  logic [4:0] gram;
  logic [5:0] lookup;
  logic       fits;

  assign threshold = esf ? ESF_HUNT_BITS : SF_HUNT_BITS;
  assign count = first_pass || erase ? 5'd0 : entry[4:0];
  assign history = entry[8:5];
  assign gram = esf ? {1'b0, history[2:0], line_bit} : {history, line_bit};
  assign lookup = candidate_phase(gram, esf);
  assign fits = count < (esf ? 5'd3 : 5'd4) || lookup[5];
  assign next_count = !fits ? 5'd1 : count == threshold ? threshold : count + 5'd1;
  assign found = search && !erase && fits && next_count == threshold;
  assign found_frame = lookup[4:0];

  // WRITE BACK
  // The slot's next read is 32 cycles away, so the entry is written a cycle late to keep the block
  // RAM output off the write path.
  logic        write_enable;
  logic [14:0] write_address;
  logic [8:0]  write_data;

  always_ff @(posedge clk) begin
    write_enable <= search || e1_search;
    write_address <= e1_search ? {slot, 2'b00, phase[7:0]} : {slot, phase};
    write_data <= e1_search ? {3'b000, e1_pair} : {history[2:0], line_bit, erase ? 5'd0 : next_count};
    if (write_enable) candidates[write_address] <= write_data;
  end

endmodule
