// Store-and-forward FIFO of two frames between the SDRAM reads and the GFP encapsulator.
module prefetch_fifo (
  input  logic             clk,
  input  logic             rst,

  // read data, descriptor first
  input  logic             push,
  input  logic             push_first,
  input  logic             push_last,
  input  logic [31:0]      push_data,
  input  logic             purge,
  input  logic             push_discard,           // with push_last: drop the frame uncounted
  output logic [1:0]       frames,                 // complete frames not yet fully read out
  output logic [7:0][1:0]  dropped,                // frames of each class the last purge dropped
  output logic             damaged,                // a frame was dropped for a length its words disagree with
  output logic [2:0]       damaged_class,

  // encapsulator
  output logic             frame_valid,
  output logic [19:0]      frame_descriptor,
  input  logic             frame_start,
  output logic             word_valid,
  output logic [31:0]      word_data,
  input  logic             word_ready
);

  // DATA STORE
  // 1,024 words hold two frames of 2,000 bytes; descriptors travel in the tags.
  (* ram_style = "block" *) logic [31:0] memory [1024];
  logic [10:0] write_pointer, read_pointer;
  logic data_valid, fetch, take, write;

  assign write = push & ~push_first;
  assign take = word_valid & word_ready;
  assign fetch = read_pointer != write_pointer & (~data_valid | word_ready);
  assign word_valid = data_valid;

  always_ff @(posedge clk) begin
    if (write) memory[write_pointer[9:0]] <= push_data;
    if (fetch) word_data <= memory[read_pointer[9:0]];
  end

  // TAGS
  logic [1:0] tag_count;
  logic [19:0] tag_descriptor [2];
  logic [10:0] tag_end [2];
  logic [19:0] incoming;
  logic sending;
  logic [10:0] sending_end;

  assign frame_valid = tag_count != 2'd0;
  assign frame_descriptor = tag_descriptor[0];
  assign frames = tag_count + 2'(sending);

  // Tags left after this cycle's start are the ones a purge drops. The count by class is
  // held from the cycle after the purge.
  logic [7:0][1:0] dropping;

  always_comb begin
    dropping = '0;
    if (tag_count == 2'd2 | (tag_count == 2'd1 & ~frame_start))
      dropping[frame_start ? tag_descriptor[1][18:16] : tag_descriptor[0][18:16]] += 2'd1;
    if (tag_count == 2'd2 & ~frame_start) dropping[tag_descriptor[1][18:16]] += 2'd1;
  end

  always_ff @(posedge clk)
    if (rst) dropped <= '0;
    else if (purge) dropped <= dropping;

  // FRAME CHECK
  // A frame whose word count disagrees with its descriptor, or whose length is out of range,
  // would put the encapsulator out of step with the store, so it is dropped whole.
  logic [10:0] frame_base, frame_size;
  logic frame_whole, complete, drop_frame;

  assign frame_size = write_pointer + 11'd1 - frame_base;
  assign frame_whole = queue_pkg::length_in_range(incoming[15:0])
                     & frame_size == 11'(queue_pkg::frame_words(incoming[15:0]));
  assign complete = push & push_last & frame_whole & ~push_discard;
  assign drop_frame = push & push_last & (~frame_whole | push_discard);

  always_ff @(posedge clk) begin
    if (rst) damaged <= 1'b0;
    else damaged <= drop_frame & ~push_discard;
    damaged_class <= incoming[18:16];
  end

  // NEXT STATE
  logic sending_next;
  logic [10:0] sending_end_next, read_next, base;
  logic data_valid_next, data_held;

  always_comb begin
    sending_next = sending;
    sending_end_next = sending_end;
    if (take & read_pointer == sending_end) sending_next = 1'b0;
    if (frame_start) begin
      sending_next = 1'b1;
      sending_end_next = tag_end[0];
    end
    read_next = read_pointer + 11'(fetch);
    data_held = data_valid & ~word_ready;
    data_valid_next = fetch | data_held;
    // The read side restarts at the word it holds, if any. A held word that is not taken rules
    // out a fetch, which keeps the fetch decision out of this path.
    base = read_pointer - 11'(data_held);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      data_valid <= 1'b0;
      tag_count <= '0;
      sending <= 1'b0;
    end else begin
      sending <= sending_next;
      sending_end <= sending_end_next;

      if (purge) begin
        tag_count <= '0;
        if (sending_next) begin
          write_pointer <= sending_end_next;
          read_pointer <= read_next;
          data_valid <= data_valid_next;
        end else begin
          write_pointer <= base;
          read_pointer <= base;
          data_valid <= 1'b0;
        end
      end else begin
        // The read side can have run ahead into a dropped frame only when nothing else is held.
        if (drop_frame) write_pointer <= frame_base;
        else write_pointer <= write_pointer + 11'(write);
        if (drop_frame & ~sending_next & tag_count == 2'(frame_start)) begin
          read_pointer <= frame_base;
          data_valid <= 1'b0;
        end else begin
          read_pointer <= read_next;
          data_valid <= data_valid_next;
        end

        case ({frame_start, complete})
          2'b10: begin
            tag_count <= tag_count - 2'd1;
            tag_descriptor[0] <= tag_descriptor[1];
            tag_end[0] <= tag_end[1];
          end
          2'b01: begin
            tag_count <= tag_count + 2'd1;
            tag_descriptor[tag_count[0]] <= incoming;
            tag_end[tag_count[0]] <= write_pointer + 11'd1;
          end
          2'b11: begin
            tag_descriptor[0] <= tag_count == 2'd2 ? tag_descriptor[1] : incoming;
            tag_end[0] <= tag_count == 2'd2 ? tag_end[1] : write_pointer + 11'd1;
            tag_descriptor[1] <= incoming;
            tag_end[1] <= write_pointer + 11'd1;
          end
          default: ;
        endcase
      end
    end

    if (push & push_first) begin
      incoming <= push_data[19:0];
      frame_base <= write_pointer;
    end
  end

endmodule
