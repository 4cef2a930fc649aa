// One receive lane of the modem link: comma alignment, 4-to-10 gearbox and 8b/10b decoding.
module link_lane_rx
  import downpour_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] bits,                  // bit 0 arrived first

  output logic       aligned,
  output logic       symbol_valid,
  output logic [7:0] symbol_data,
  output logic       symbol_control,
  output logic       symbol_error,          // code or disparity error
  output logic       symbol_marker,         // K27.7 or K28.0 after at least eight idles

  output logic       code_error_event,
  output logic       disparity_error_event,
  output logic       realign_event
);

  localparam int MARKER_IDLES = 8;

  // GEARBOX
  // window holds the newest 13 bits with the newest in bit 0. pending counts the bits that
  // arrived after the last symbol taken, so a symbol is taken whenever pending + 4 reaches 10.
  logic [8:0]  history;
  logic [12:0] window;
  logic [3:0]  pending;
  logic [3:0]  unread;
  logic [3:0]  comma_at;
  logic [9:0]  candidate [4];               // the windows that end on each new bit
  logic [9:0]  symbol;
  logic        take;
  logic        hunt_hit;

  assign window = {history, bits[0], bits[1], bits[2], bits[3]};
  assign unread = pending + 4'd4;

  for (genvar offset = 0; offset < 4; offset++) begin : commas
    assign candidate[offset] = window[offset + 9 -: 10];
    assign comma_at[offset] = candidate[offset] == COMMA_MINUS || candidate[offset] == COMMA_PLUS;
  end

  assign hunt_hit = !aligned && comma_at != 4'b0000;

  always_comb begin
    symbol = candidate[3];
    take = 1'b0;
    if (hunt_hit) begin
      take = 1'b1;
      for (int offset = 3; offset >= 0; offset--)
        if (comma_at[offset]) symbol = candidate[offset];
    end else if (aligned && unread >= 4'd10) begin
      take = 1'b1;
      case (unread)
        4'd10:   symbol = candidate[0];
        4'd11:   symbol = candidate[1];
        4'd12:   symbol = candidate[2];
        default: symbol = candidate[3];
      endcase
    end
  end

  logic [9:0] code;
  logic       code_valid;
  logic       fresh;                        // first symbol since alignment, a comma

  always_ff @(posedge clk) begin
    history <= window[8:0];
    code <= symbol;
    if (rst) begin
      pending <= '0;
      code_valid <= 1'b0;
      fresh <= 1'b0;
    end else begin
      code_valid <= take;
      fresh <= hunt_hit;
      if (hunt_hit) begin
        pending <= '0;
        for (int offset = 3; offset >= 0; offset--)
          if (comma_at[offset]) pending <= 4'(offset);
      end else if (take) pending <= unread - 4'd10;
      else pending <= unread;
    end
  end

  // DECODER
  // The first comma sets the running disparity from its own form.
  logic       disparity, disparity_in, disparity_next;
  logic [7:0] decoded;
  logic       control, code_error, disparity_error;

  assign disparity_in = fresh ? code == COMMA_PLUS : disparity;

  dec8b10b decoder (
    .code(code),
    .disparity_in(disparity_in),
    .data(decoded),
    .control(control),
    .code_error(code_error),
    .disparity_error(disparity_error),
    .disparity_out(disparity_next)
  );

  // ALIGNMENT
  // Each code error adds one to bad and each run of four good symbols takes one away. The
  // lane hunts again when bad reaches four.
  logic [2:0] bad;
  logic [1:0] good_run;
  logic       lost;

  assign lost = code_valid && code_error && bad == 3'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      aligned <= 1'b0;
      disparity <= 1'b0;
      bad <= '0;
      good_run <= '0;
    end else begin
      if (hunt_hit) begin
        aligned <= 1'b1;
        bad <= '0;
        good_run <= '0;
      end else if (code_valid && aligned) begin
        disparity <= disparity_next;
        if (code_error) begin
          good_run <= '0;
          if (lost) aligned <= 1'b0;
          else bad <= bad + 3'd1;
        end else begin
          good_run <= good_run + 2'd1;
          if (good_run == 2'd3 && bad != 3'd0) bad <= bad - 3'd1;
        end
      end
    end
  end

  // SYMBOL OUT
  logic [3:0] idles;

  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_valid <= 1'b0;
      symbol_data <= '0;
      symbol_control <= 1'b0;
      symbol_error <= 1'b0;
      symbol_marker <= 1'b0;
      idles <= '0;
      code_error_event <= 1'b0;
      disparity_error_event <= 1'b0;
      realign_event <= 1'b0;
    end else begin
      symbol_valid <= code_valid && (aligned || fresh) && !lost;
      symbol_data <= decoded;
      symbol_control <= control;
      symbol_error <= code_error || disparity_error;
      symbol_marker <= control && !code_error && (decoded == K27_7 || decoded == K28_0) &&
                       idles >= 4'(MARKER_IDLES);
      if (code_valid) begin
        if (control && decoded == K28_5 && !code_error) idles <= idles == 4'd15 ? idles : idles + 4'd1;
        else idles <= '0;
      end
      code_error_event <= code_valid && code_error;
      disparity_error_event <= code_valid && disparity_error;
      realign_event <= lost;
    end
  end

endmodule
