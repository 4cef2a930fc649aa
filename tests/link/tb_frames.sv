// Radio frames for the link benches, offered at every frame tick and checked where they come out.
package tb_frame_pattern;

  // The frame number rides in the upper half, so a sink can place a frame by its first word.
  function automatic logic [31:0] pattern(int frame, int index);
    return {frame[15:0], index[15:0]} ^ 32'h5A5A0000;
  endfunction

endpackage

module tb_frame_source #(
  parameter int    PROFILE = -1,        // below zero steps through the ladder from profile 0
  parameter string DATA = "pattern"     // "pattern", "count" or "random"
) (
  input  logic        core_clk,
  input  logic        rst,
  input  logic        enable,
  input  logic        frame_ready,
  output logic        frame_valid = 0,
  output logic        frame_sof = 0,
  output logic        frame_eof = 0,
  output logic [31:0] frame_data = 0
);
  import downpour_pkg::*;
  import tb_frame_pattern::*;

  int frames_offered = 0, frame_number = 0, profile = PROFILE < 0 ? 0 : PROFILE;
  int frame_timer = 0, words_left = 0, word_index = 0;
  logic [31:0] random_word = 32'h1234_5678;

  always @(posedge core_clk) begin
    if (frame_valid && frame_ready) begin
      word_index++;
      words_left--;
      random_word = random_word * 32'd1664525 + 32'd1013904223;
    end

    if (rst) begin
      frame_timer = 0;
      words_left = 0;
    end else if (++frame_timer == FRAME_CYCLES) begin
      frame_timer = 0;
      if (enable && words_left == 0) begin
        frame_number = frames_offered++;
        words_left = int'(profile_bytes(4'(profile))) / 4;
        word_index = 0;
        if (PROFILE < 0) profile = (profile + 1) % PROFILES;
      end
    end

    frame_valid <= words_left != 0;
    frame_sof <= word_index == 0;
    frame_eof <= words_left == 1;
    case (DATA)
      "count":  frame_data <= {16'(frames_offered), 16'(word_index)};
      "random": frame_data <= random_word;
      default:  frame_data <= pattern(frame_number, word_index);
    endcase
  end
endmodule

// A frame is good when every word matches and its length is its profile's. A good frame whose
// number skips ahead of the last good one counts the frames in between as missing.
module tb_frame_sink (
  input logic        core_clk,
  input logic        rx_valid,
  input logic        rx_sof,
  input logic        rx_eof,
  input logic        rx_error,
  input logic [31:0] rx_data
);
  import downpour_pkg::*;
  import tb_frame_pattern::*;

  int frames_good = 0, frames_bad = 0, frames_missing = 0, frames_closed = 0;
  int words = 0, frame = -1, last_good = -1;
  bit flawed = 0;

  always @(posedge core_clk)
    if (rx_valid) begin
      if (rx_sof) begin
        frame = int'(rx_data[31:16] ^ 16'h5A5A);
        words = 0;
        flawed = 0;
      end
      if (frame < 0 || rx_data != pattern(frame, words) || rx_error) flawed = 1;
      words++;
      if (rx_eof) begin
        frames_closed++;
        if (!flawed && words * 4 == int'(profile_bytes(4'(frame % PROFILES)))) begin
          frames_good++;
          if (last_good >= 0 && frame > last_good + 1) frames_missing += frame - last_good - 1;
          last_good = frame;
        end else frames_bad++;
        frame = -1;
      end
    end
endmodule
