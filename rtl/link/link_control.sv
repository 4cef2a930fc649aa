// Control-word transport: sequence numbers, CRC-8, repetition until acknowledged, duplicate removal.
module link_control
  import downpour_pkg::*;
#(
  parameter int REPEAT_CYCLES = CTL_REPEAT_CYCLES
) (
  // HANDSHAKE, CORE_CLK
  input  logic        core_clk,
  input  logic        rst,
  input  logic        ctl_tx_valid,
  output logic        ctl_tx_ready,
  input  logic [7:0]  ctl_tx_type,
  input  logic [39:0] ctl_tx_arg,           // argument byte 0 in bits 39:32
  output logic        ctl_tx_acked,         // one cycle, the message in flight was acknowledged

  output logic        ctl_rx_valid,
  output logic [7:0]  ctl_rx_type,
  output logic [39:0] ctl_rx_arg,

  output logic        modem_link_up,        // last LINK report, up until told otherwise
  output logic [15:0] crc_errors,
  output logic [15:0] repeats,

  // TRANSMITTER, MDM_TX_WORD_CLK
  input  logic        tx_word_clk,
  input  logic        tx_rst,
  output logic        tx_word_valid,
  input  logic        tx_word_ready,
  output logic [63:0] tx_word,

  // RECEIVER, MDM_RX_WORD_CLK
  input  logic        rx_word_clk,
  input  logic        rx_rst,
  input  logic        rx_word_valid,
  input  logic [63:0] rx_word,
  input  logic        rx_word_error
);

  // CROSSINGS
  logic        send_valid, send_ready;
  logic [64:0] send_word;                   // copy of a message, word
  logic        head_valid, head_take, live_seen, stale;
  logic [64:0] head;
  logic        received_valid;
  logic [64:0] received;
  logic        unused_rx_ready;
  logic [2:0]  send_untaken, unused_send_level, unused_tx_level, unused_rx_level, unused_received_level;
  logic [2:0]  unused_received_untaken;
  logic        pending;

  async_fifo #(.WIDTH(65), .DEPTH_LOG2(2), .BLOCK_RAM(1'b0)) send_fifo (
    .wr_clk(core_clk),
    .wr_rst(rst),
    .wr_valid(send_valid),
    .wr_ready(send_ready),
    .wr_data(send_word),
    .wr_level(unused_send_level),
    .wr_untaken(send_untaken),
    .rd_clk(tx_word_clk),
    .rd_rst(tx_rst),
    .rd_valid(head_valid),
    .rd_ready(head_take),
    .rd_data(head),
    .rd_level(unused_tx_level)
  );

  // A copy can wait in the crossing while the transmitter sends a frame. One whose message has
  // been acknowledged meanwhile is taken out unsent.
  sync_bits #(.STAGES(2)) live_sync (
    .clk(tx_word_clk),
    .rst(tx_rst),
    .d(pending),
    .q(live_seen)
  );

  assign stale = head_valid && head[64] && !live_seen;
  assign tx_word_valid = head_valid && !stale;
  assign tx_word = head[63:0];
  assign head_take = tx_word_ready || stale;

  // Words arrive at most once every three columns and leave at one per core cycle, so the
  // receive side never fills. A word that meets a reset is lost and comes again.
  async_fifo #(.WIDTH(65), .DEPTH_LOG2(2), .BLOCK_RAM(1'b0)) receive_fifo (
    .wr_clk(rx_word_clk),
    .wr_rst(rx_rst),
    .wr_valid(rx_word_valid),
    .wr_ready(unused_rx_ready),
    .wr_data({rx_word_error, rx_word}),
    .wr_level(unused_rx_level),
    .wr_untaken(unused_received_untaken),
    .rd_clk(core_clk),
    .rd_rst(rst),
    .rd_valid(received_valid),
    .rd_ready(1'b1),
    .rd_data(received),
    .rd_level(unused_received_level)
  );

  // RECEIVED WORDS
  // The CRC check has a register stage of its own to keep it off the slot logic.
  logic        good, checked_valid, crc_match;
  logic [63:8] checked;
  logic [7:0]  received_sequence, received_type;
  logic [39:0] received_arg;

  always_ff @(posedge core_clk) begin
    checked <= received[63:8];
    crc_match <= !received[64] && crc8_control(received[63:8]) == received[7:0];
    checked_valid <= !rst && received_valid;
  end

  assign received_sequence = checked[63:56];
  assign received_type = checked[55:48];
  assign received_arg = checked[47:8];
  assign good = checked_valid && crc_match;

  // SEND SLOTS
  // One message is in flight at a time. An acknowledge waits in its own slot, and a newer
  // one replaces it, because the far end repeats anything left unacknowledged. A copy of the
  // message enters the crossing only when no earlier copy waits there, and the repeat timer
  // runs only once the transmitter has taken the copy, so copies leave at least REPEAT_CYCLES
  // apart. The crossing's level falls when its output register is loaded ahead of demand, so
  // the copy is followed by the count of words the transmitter has not taken.
  logic        due, ack_pending, copy_write, copy_waiting;
  logic [2:0]  behind_copy;                 // acknowledges written after the waiting copy
  logic [7:0]  next_sequence, pending_sequence, ack_sequence;
  logic [7:0]  pending_type;
  logic [39:0] pending_arg;
  localparam int TIMER_WIDTH = $clog2(REPEAT_CYCLES + 1);
  logic [TIMER_WIDTH-1:0] timer;
  logic [7:0]  last_sequence;
  logic        last_valid;
  logic        acknowledged;

  assign ctl_tx_ready = !rst && !pending && !copy_waiting;
  assign acknowledged = good && received_type == MSG_ACK && pending && received_arg[39:32] == pending_sequence;

  // The message CRC is taken once, when the message is accepted. An acknowledge's CRC
  // depends on its sequence number alone.
  logic [55:0] ack_body;
  logic [7:0]  pending_crc;

  assign ack_body = {ack_sequence, MSG_ACK, ack_sequence, 32'd0};
  assign send_valid = ack_pending || (pending && due && !copy_waiting);
  assign copy_write = send_ready && !ack_pending && pending && due && !copy_waiting;
  assign send_word = ack_pending ? {1'b0, ack_body, crc8_control(ack_body)}
                                 : {1'b1, pending_sequence, pending_type, pending_arg, pending_crc};

  always_ff @(posedge core_clk) begin
    if (rst) begin
      pending <= 1'b0;
      due <= 1'b0;
      ack_pending <= 1'b0;
      next_sequence <= '0;
      pending_sequence <= '0;
      pending_type <= '0;
      pending_arg <= '0;
      pending_crc <= '0;
      ack_sequence <= '0;
      timer <= '0;
      copy_waiting <= 1'b0;
      behind_copy <= '0;
      ctl_tx_acked <= 1'b0;
      repeats <= '0;
    end else begin
      ctl_tx_acked <= acknowledged;

      // new message
      if (ctl_tx_valid && ctl_tx_ready) begin
        pending <= 1'b1;
        due <= 1'b1;
        pending_sequence <= next_sequence;
        pending_type <= ctl_tx_type;
        pending_arg <= ctl_tx_arg;
        pending_crc <= crc8_control({next_sequence, ctl_tx_type, ctl_tx_arg});
        next_sequence <= next_sequence + 8'd1;
      end

      // words out, acknowledges first
      if (send_ready && ack_pending) ack_pending <= 1'b0;
      else if (copy_write) begin
        due <= 1'b0;
        timer <= '0;
      end

      // copy in the crossing
      if (copy_write) begin
        copy_waiting <= 1'b1;
        behind_copy <= '0;
      end else if (copy_waiting) begin
        if (send_untaken <= behind_copy) copy_waiting <= 1'b0;
        else if (send_valid && send_ready) behind_copy <= behind_copy + 3'd1;
      end

      // repetition
      if (pending && !due) begin
        if (copy_waiting) timer <= '0;
        else if (timer == TIMER_WIDTH'(REPEAT_CYCLES - 1)) begin
          due <= 1'b1;
          repeats <= repeats + 1'b1;
        end else timer <= timer + 1'b1;
      end

      if (acknowledged) begin
        pending <= 1'b0;
        due <= 1'b0;
      end

      // every good word except an acknowledge is acknowledged
      if (good && received_type != MSG_ACK) begin
        ack_pending <= 1'b1;
        ack_sequence <= received_sequence;
      end
    end
  end

  // DELIVERY
  // Only the first copy of a sequence number goes on. The far end sends one message at a
  // time, so remembering the last number is enough.
  logic first_copy;

  assign first_copy = good && received_type != MSG_ACK && !(last_valid && received_sequence == last_sequence);

  always_ff @(posedge core_clk) begin
    if (rst) begin
      last_valid <= 1'b0;
      last_sequence <= '0;
      ctl_rx_valid <= 1'b0;
      ctl_rx_type <= '0;
      ctl_rx_arg <= '0;
      modem_link_up <= 1'b1;
      crc_errors <= '0;
    end else begin
      ctl_rx_valid <= first_copy;
      if (first_copy) begin
        last_valid <= 1'b1;
        last_sequence <= received_sequence;
        ctl_rx_type <= received_type;
        ctl_rx_arg <= received_arg;
        if (received_type == MSG_LINK) modem_link_up <= received_arg[39:32] == 8'd1;
      end
      if (checked_valid && !crc_match) crc_errors <= crc_errors + 1'b1;
    end
  end

endmodule
