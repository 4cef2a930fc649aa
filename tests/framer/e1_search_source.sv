// E1 line for the frame search cases, with bits placed to imitate the FAS ahead of the true word.
package e1_search_pkg;

  typedef enum logic [1:0] {ARRANGE_NONE, ARRANGE_IMITATION, ARRANGE_CROWD} arrangement_t;

  // Crowd words end at these positions of the anchor frame
  localparam int CROWD_FIRST = 30;
  localparam int CROWD_SPACING = 14;
  localparam int CROWD_MOST = 16;

  // Directed arrangements start at frame 8, after which CRC-4 sends Si = 1 in four NFAS frames
  localparam int ANCHOR_FRAME = 8;

endpackage

module e1_search_source
  import framed_line_pkg::*;
  import e1_search_pkg::*;
#(
  parameter real CLOCK_MHZ = 75.0,
  parameter real OFFSET_PPM = 0.0
) (
  input  logic         clk,
  input  logic         multiframe,
  input  logic         ones_payload,
  input  logic         send_zeros,
  input  logic         load,           // rising edge takes the inputs below for the next anchor
  input  logic [14:0]  seed,
  input  logic [5:0]   spare,          // A, Sa4 to Sa8 of every NFAS word
  input  logic         slot1_fixed,    // time slot 1 of every frame from slot1 instead of the PRBS
  input  logic [7:0]   slot1,          // bit 1 first
  input  arrangement_t arrangement,
  input  logic [4:0]   words,          // FAS-like words of a crowd
  input  longint       flip_at,        // first payload bit this far after the anchor goes inverted, -1 none

  output logic         rclk,
  output logic         rdata,
  output logic         bit_valid,
  output logic         bit_value,
  output longint       index,          // of the bit on rdata, from 0
  output longint       anchor          // index of position 0 of the anchor frame, -1 until placed
);

  // LINE CLOCK
  logic advance;

  line_clock #(.CLOCK_MHZ(CLOCK_MHZ), .OFFSET_PPM(OFFSET_PPM)) line (
    .clk, .ds1(1'b0), .run(1'b1), .rdata, .rclk, .advance, .bit_valid, .bit_value, .index);

  // FRAME STATE
  logic [14:0]  prbs = 15'h7FFF;
  logic [5:0]   nfas_spare = 6'b011111;
  logic [7:0]   slot1_bits = '0;
  bit           fixed_slot1 = 0;
  logic [3:0]   crc4_sum = '0, crc4_sent = '0;
  int           position = -1, frame = 0;
  logic         last_multiframe = 0, load_last = 0;
  bit           pending = 0, flip_pending = 0;
  int           frames_waited = 0;
  arrangement_t placed = ARRANGE_NONE, requested = ARRANGE_NONE;
  int           crowd_words = 0;
  longint       flip_offset = -1;

  // Placed bits, by frame and position from the anchor. Returns 1 with the value when the bit is placed.
  function automatic bit placed_bit(longint k, int p, output logic value);
    if (placed == ARRANGE_IMITATION) begin
      // 00 ends TS31 ahead of the first four NFAS words, so 00 11011 reads as a FAS word
      if (k % 2 == 0 && k <= 6 && p >= 254) begin
        value = 1'b0;
        return 1;
      end
      // then 11, so an alignment on the imitation loses frame after three words
      if (k % 2 == 0 && k >= 8 && k <= 12 && p >= 254) begin
        value = 1'b1;
        return 1;
      end
      // its NFAS bit 2 is 1 in the first NFAS frame only, and its NFAS bit 3 is 1 after
      if (k % 2 == 1 && k <= 13 && p == 254) begin
        value = k == 1;
        return 1;
      end
      if (k % 2 == 1 && k >= 3 && k <= 9 && p == 255) begin
        value = 1'b1;
        return 1;
      end
    end else if (placed == ARRANGE_CROWD) begin
      for (int j = 0; j < crowd_words; j++) begin
        int last = CROWD_FIRST + CROWD_SPACING * j;
        if (k == 0 && p >= last - 6 && p <= last) begin
          value = FAS[last - p];
          return 1;
        end
        // each passes its NFAS bit 2 and fails at its second word
        if (k == 1 && p == last - 6) begin
          value = 1'b1;
          return 1;
        end
        if (k == 2 && p == last) begin
          value = 1'b0;
          return 1;
        end
      end
    end
    value = 1'b0;
    return 0;
  endfunction

  function automatic logic next_bit();
    logic meant, sent, forced;
    bit   flipped = 0;
    longint k;

    next_position(position, frame, 256, 16);

    // ANCHOR
    if (position == 0) begin
      frames_waited++;
      if (pending && frame % 2 == 0 && frames_waited >= 2 && (requested == ARRANGE_NONE || frame == ANCHOR_FRAME)) begin
        pending = 0;
        placed = requested;
        anchor = index + 1;
        flip_pending = flip_offset >= 0;
      end
    end

    // TIME SLOT 0 AND PAYLOAD
    if (position == 0 && frame % 8 == 0) begin
      crc4_sent = crc4_sum;
      crc4_sum = '0;
    end
    if (position < 8) meant = e1_slot0_bit(frame, position, multiframe, crc4_sent, nfas_spare);
    else begin
      prbs = {prbs[13:0], prbs[14] ^ prbs[13]};
      meant = ones_payload ? 1'b1 : prbs[0];
      if (fixed_slot1 && position < 16) meant = slot1_bits[15 - position];
    end

    if (anchor >= 0 && position > 7) begin
      k = (index + 1 - anchor) / 256;
      if (placed_bit(k, position, forced)) meant = forced;
    end
    sent = meant;

    if (flip_pending && position > 7 && index + 1 >= anchor + flip_offset) begin
      sent = !meant;
      flipped = 1;
      flip_pending = 0;
    end

    crc4_sum = crc4_step(crc4_sum, (position == 0 && frame % 2 == 0) ? 1'b0 : flipped ? meant : sent);
    return send_zeros ? 1'b0 : sent;
  endfunction

  initial begin
    rdata = 1;
    anchor = -1;
  end

  always @(posedge clk) begin
    load_last <= load;
    if (multiframe != last_multiframe) begin
      last_multiframe <= multiframe;
      position = -1;
      frame = 0;
      crc4_sum = '0;
    end

    // New seed, spare bits and arrangement. The seed is never all zeros.
    if (load && !load_last) begin
      prbs = seed == 0 ? 15'h7FFF : seed;
      nfas_spare = spare;
      fixed_slot1 = slot1_fixed;
      slot1_bits = slot1;
      requested = arrangement;
      crowd_words = words > CROWD_MOST ? CROWD_MOST : int'(words);
      placed = ARRANGE_NONE;
      pending = 1;
      frames_waited = 0;
      anchor = -1;
      flip_offset = flip_at;
      flip_pending = 0;
    end

    if (advance) rdata <= next_bit();
  end

endmodule
