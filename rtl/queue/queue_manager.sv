// Ring table, four-operation pointer pipeline and the crossings toward the SDRAM controller.
module queue_manager
  import queue_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst,

  // receive FIFOs
  input  logic [1:0]             rx_valid,
  output logic [1:0]             rx_ready,
  input  logic [1:0][31:0]       rx_data,
  input  logic [7:0][5:0]        class_threshold,

  // prefetch FIFO
  output logic                   prefetch_push,
  output logic                   prefetch_first,
  output logic                   prefetch_last,
  output logic [31:0]            prefetch_data,
  output logic                   prefetch_purge,
  output logic                   prefetch_discard,
  input  logic [1:0]             prefetch_frames,
  input  logic [7:0][1:0]        prefetch_dropped,

  // status and events
  output logic [14:0]            total_slots,
  output logic                   rings_ready,
  output logic [7:0][11:0]       ring_used,
  output logic                   refused_valid,
  output logic                   refused_port,
  output logic [2:0]             refused_class,
  output logic                   lost_valid,             // one class a cycle
  output logic [2:0]             lost_class,
  output logic [12:0]            lost_count,
  output logic                   commit_fault,
  output logic                   stray_release,

  // memory side
  input  logic                   mem_clk,
  input  logic                   mem_rst,
  output logic                   command_valid,
  input  logic                   command_ready,
  output logic                   command_write,
  output logic [2:0]             command_class,
  output logic [10:0]            command_slot,
  output logic [8:0]             command_words,
  output logic                   wdata_valid,
  input  logic                   wdata_ready,
  output logic [31:0]            wdata,
  output logic [9:0]             wdata_level,
  input  logic                   done_valid,
  output logic                   done_ready,
  input  logic [2:0]             done_class,
  input  logic [10:0]            done_slot,
  input  logic                   rdata_valid,
  input  logic [31:0]            rdata,
  input  logic                   rdata_last,
  input  logic [2:0]             rdata_class,
  input  logic [10:0]            rdata_slot,
  output logic [9:0]             rdata_space
);

  localparam int COMMAND_DEPTH_LOG2 = 2;
  localparam int COMMAND_DEPTH = 2 ** COMMAND_DEPTH_LOG2;

  // CROSSING FIFOS
  logic command_push, command_room;
  logic [23:0] command_entry, command_head;
  logic [COMMAND_DEPTH_LOG2:0] command_level;
  logic command_mem_valid;
  logic [COMMAND_DEPTH_LOG2:0] command_mem_level;

  async_fifo #(.WIDTH(24), .DEPTH_LOG2(COMMAND_DEPTH_LOG2), .BLOCK_RAM(1'b0)) command_fifo (
    .wr_clk(core_clk), .wr_rst(core_rst), .wr_valid(command_push), .wr_ready(command_room),
    .wr_data(command_entry), .wr_level(command_level), .wr_untaken(),
    .rd_clk(mem_clk), .rd_rst(mem_rst), .rd_valid(command_mem_valid), .rd_ready(command_ready),
    .rd_data(command_head), .rd_level(command_mem_level)
  );

  assign command_valid = command_mem_valid;
  assign {command_write, command_class, command_slot, command_words} = command_head;

  logic wdata_push, wdata_room;
  logic [31:0] wdata_word;
  logic [10:0] wdata_core_level, wdata_mem_level;

  async_fifo #(.WIDTH(32), .DEPTH_LOG2(10), .BLOCK_RAM(1'b1)) wdata_fifo (
    .wr_clk(core_clk), .wr_rst(core_rst), .wr_valid(wdata_push), .wr_ready(wdata_room),
    .wr_data(wdata_word), .wr_level(wdata_core_level), .wr_untaken(),
    .rd_clk(mem_clk), .rd_rst(mem_rst), .rd_valid(wdata_valid), .rd_ready(wdata_ready),
    .rd_data(wdata), .rd_level(wdata_mem_level)
  );

  logic done_core_valid, done_take;
  logic [13:0] done_head;
  logic [4:0] done_core_level, done_mem_level;

  async_fifo #(.WIDTH(14), .DEPTH_LOG2(4), .BLOCK_RAM(1'b0)) done_fifo (
    .wr_clk(mem_clk), .wr_rst(mem_rst), .wr_valid(done_valid), .wr_ready(done_ready),
    .wr_data({done_class, done_slot}), .wr_level(done_mem_level), .wr_untaken(),
    .rd_clk(core_clk), .rd_rst(core_rst), .rd_valid(done_core_valid), .rd_ready(done_take),
    .rd_data(done_head), .rd_level(done_core_level)
  );

  logic rdata_room, rdata_fifo_valid, rdata_fifo_ready, rdata_core_valid, rdata_take;
  logic [46:0] rdata_fifo_head, rdata_head;
  logic [9:0] rdata_mem_level, rdata_core_level;

  async_fifo #(.WIDTH(47), .DEPTH_LOG2(9), .BLOCK_RAM(1'b1)) rdata_fifo (
    .wr_clk(mem_clk), .wr_rst(mem_rst), .wr_valid(rdata_valid), .wr_ready(rdata_room),
    .wr_data({rdata_last, rdata_class, rdata_slot, rdata}), .wr_level(rdata_mem_level), .wr_untaken(),
    .rd_clk(core_clk), .rd_rst(core_rst), .rd_valid(rdata_fifo_valid), .rd_ready(rdata_fifo_ready),
    .rd_data(rdata_fifo_head), .rd_level(rdata_core_level)
  );

  // The read word is registered once more, because the block RAM's own output is slow.
  assign rdata_fifo_ready = ~rdata_core_valid | rdata_take;

  always_ff @(posedge core_clk) begin
    if (core_rst) rdata_core_valid <= 1'b0;
    else if (rdata_fifo_ready) rdata_core_valid <= rdata_fifo_valid;
    if (rdata_fifo_ready & rdata_fifo_valid) rdata_head <= rdata_fifo_head;
  end

  // MEMORY SIDE LEVELS
  // Both are registered toward the far SDRAM pins. Each is taken after this cycle's transfer
  // and before later arrivals, so it can only understate what the controller may use.
  logic [10:0] wdata_after;
  logic [9:0] rdata_after;
  logic rdata_held;

  assign wdata_after = wdata_mem_level + 11'(wdata_valid) - 11'(wdata_valid & wdata_ready);
  assign rdata_after = rdata_mem_level + 10'(rdata_valid & rdata_room);
  assign rdata_held = ~rdata_room & ~rdata_mem_level[9];

  always_ff @(posedge mem_clk) begin
    if (mem_rst) begin
      wdata_level <= '0;
      rdata_space <= '0;
    end else begin
      wdata_level <= wdata_after[10] ? 10'd1023 : wdata_after[9:0];
      rdata_space <= rdata_held ? 10'd0 : 10'd512 - rdata_after;
    end
  end

  // RING LOSS
  // Either write side holds while the memory side of its FIFO is in reset or in its handshake.
  // The return FIFOs start to hold within a cycle of these, and anything they deliver while the
  // rings are lost is taken and dropped.
  logic losing, lost_before, loss_start;

  assign losing = (~command_room & ~command_level[COMMAND_DEPTH_LOG2])
                | (~wdata_room & ~wdata_core_level[10]);
  assign loss_start = losing & ~lost_before;
  assign rings_ready = ~losing;

  always_ff @(posedge core_clk)
    if (core_rst) lost_before <= 1'b1;
    else lost_before <= losing;

  // TABLE AND STAGES
  // write, commit and read of every ring sit in distributed RAM, and an entry not written since
  // the table was cleared reads as zero. used and the waiting flags are registers, because every
  // ring's figure is needed at once.
  logic [35:0] ring_pointers [CLASSES];
  logic [7:0] ring_written;
  logic [7:0] ring_waiting;
  logic [14:0] total;

  logic        stage1_valid, stage2_valid;
  operation_t  stage1_kind, stage2_kind;
  logic [2:0]  stage1_queue, stage2_queue;
  logic [10:0] stage1_slot, stage2_slot;
  logic [19:0] stage1_descriptor, stage2_descriptor;
  logic        stage1_source, stage2_source;        // receive FIFO of an enqueue
  logic [5:0]  stage2_threshold;                    // occupancy limit of the ring, in 512 slots
  ring_entry_t stage2_entry, stage2_result, stage1_entry;

  assign total_slots = total;

  // STAGE 0 SELECTION
  logic [1:0] reads_out;
  logic last_port;
  logic [1:0] owed, offered;
  logic rdata_last_head;
  logic [2:0] done_queue, rdata_queue;
  logic [10:0] done_slot_head, rdata_slot_head;
  logic [2:0] top_ring;
  logic credit, prefetch_credit;
  logic select_commit, select_release, select_dequeue, select_enqueue;
  logic enqueue_port;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] enqueue_word;                // descriptor at the head of the chosen port, bits 31:20 zero
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0] issuing;
  logic [7:0][1:0] reading;                         // reads out per ring
  logic [10:0] release_next [CLASSES];              // distributed RAM, valid once written
  logic [7:0] release_written;
  logic [10:0] release_slot;
  logic frame_expected, release_expected, read_pushed;

  assign {done_queue, done_slot_head} = done_head;
  assign rdata_last_head = rdata_head[46];
  assign {rdata_queue, rdata_slot_head} = rdata_head[45:32];

  always_comb begin
    top_ring = '0;
    for (int c = 0; c < CLASSES; c++)
      if (ring_waiting[c]) top_ring = 3'(c);
  end

  // Stage 2 pushes at the end of this cycle, so it is not in the level yet.
  logic stage1_issuing, stage2_issuing;

  assign stage1_issuing = stage1_valid & (stage1_kind == OP_DEQUEUE | stage1_kind == OP_ENQUEUE);
  assign stage2_issuing = stage2_valid & (stage2_kind == OP_DEQUEUE | stage2_kind == OP_ENQUEUE);
  assign issuing = 2'(stage1_issuing) + 2'(stage2_issuing);
  assign credit = 4'(command_level) + 4'(issuing) < 4'(COMMAND_DEPTH);
  assign prefetch_credit = 3'(prefetch_frames) + 3'(reads_out) < 3'd2;

  assign offered = rx_valid & ~owed;
  assign enqueue_port = offered[~last_port] ? ~last_port : last_port;
  assign enqueue_word = rx_data[enqueue_port];

  assign select_commit = ~losing & done_core_valid;
  assign select_release = ~losing & ~done_core_valid & rdata_core_valid & rdata_last_head & release_expected;
  assign select_dequeue = ~losing & ~done_core_valid & ~(rdata_core_valid & rdata_last_head)
                        & credit & prefetch_credit & (|ring_waiting);
  assign select_enqueue = ~losing & ~done_core_valid & ~(rdata_core_valid & rdata_last_head)
                        & ~(credit & prefetch_credit & (|ring_waiting))
                        & credit & (|offered);

  assign done_take = select_commit | (losing & done_core_valid);

  // STAGE 1 TABLE READ WITH BYPASS
  always_comb
    if (stage2_valid & ~losing & stage2_queue == stage1_queue) stage1_entry = stage2_result;
    else begin
      {stage1_entry.write, stage1_entry.commit, stage1_entry.read}
        = ring_written[stage1_queue] ? ring_pointers[stage1_queue] : '0;
      stage1_entry.used = ring_used[stage1_queue];
    end

  // STAGE 2 RESULT
  logic admit, cancel, commit_match;
  logic [8:0] words;

  assign admit = stage2_valid & stage2_kind == OP_ENQUEUE & ~losing
               & ~stage2_entry.used[11] & total[14:9] < stage2_threshold;
  assign cancel = stage2_entry.read == stage2_entry.commit;
  assign commit_match = stage2_slot == stage2_entry.commit[10:0] & stage2_entry.commit != stage2_entry.write;
  assign words = frame_words(stage2_descriptor[15:0]);

  // A release and an enqueue share one adder for used.
  logic [11:0] used_step;

  assign used_step = stage2_entry.used + (stage2_kind == OP_ENQUEUE ? 12'd1 : 12'hFFF);

  always_comb begin
    stage2_result = stage2_entry;
    case (stage2_kind)
      OP_COMMIT:  if (commit_match) stage2_result.commit = stage2_entry.commit + 12'd1;
      OP_RELEASE: if (stage2_entry.used != 12'd0) stage2_result.used = used_step;
      OP_DEQUEUE: if (!cancel) stage2_result.read = stage2_entry.read + 12'd1;
      OP_ENQUEUE:
        if (admit) begin
          stage2_result.write = stage2_entry.write + 12'd1;
          stage2_result.used = used_step;
        end
    endcase
  end

  assign command_push = stage2_valid & ~losing & (admit | (stage2_kind == OP_DEQUEUE & ~cancel));
  assign command_entry = admit ? {1'b1, stage2_queue, stage2_entry.write[10:0], words + 9'd1}
                               : {1'b0, stage2_queue, stage2_entry.read[10:0], 9'd0};

  assign refused_valid = stage2_valid & stage2_kind == OP_ENQUEUE & ~admit;
  assign refused_port = stage2_source;
  assign refused_class = stage2_queue;
  assign commit_fault = stage2_valid & ~losing & stage2_kind == OP_COMMIT & ~commit_match;

  // PIPELINE REGISTERS
  // Operations in flight drain through stage 2 during a ring loss with every effect held off,
  // so an enqueue there is refused and its frame is read out of the receive FIFO.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= select_commit | select_release | select_dequeue | select_enqueue;
      stage2_valid <= stage1_valid;
    end

    case (1'b1)
      select_commit:  {stage1_kind, stage1_queue, stage1_slot} <= {OP_COMMIT, done_queue, done_slot_head};
      select_release: {stage1_kind, stage1_queue, stage1_slot} <= {OP_RELEASE, rdata_queue, rdata_slot_head};
      select_dequeue: {stage1_kind, stage1_queue} <= {OP_DEQUEUE, top_ring};
      default:        {stage1_kind, stage1_queue} <= {OP_ENQUEUE, enqueue_word[18:16]};
    endcase
    stage1_descriptor <= enqueue_word[19:0];
    stage1_source <= enqueue_port;

    stage2_kind <= stage1_kind;
    stage2_queue <= stage1_queue;
    stage2_slot <= stage1_slot;
    stage2_descriptor <= stage1_descriptor;
    stage2_source <= stage1_source;
    stage2_entry <= stage1_entry;
    stage2_threshold <= class_threshold[stage1_queue];
  end

  // TABLE WRITE BACK
  always_ff @(posedge core_clk)
    if (stage2_valid) ring_pointers[stage2_queue] <= {stage2_result.write, stage2_result.commit, stage2_result.read};

  // Both sums of the total are formed beside the admission test, which then only selects one.
  logic [14:0] total_up, total_down;

  assign total_up = total + 15'd1;
  assign total_down = total - 15'd1;

  always_ff @(posedge core_clk) begin
    if (core_rst | losing) begin
      ring_written <= '0;
      ring_waiting <= '0;
      ring_used <= '0;
      total <= '0;
    end else if (stage2_valid) begin
      ring_written[stage2_queue] <= 1'b1;
      ring_waiting[stage2_queue] <= stage2_result.read != stage2_result.commit;
      ring_used[stage2_queue] <= stage2_result.used;
      if (admit) total <= total_up;
      else if (stage2_kind == OP_RELEASE && total != 15'd0) total <= total_down;
    end
  end

  // CREDITS
  logic cancelled;

  assign cancelled = stage2_valid & stage2_kind == OP_DEQUEUE & cancel;

  always_ff @(posedge core_clk) begin
    if (core_rst | losing) begin
      reads_out <= '0;
    end else begin
      reads_out <= reads_out + 2'(select_dequeue)
                 - 2'(cancelled) - 2'(select_release);
    end
  end

  // ENQUEUE COPY
  // Admitted frames leave in admission order: the descriptor goes to slot word 0, then the
  // frame words follow. A refused frame, or the rest of one caught by a ring loss, is read out
  // of its receive FIFO and dropped. A port owes its frame words from the selection of its
  // enqueue until they are read, so at most two jobs exist and the rx head of an owing port
  // is never taken for a descriptor.
  logic [1:0] job_valid, job_port, job_drop, job_header;
  logic [1:0][8:0] job_left;
  logic [1:0][19:0] job_descriptor;
  logic job_push, drop, header_moved, word_moved, job_finish;

  assign job_push = stage2_valid & stage2_kind == OP_ENQUEUE;
  assign drop = job_drop[0] | losing;
  assign header_moved = job_valid[0] & job_header[0] & (drop | wdata_room);
  assign word_moved = job_valid[0] & ~job_header[0] & rx_valid[job_port[0]] & (drop | wdata_room);
  assign job_finish = word_moved & job_left[0] == 9'd1;
  assign wdata_push = job_valid[0] & ~drop & (job_header[0] | rx_valid[job_port[0]]);
  assign wdata_word = job_header[0] ? {12'd0, job_descriptor[0]} : rx_data[job_port[0]];

  always_comb begin
    rx_ready = '0;
    if (select_enqueue) rx_ready[enqueue_port] = 1'b1;
    if (job_valid[0] & ~job_header[0] & (drop | wdata_room)) rx_ready[job_port[0]] = 1'b1;
    // The selection comes from registers that the reset has not cleared yet.
    if (core_rst) rx_ready = '0;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      job_valid <= '0;
      owed <= '0;
      last_port <= 1'b1;
    end else begin
      if (select_enqueue) last_port <= enqueue_port;
      for (int k = 0; k < 2; k++)
        if (select_enqueue & enqueue_port == 1'(k)) owed[k] <= 1'b1;
        else if (job_finish & job_port[0] == 1'(k)) owed[k] <= 1'b0;

      if (job_finish) begin
        job_valid <= {1'b0, job_valid[1]};
        {job_port[0], job_drop[0], job_header[0], job_left[0], job_descriptor[0]}
          <= {job_port[1], job_drop[1] | losing, job_header[1], job_left[1], job_descriptor[1]};
      end else begin
        if (header_moved) job_header[0] <= 1'b0;
        if (word_moved) job_left[0] <= job_left[0] - 9'd1;
        if (losing) job_drop <= '1;
      end

      if (job_push) begin
        logic slot;
        slot = job_finish ? job_valid[1] : job_valid[0];
        job_valid[slot] <= 1'b1;
        {job_port[slot], job_drop[slot], job_header[slot], job_left[slot], job_descriptor[slot]}
          <= {stage2_source, ~admit, admit, words, stage2_descriptor};
      end
    end
  end

  // READ DATA TO PREFETCH
  logic rdata_expect_first;

  assign rdata_take = rdata_core_valid & (losing | ~rdata_last_head | select_release | stray_release);
  assign prefetch_push = rdata_take & ~losing & ~(rdata_expect_first & rdata_last_head);
  assign prefetch_discard = stray_release;
  assign prefetch_first = rdata_expect_first;
  assign prefetch_last = rdata_last_head;
  assign prefetch_data = rdata_head[31:0];
  assign prefetch_purge = loss_start;

  always_ff @(posedge core_clk)
    if (core_rst | losing) rdata_expect_first <= 1'b1;
    else if (rdata_take) rdata_expect_first <= rdata_last_head;

  // RETURN CHECK
  // Read data is taken as a release only for the slot its ring expects next and only while that
  // ring has a read out. Anything else is left over from before a reset. Its frame is discarded
  // whole and counted once, and the table and the credit stay as they are.
  assign release_expected = frame_expected & ~rdata_expect_first;
  assign stray_release = ~losing & rdata_core_valid & rdata_last_head & ~release_expected;
  assign read_pushed = command_push & ~admit;

  // The next slot to release is read and advanced at the ring of the read word at the head, so
  // one address serves both.
  assign release_slot = release_written[rdata_queue] ? release_next[rdata_queue] : 11'd0;

  always_ff @(posedge core_clk)
    if (select_release) release_next[rdata_queue] <= release_slot + 11'd1;

  always_ff @(posedge core_clk) begin
    if (core_rst | losing) begin
      frame_expected <= 1'b0;
      reading <= '0;
      release_written <= '0;
    end else begin
      if (rdata_take & rdata_expect_first)
        frame_expected <= reading[rdata_queue] != 2'd0 & rdata_slot_head == release_slot;
      if (select_release) release_written[rdata_queue] <= 1'b1;
      for (int c = 0; c < CLASSES; c++) begin
        if (select_release & rdata_queue == 3'(c)) begin
          if (~(read_pushed & stage2_queue == 3'(c))) reading[c] <= reading[c] - 2'd1;
        end else if (read_pushed & stage2_queue == 3'(c)) begin
          reading[c] <= reading[c] + 2'd1;
        end
      end
    end
  end

  // LOST FRAMES
  // The counts are formed from registers only and leave one class a cycle from the third cycle
  // after the loss starts. A release in flight has already put its frame in the prefetch FIFO,
  // where the purge counts it, so it is taken off its ring's count.
  logic stage1_release, stage2_release, lost_wait, lost_walk;
  logic [2:0] lost_walk_class;
  logic [7:0][11:0] lost_used;
  logic [7:0][1:0] lost_releases;
  logic [7:0][12:0] lost_frames;

  assign stage1_release = stage1_valid & stage1_kind == OP_RELEASE;
  assign stage2_release = stage2_valid & stage2_kind == OP_RELEASE;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      lost_wait <= 1'b0;
      lost_walk <= 1'b0;
      lost_walk_class <= '0;
      lost_valid <= 1'b0;
    end else begin
      lost_wait <= loss_start;
      if (lost_wait) lost_walk <= 1'b1;
      else if (lost_walk_class == 3'd7) lost_walk <= 1'b0;
      if (lost_walk) lost_walk_class <= lost_walk_class + 3'd1;
      lost_valid <= lost_walk;
    end

    if (loss_start)
      for (int c = 0; c < CLASSES; c++) begin
        lost_used[c] <= ring_used[c];
        lost_releases[c] <= 2'(stage1_release && stage1_queue == 3'(c)) + 2'(stage2_release && stage2_queue == 3'(c));
      end
    for (int c = 0; c < CLASSES; c++) lost_frames[c] <= 13'(lost_used[c]) + 13'(prefetch_dropped[c]);
    lost_class <= lost_walk_class;
    lost_count <= lost_frames[lost_walk_class] - 13'(lost_releases[lost_walk_class]);
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{command_mem_level, done_mem_level, done_core_level, rdata_core_level, wdata_core_level[9:0]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
