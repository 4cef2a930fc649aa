// Walks one profile's run list and cuts the frame body into segments that stay inside one word.
module run_walker #(
  parameter bit BYTE_STEP = 1'b0            // circuit runs leave one byte per segment
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic [3:0]  profile,
  input  logic [12:0] body_bytes,           // P - 16

  // PROFILE TABLE PORT
  output logic        table_read,
  output logic [3:0]  table_profile,
  output logic [8:0]  table_index,
  input  logic [17:0] table_data,           // entry asked for in the previous cycle

  // SEGMENTS
  output logic        segment_valid,
  input  logic        segment_ready,
  output logic [1:0]  segment_kind,
  output logic [3:0]  segment_circuit,
  output logic [5:0]  segment_offset,       // container offset of the first byte
  output logic [1:0]  segment_lane,
  output logic [2:0]  segment_count,        // 1 to 4 bytes
  output logic [10:0] segment_word,         // frame word of the segment
  output logic        segment_last
);

  localparam logic [1:0] KIND_PAD = 2'd0;
  localparam logic [1:0] KIND_CIRCUIT = 2'd1;
  localparam logic [1:0] KIND_ETHERNET = 2'd2;

  // WALK STATE
  // The profile is held from the start, because the caller's input moves on during the walk.
  logic [3:0]  walk_profile;
  logic        active;
  logic [12:0] body_left;
  logic [1:0]  lane;
  logic [10:0] word;
  logic        list_done;
  logic        run_valid;
  logic [4:0]  run_owner;
  logic [12:0] run_left;
  logic [5:0]  run_offset;
  logic [5:0]  offsets [16];                // next container byte of each circuit

  // ENTRY PREFETCH
  // Three places keep one entry a cycle flowing with the table's one cycle of latency.
  logic [17:0] queue [3];
  logic [1:0]  queue_count;
  logic        pending;
  logic [9:0]  fetch_index;
  logic        fetch_done;

  logic [17:0] head;
  logic [4:0]  head_owner;
  logic [12:0] head_length;
  logic        pop;
  logic        advance;
  logic        run_ends;
  logic [2:0]  room;
  logic [2:0]  count;
  logic        owner_circuit;

  assign head = queue[0];
  assign head_owner = head[17:13];
  assign head_length = head[12:0];

  assign table_profile = walk_profile;
  assign table_index = fetch_index[8:0];
  assign table_read = active && !fetch_done && !fetch_index[9]
                      && (3'(queue_count) + 3'(pending) < 3'd3);

  // SEGMENT
  assign owner_circuit = !run_owner[4];
  assign room = 3'd4 - 3'(lane);

  always_comb begin
    count = room;
    if (run_valid) begin
      if (BYTE_STEP && owner_circuit) count = 3'd1;
      else if (run_left < 13'(room)) count = run_left[2:0];
    end
  end

  assign segment_valid = active && (run_valid || list_done);
  assign segment_kind = !run_valid ? KIND_PAD
                      : owner_circuit ? KIND_CIRCUIT
                      : run_owner == 5'd16 ? KIND_ETHERNET : KIND_PAD;
  assign segment_circuit = run_owner[3:0];
  assign segment_offset = run_offset;
  assign segment_lane = lane;
  assign segment_count = count;
  assign segment_word = word;
  assign segment_last = body_left == 13'(count);

  assign advance = segment_valid && segment_ready;
  assign run_ends = run_valid && run_left == 13'(count);

  // A run is taken from the queue as the one before it ends, or into an empty run slot.
  assign pop = active && queue_count != 0 && !list_done && (!run_valid || (advance && run_ends));

  always_ff @(posedge clk) begin
    if (rst || start) begin
      active <= start && !rst && body_bytes != 0;
      walk_profile <= profile;
      body_left <= body_bytes;
      lane <= 2'd0;
      word <= 11'd4;
      list_done <= 1'b0;
      run_valid <= 1'b0;
      queue_count <= 2'd0;
      pending <= 1'b0;
      fetch_index <= '0;
      fetch_done <= 1'b0;
      for (int c = 0; c < 16; c++) offsets[c] <= '0;
    end else begin
      pending <= table_read;
      if (table_read) fetch_index <= fetch_index + 10'd1;

      // queue
      if (pop) begin
        queue[0] <= queue[1];
        queue[1] <= queue[2];
      end
      if (pending) begin
        queue[2'(queue_count) - 2'(pop)] <= table_data;
        if (table_data[17:13] == 5'd31) fetch_done <= 1'b1;
      end
      queue_count <= queue_count + 2'(pending) - 2'(pop);

      // advance through the body
      if (advance) begin
        body_left <= body_left - 13'(count);
        {word, lane} <= {word, lane} + 13'(count);
        run_left <= run_left - 13'(count);
        run_offset <= run_offset + 6'(count);
        if (segment_last) active <= 1'b0;
        if (run_ends && !pop) run_valid <= 1'b0;
      end

      // load the next run
      if (pop) begin
        run_owner <= head_owner;
        run_left <= head_length;
        run_valid <= head_owner != 5'd31 && head_length != 0;
        if (head_owner == 5'd31) list_done <= 1'b1;
        if (!head_owner[4]) begin
          run_offset <= offsets[head_owner[3:0]];
          offsets[head_owner[3:0]] <= offsets[head_owner[3:0]] + head_length[5:0];
        end
      end

      // a list without an end entry ends after its last place
      if (fetch_index[9] && queue_count == 0 && !pending && !run_valid) list_done <= 1'b1;
    end
  end

endmodule
