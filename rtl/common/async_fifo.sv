// Dual-clock FIFO with Gray-coded pointers and a reset handshake between its two sides.
module async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 9,
  parameter bit BLOCK_RAM = 1'b1            // 0 for distributed storage
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  input  logic                  wr_valid,
  output logic                  wr_ready,
  input  logic [WIDTH-1:0]      wr_data,
  output logic [DEPTH_LOG2:0]   wr_level,    // words stored, as the writer sees them
  output logic [DEPTH_LOG2:0]   wr_untaken,  // words the reader has not yet taken, as the writer sees them

  input  logic                  rd_clk,
  input  logic                  rd_rst,
  output logic                  rd_valid,
  input  logic                  rd_ready,
  output logic [WIDTH-1:0]      rd_data,
  output logic [DEPTH_LOG2:0]   rd_level     // words behind rd_data, as the reader sees them
);

  localparam int PTR = DEPTH_LOG2 + 1;

  function automatic logic [PTR-1:0] to_gray(input logic [PTR-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR-1:0] from_gray(input logic [PTR-1:0] gray);
    logic [PTR-1:0] value;
    value[PTR-1] = gray[PTR-1];
    for (int i = PTR - 2; i >= 0; i--) value[i] = value[i + 1] ^ gray[i];
    return value;
  endfunction

  // RESET HANDSHAKE
  // A side in reset raises its request, and the other side acknowledges it by mirroring it.
  // Each side holds its pointers at zero and refuses transfers while it requests, while it
  // sees the other side's request, or while an acknowledge is still up in either direction.
  logic wr_request, rd_request;
  logic wr_acknowledge, rd_acknowledge;
  logic rd_request_at_wr, rd_acknowledge_at_wr;
  logic wr_request_at_rd, wr_acknowledge_at_rd;
  logic wr_hold, rd_hold;

  sync_bits #(.WIDTH(2), .STAGES(2)) wr_handshake_sync (
    .clk(wr_clk),
    .rst(wr_rst),
    .d({rd_request, rd_acknowledge}),
    .q({rd_request_at_wr, rd_acknowledge_at_wr})
  );

  sync_bits #(.WIDTH(2), .STAGES(2)) rd_handshake_sync (
    .clk(rd_clk),
    .rst(rd_rst),
    .d({wr_request, wr_acknowledge}),
    .q({wr_request_at_rd, wr_acknowledge_at_rd})
  );

  always_ff @(posedge wr_clk) begin
    if (wr_rst) wr_request <= 1'b1;
    else if (rd_acknowledge_at_wr) wr_request <= 1'b0;
    wr_acknowledge <= ~wr_rst & rd_request_at_wr;
  end

  always_ff @(posedge rd_clk) begin
    if (rd_rst) rd_request <= 1'b1;
    else if (wr_acknowledge_at_rd) rd_request <= 1'b0;
    rd_acknowledge <= ~rd_rst & wr_request_at_rd;
  end

  assign wr_hold = wr_rst | wr_request | rd_acknowledge_at_wr | rd_request_at_wr | wr_acknowledge;
  assign rd_hold = rd_rst | rd_request | wr_acknowledge_at_rd | wr_request_at_rd | rd_acknowledge;

  // POINTERS
  logic [PTR-1:0] wr_pointer, wr_gray, rd_gray_at_wr, rd_pointer_at_wr;
  logic [PTR-1:0] rd_pointer, rd_gray, wr_gray_at_rd, wr_pointer_at_rd;
  logic [PTR-1:0] taken_pointer, taken_gray, taken_gray_at_wr, taken_pointer_at_wr;
  logic write, fetch, empty;

  sync_bits #(.WIDTH(PTR), .STAGES(2)) rd_pointer_sync (
    .clk(wr_clk),
    .rst(wr_hold),
    .d(rd_gray),
    .q(rd_gray_at_wr)
  );

  sync_bits #(.WIDTH(PTR), .STAGES(2)) taken_pointer_sync (
    .clk(wr_clk),
    .rst(wr_hold),
    .d(taken_gray),
    .q(taken_gray_at_wr)
  );

  sync_bits #(.WIDTH(PTR), .STAGES(2)) wr_pointer_sync (
    .clk(rd_clk),
    .rst(rd_hold),
    .d(wr_gray),
    .q(wr_gray_at_rd)
  );

  // The decoded pointers are registered to keep the Gray decode off the ready and fetch paths.
  // They only lag, so the FIFO never takes a word it has no room for or gives one it lacks.
  always_ff @(posedge wr_clk)
    if (wr_hold) begin
      rd_pointer_at_wr <= '0;
      taken_pointer_at_wr <= '0;
    end else begin
      rd_pointer_at_wr <= from_gray(rd_gray_at_wr);
      taken_pointer_at_wr <= from_gray(taken_gray_at_wr);
    end

  always_ff @(posedge rd_clk)
    if (rd_hold) wr_pointer_at_rd <= '0;
    else wr_pointer_at_rd <= from_gray(wr_gray_at_rd);

  // WRITE SIDE
  assign wr_level = wr_pointer - rd_pointer_at_wr;
  assign wr_untaken = wr_pointer - taken_pointer_at_wr;
  assign wr_ready = ~wr_hold & ~wr_level[DEPTH_LOG2];
  assign write = wr_valid & wr_ready;

  always_ff @(posedge wr_clk) begin
    if (wr_hold) begin
      wr_pointer <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_pointer <= wr_pointer + 1'b1;
      wr_gray <= to_gray(wr_pointer + 1'b1);
    end
  end

  // READ SIDE
  // rd_data is the storage's own output register, loaded ahead of demand, so the read pointer
  // runs one word ahead of the reader. The taken pointer follows the reader's handshake.
  logic data_valid;

  assign rd_level = wr_pointer_at_rd - rd_pointer;
  assign empty = rd_level == '0;
  assign fetch = ~rd_hold & ~empty & (~data_valid | rd_ready);
  assign rd_valid = data_valid & ~rd_rst;

  always_ff @(posedge rd_clk) begin
    if (rd_hold) begin
      rd_pointer <= '0;
      rd_gray <= '0;
      taken_pointer <= '0;
      taken_gray <= '0;
      data_valid <= 1'b0;
    end else begin
      if (data_valid && rd_ready) begin
        taken_pointer <= taken_pointer + 1'b1;
        taken_gray <= to_gray(taken_pointer + 1'b1);
      end
      if (fetch) begin
        rd_pointer <= rd_pointer + 1'b1;
        rd_gray <= to_gray(rd_pointer + 1'b1);
      end
      if (fetch) data_valid <= 1'b1;
      else if (rd_ready) data_valid <= 1'b0;
    end
  end

  // STORAGE
  generate
    if (BLOCK_RAM) begin : block
      (* ram_style = "block" *) logic [WIDTH-1:0] memory [2**DEPTH_LOG2];

      always_ff @(posedge wr_clk)
        if (write) memory[wr_pointer[DEPTH_LOG2-1:0]] <= wr_data;

      always_ff @(posedge rd_clk)
        if (fetch) rd_data <= memory[rd_pointer[DEPTH_LOG2-1:0]];
    end else begin : distributed
      (* ram_style = "distributed" *) logic [WIDTH-1:0] memory [2**DEPTH_LOG2];

      always_ff @(posedge wr_clk)
        if (write) memory[wr_pointer[DEPTH_LOG2-1:0]] <= wr_data;

      always_ff @(posedge rd_clk)
        if (fetch) rd_data <= memory[rd_pointer[DEPTH_LOG2-1:0]];
    end
  endgenerate

endmodule
