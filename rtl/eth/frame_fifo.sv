// Dual-clock frame FIFO whose reader sees only frames the writer has committed.
module frame_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 11,
  parameter int HEAD_WORDS = 1,             // 0, or 1 to reserve the first word for wr_head
  parameter bit COMMIT_APPENDS = 1          // 0 when the writer never appends in its commit cycle
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  output logic                  wr_hold,         // reset handshake running, no frame can commit
  output logic [DEPTH_LOG2:0]   wr_free,         // words free behind the last committed frame
  input  logic                  wr_start,        // open a frame at the committed pointer, no append
  input  logic                  wr_valid,        // append wr_data to the open frame
  input  logic [WIDTH-1:0]      wr_data,
  input  logic                  wr_commit,       // close the frame, or drop it when it cannot commit
  input  logic [WIDTH-1:0]      wr_head,         // to the reserved word, in a cycle without append
  input  logic                  wr_rewind,       // drop the open frame
  output logic                  wr_overflow,     // an append of the open frame found no room
  output logic                  wr_committed,    // the commit of this cycle is taken
  output logic                  wr_lost_valid,   // one cycle when a reader reset clears frames
  output logic [DEPTH_LOG2:0]   wr_lost_frames,  // committed frames the reader never finished

  input  logic                  rd_clk,
  input  logic                  rd_rst,
  output logic                  rd_hold,
  output logic                  rd_available,    // a committed frame has not been started
  input  logic                  rd_start,
  input  logic                  rd_fetch,        // load rd_data from the read pointer
  output logic [WIDTH-1:0]      rd_data,
  input  logic                  rd_done,         // the started frame has left the reader
  input  logic                  rd_busy          // the reader holds a started frame
);

  // Frame counters share the pointer width, since a frame takes at least one word.
  localparam int PTR = DEPTH_LOG2 + 1;

  function automatic logic [PTR-1:0] pointer_gray(input logic [PTR-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // Each bit is a reduction of its own, so the decode maps to a shallow tree and not to a chain.
  function automatic logic [PTR-1:0] pointer_binary(input logic [PTR-1:0] gray);
    logic [PTR-1:0] value;
    for (int i = 0; i < PTR; i++) value[i] = ^(gray >> i);
    return value;
  endfunction

  // RESET HANDSHAKE
  // As in async_fifo, a side in reset requests and the other side mirrors the request. Unlike
  // there, a requesting side freezes its Gray counters instead of clearing them, and both sides
  // clear their state only once the acknowledge exists. The writer can therefore still count the
  // frames a resetting reader loses, and a resetting writer lets the reader finish every
  // committed frame before it acknowledges, so no partial frame ever leaves the reader.
  logic wr_request, rd_request;
  logic wr_acknowledge, rd_acknowledge;
  logic rd_request_at_wr, rd_acknowledge_at_wr;
  logic wr_request_at_rd, wr_acknowledge_at_rd;
  logic [1:0] rd_request_age;
  logic wr_clear, rd_clear, drained;

  sync_bits #(.WIDTH(2), .STAGES(2)) wr_handshake_sync (
    .clk(wr_clk),
    .rst(1'b0),
    .d({rd_request, rd_acknowledge}),
    .q({rd_request_at_wr, rd_acknowledge_at_wr})
  );

  sync_bits #(.WIDTH(2), .STAGES(2)) rd_handshake_sync (
    .clk(rd_clk),
    .rst(1'b0),
    .d({wr_request, wr_acknowledge}),
    .q({wr_request_at_rd, wr_acknowledge_at_rd})
  );

  // The writer waits two cycles before it reads the reader's frozen counters, because their last
  // change can reach this side in the same cycle as the request.
  always_ff @(posedge wr_clk) begin
    if (wr_rst) wr_request <= 1'b1;
    else if (rd_acknowledge_at_wr) wr_request <= 1'b0;
    rd_request_age <= {rd_request_age[0], rd_request_at_wr};
    wr_acknowledge <= ~wr_rst & rd_request_at_wr & rd_request_age[1];
  end

  always_ff @(posedge rd_clk) begin
    if (rd_rst) rd_request <= 1'b1;
    else if (wr_acknowledge_at_rd) rd_request <= 1'b0;
    rd_acknowledge <= ~rd_rst & wr_request_at_rd & (drained | rd_request | rd_acknowledge);
  end

  assign wr_clear = rd_acknowledge_at_wr | wr_acknowledge;
  assign rd_clear = wr_acknowledge_at_rd | rd_acknowledge;
  assign wr_hold = wr_rst | wr_request | rd_request_at_wr | wr_clear;
  assign rd_hold = rd_rst | rd_request | rd_clear;

  // WRITE SIDE
  logic [PTR-1:0] read_pointer, rd_gray;
  logic [PTR-1:0] done_gray;
  logic [PTR-1:0] committed, write_pointer, pointer_after;
  (* keep *) logic [PTR-1:0] pointer_plus;
  logic [PTR-1:0] rd_gray_at_wr, rd_pointer_at_wr;
  logic [PTR-1:0] committed_frames, committed_gray, done_gray_at_wr, done_at_wr;
  logic room, committed_room, append, append_fail, head_write;

  sync_bits #(.WIDTH(PTR), .STAGES(2)) rd_pointer_sync (
    .clk(wr_clk),
    .rst(wr_clear),
    .d(rd_gray),
    .q(rd_gray_at_wr)
  );

  sync_bits #(.WIDTH(PTR), .STAGES(2)) done_sync (
    .clk(wr_clk),
    .rst(wr_clear),
    .d(done_gray),
    .q(done_gray_at_wr)
  );

  always_ff @(posedge wr_clk)
    if (wr_clear) begin
      rd_pointer_at_wr <= '0;
      done_at_wr <= '0;
    end else begin
      rd_pointer_at_wr <= pointer_binary(rd_gray_at_wr);
      done_at_wr <= pointer_binary(done_gray_at_wr);
    end

  assign wr_free = (PTR'(1) << DEPTH_LOG2) - (committed - rd_pointer_at_wr);
  // The open frame can never hold more words than the RAM, so the FIFO is full exactly when the
  // pointers differ by the depth. The equality needs no carry chain.
  assign room = write_pointer[DEPTH_LOG2-1:0] != rd_pointer_at_wr[DEPTH_LOG2-1:0]
             || write_pointer[DEPTH_LOG2] == rd_pointer_at_wr[DEPTH_LOG2];
  assign committed_room = committed[DEPTH_LOG2-1:0] != rd_pointer_at_wr[DEPTH_LOG2-1:0]
                       || committed[DEPTH_LOG2] == rd_pointer_at_wr[DEPTH_LOG2];
  assign append_fail = wr_valid & (wr_hold | ~room);

  // The increment is formed ahead and selected late, to keep the append decision off the carry.
  // The keep attribute stops synthesis from folding the select back into the adder.
  assign pointer_plus = write_pointer + 1'b1;
  assign pointer_after = append ? pointer_plus : write_pointer;
  assign append = wr_valid & ~append_fail;
  logic [PTR-1:0] pointer_closed;

  // A writer that never commits with an append keeps the room test off its commit path.
  if (COMMIT_APPENDS) begin : commit_append
    assign wr_committed = wr_commit & ~wr_hold & ~wr_overflow & ~append_fail;
    assign pointer_closed = pointer_after;
  end else begin : commit_alone
    assign wr_committed = wr_commit & ~wr_hold & ~wr_overflow;
    assign pointer_closed = write_pointer;
  end
  assign head_write = wr_committed & (HEAD_WORDS != 0);

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      committed <= '0;
      write_pointer <= '0;
      committed_frames <= '0;
      committed_gray <= '0;
    end else if (wr_hold) begin
      write_pointer <= committed;
    end

    // A frame touched while the handshake runs is refused, even if the hold ends inside it. So
    // is a frame open when the hold begins, since its words are discarded and only its tail
    // would otherwise be committed.
    if (wr_hold) begin
      if (wr_start | wr_valid | write_pointer != committed) wr_overflow <= 1'b1;
      else if (wr_rst | wr_commit | wr_rewind) wr_overflow <= 1'b0;
    end

    if (!wr_hold) begin
      if (wr_committed) begin
        committed <= pointer_closed;
        write_pointer <= pointer_closed;
        committed_frames <= committed_frames + 1'b1;
        committed_gray <= pointer_gray(committed_frames + 1'b1);
      end else if (wr_rewind | wr_commit) begin
        write_pointer <= committed;
      end else if (wr_start) begin
        write_pointer <= committed + PTR'(HEAD_WORDS);
      end else begin
        write_pointer <= pointer_after;
      end

      if (wr_commit | wr_rewind) wr_overflow <= 1'b0;
      else if (wr_start) wr_overflow <= HEAD_WORDS != 0 && !committed_room;
      else if (append_fail) wr_overflow <= 1'b1;
    end
  end

  always_ff @(posedge wr_clk) begin
    wr_lost_valid <= ~wr_rst & ~wr_request & rd_request_at_wr & rd_request_age[1] & ~wr_acknowledge;
    wr_lost_frames <= committed_frames - done_at_wr;
  end

  // READ SIDE
  logic [PTR-1:0] started, done_frames, committed_gray_at_rd, committed_at_rd;
  logic fetch;

  sync_bits #(.WIDTH(PTR), .STAGES(2)) committed_sync (
    .clk(rd_clk),
    .rst(rd_clear),
    .d(committed_gray),
    .q(committed_gray_at_rd)
  );

  always_ff @(posedge rd_clk)
    if (rd_clear) committed_at_rd <= '0;
    else committed_at_rd <= pointer_binary(committed_gray_at_rd);

  // Both outcomes of this cycle's start are compared ahead, to keep the comparison off the
  // fetch path.
  logic waiting;
  logic [PTR-1:0] started_next;

  always_ff @(posedge rd_clk)
    if (rd_clear) waiting <= 1'b0;
    else if (rd_start & ~rd_hold) waiting <= committed_at_rd != started_next;
    else waiting <= committed_at_rd != started;

  assign rd_available = ~rd_hold & waiting;
  assign drained = ~waiting & ~rd_busy;
  assign fetch = rd_fetch & ~rd_hold;

  always_ff @(posedge rd_clk)
    if (rd_clear) begin
      read_pointer <= '0;
      rd_gray <= '0;
      started <= '0;
      started_next <= PTR'(1);
      done_frames <= '0;
      done_gray <= '0;
    end else if (~rd_hold) begin
      if (fetch) begin
        read_pointer <= read_pointer + 1'b1;
        rd_gray <= pointer_gray(read_pointer + 1'b1);
      end
      if (rd_start) begin
        started <= started_next;
        started_next <= started_next + 1'b1;
      end
      if (rd_done) begin
        done_frames <= done_frames + 1'b1;
        done_gray <= pointer_gray(done_frames + 1'b1);
      end
    end

  // STORAGE
  // Writes pass one register before the RAM, to keep the pointer logic off its address pins. A
  // committed word therefore lands one wr_clk cycle after the commit, while the reader cannot
  // fetch it sooner than the three rd_clk cycles of the counter synchronizer and its decode.
  (* ram_style = "block" *) logic [WIDTH-1:0] memory [2**DEPTH_LOG2];
  logic [DEPTH_LOG2-1:0] write_address;
  logic [WIDTH-1:0] write_data;
  logic write_enable;

  always_ff @(posedge wr_clk) begin
    write_enable <= append | head_write;
    write_address <= head_write ? committed[DEPTH_LOG2-1:0] : write_pointer[DEPTH_LOG2-1:0];
    write_data <= head_write ? wr_head : wr_data;
  end

  always_ff @(posedge wr_clk)
    if (write_enable) memory[write_address] <= write_data;

  always_ff @(posedge rd_clk)
    if (fetch) rd_data <= memory[read_pointer[DEPTH_LOG2-1:0]];

endmodule
