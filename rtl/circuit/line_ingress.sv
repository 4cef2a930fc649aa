// Line receive port that cuts the sampled bit stream into one container per frame window.
module line_ingress
  import downpour_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       rclk_pin,
  input  logic       rdata_pin,
  input  logic       mode,                  // 0 E1, 1 DS1
  input  logic       frame_tick,

  // SAMPLED LINE
  output logic       line_valid,
  output logic       line_bit,

  // PAYLOAD BYTES OF THE OPEN WINDOW
  output logic       byte_valid,
  input  logic       byte_ready,
  output logic [7:0] byte_data,
  output logic [5:0] byte_offset,           // container offset, 3 to 35
  output logic       byte_half,             // container RAM half of its window

  // CLOSED WINDOW
  output logic [7:0] closed_control,        // CNT and RUN
  output logic [7:0] closed_tail,           // last partial byte, padded with ones
  output logic [8:0] closed_count,          // payload bits, 0 for a LOS container
  output logic       los
);

  // 32 line bits in core cycles, rounded up
  localparam logic [10:0] GAP_E1 = 11'd1172;
  localparam logic [10:0] GAP_DS1 = 11'd1555;
  localparam logic [5:0] CLEAR_WINDOWS = 6'd63;

  // SAMPLING
  logic rclk_sync, rdata_sync, rclk_last;
  logic take;

  sync_bits #(.WIDTH(2), .STAGES(3)) pin_sync (
    .clk(clk),
    .rst(rst),
    .d({rclk_pin, rdata_pin}),
    .q({rclk_sync, rdata_sync})
  );

  assign take = rclk_sync && !rclk_last;

  always_ff @(posedge clk) begin
    rclk_last <= rst ? 1'b0 : rclk_sync;
    line_valid <= !rst && take;
    line_bit <= rdata_sync;
  end

  // OPEN WINDOW
  logic [7:0]  partial;                     // byte in progress, left-aligned, padded with ones
  logic [2:0]  partial_bits;
  logic [5:0]  next_offset;
  logic [8:0]  window_bits;
  logic [10:0] gap;
  logic        gap_seen;
  logic        half;
  logic [5:0]  run;
  logic [5:0]  good_windows;

  logic [7:0]  partial_now;
  logic [2:0]  bits_now;
  logic [8:0]  count_now;
  logic        gap_now;
  logic [3:0]  near_nominal;               // window_bits at NOM-2, NOM-1, NOM, NOM+1
  logic        count_fits;
  logic        bad_window;
  logic        lost;
  logic [8:0]  nom;

  assign nom = nom_bits(mode);
  assign bits_now = partial_bits + 3'(take);
  assign count_now = window_bits + 9'(take && window_bits != 9'h1FF);
  assign gap_now = gap == (mode ? GAP_DS1 : GAP_E1);

  always_comb begin
    partial_now = partial;
    if (take) partial_now[3'd7 - partial_bits] = rdata_sync;
  end

  // A window with a count the container cannot hold is sent as LOS and restarts the clear count.

  // The count is tested on the window's register so that the close does not wait on the adder.
  always_comb
    for (int i = 0; i < 4; i++) near_nominal[i] = window_bits == nom - 9'd2 + 9'(i);
  assign count_fits = take ? |near_nominal[2:0] : |near_nominal[3:1];

  assign bad_window = gap_seen || gap_now || !count_fits;
  assign lost = los || bad_window;

  always_ff @(posedge clk) begin
    if (rst) begin
      partial <= 8'hFF;
      partial_bits <= '0;
      next_offset <= 6'd3;
      window_bits <= '0;
      gap <= '0;
      gap_seen <= 1'b0;
      half <= 1'b0;
      run <= '0;
      los <= 1'b1;
      good_windows <= '0;
      byte_valid <= 1'b0;
      closed_control <= {2'd3, 6'd0};
      closed_tail <= 8'hFF;
      closed_count <= '0;
    end else begin
      partial <= bits_now == 0 ? 8'hFF : partial_now;
      partial_bits <= bits_now;
      window_bits <= count_now;
      gap <= take ? 11'd0 : gap + 11'(!gap_now);
      gap_seen <= gap_seen || gap_now;

      // whole bytes
      if (byte_ready) byte_valid <= 1'b0;
      if (take && partial_bits == 3'd7 && next_offset <= 6'd35) begin
        byte_valid <= 1'b1;
        byte_data <= partial_now;
        byte_offset <= next_offset;
        byte_half <= half;
        next_offset <= next_offset + 6'd1;
      end

      // close the window
      if (frame_tick) begin
        partial <= 8'hFF;
        partial_bits <= '0;
        next_offset <= 6'd3;
        window_bits <= '0;
        gap_seen <= 1'b0;
        half <= !half;
        closed_tail <= bits_now == 0 ? 8'hFF : partial_now;
        closed_count <= lost ? 9'd0 : count_now;
        closed_control[5:0] <= run + (lost ? nom[5:0] : count_now[5:0]);
        closed_control[7:6] <= lost ? 2'd3 : 2'(count_now[1:0] - nom[1:0] + 2'd1);
        run <= run + (lost ? nom[5:0] : count_now[5:0]);
        if (bad_window) begin
          los <= 1'b1;
          good_windows <= '0;
        end else if (los) begin
          good_windows <= good_windows + 6'd1;
          if (good_windows == CLEAR_WINDOWS) los <= 1'b0;
        end
      end
    end
  end

endmodule
