// Run-list protection: the unusable, acknowledge and mismatch masks, the write gate and the list check.
module list_guard #(
  parameter int PROFILE_COUNT = downpour_pkg::PROFILES,
  parameter int HOLD_FRAMES = 64,
  parameter int ACK_HEADERS = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        frame_tick,

  // HOST REQUESTS
  input  logic        unlock,
  input  logic        lock,
  input  logic [3:0]  select,
  input  logic        entry_write,
  input  logic [3:0]  entry_profile,
  input  logic [8:0]  entry_index,
  input  logic [17:0] entry_data,

  // PROFILE TABLE HOST PORT
  output logic        table_write,
  input  logic        table_write_ready,
  output logic [3:0]  table_profile,
  output logic [8:0]  table_index,
  output logic [17:0] table_entry,
  output logic        table_check,
  input  logic [PROFILE_COUNT-1:0][15:0] list_crc,
  input  logic [PROFILE_COUNT-1:0]       list_valid,
  input  logic [PROFILE_COUNT-1:0]       list_checking,

  // USE OF EACH LIST
  input  logic [9:0]  in_use,               // active or pending in either direction
  input  logic [9:0]  local_pending,        // our switch into p is confirmed or announced

  // FAR HEADER
  input  logic        far_valid,
  input  logic [3:0]  far_lidx,
  input  logic [15:0] far_lcrc,
  input  logic [9:0]  far_unu,
  input  logic [9:0]  far_uack,
  input  logic [9:0]  far_mism,

  // MASKS AND STATUS
  output logic [9:0]  unu_mask,
  output logic [9:0]  uack_mask,
  output logic [9:0]  mism_mask,
  output logic [9:0]  usable,               // a step into p is allowed
  output logic [9:0]  open_mask,
  output logic [9:0]  mismatch_reported,    // either end reports p in MISM
  output logic [PROFILE_COUNT-1:0][15:0] far_crc,
  output logic        check_failed,
  output logic        table_error,
  output logic        mismatch_change
);

  localparam logic [9:0] EXISTS = 10'((1 << PROFILE_COUNT) - 1);
  localparam int QUEUE_DEPTH = 4;

  typedef enum logic [2:0] {USABLE, CLOSING, OPEN, LOCKING, CHECKING, HOLD} list_state_t;

  // FAR MASKS
  logic [9:0] far_unusable, far_mismatch;
  logic [PROFILE_COUNT-1:0] far_crc_known;

  always_ff @(posedge clk) begin
    if (rst) begin
      far_unusable <= '0;
      far_mismatch <= '0;
      far_crc_known <= '0;
      for (int p = 0; p < PROFILE_COUNT; p++) far_crc[p] <= '0;
    end else if (far_valid) begin
      far_unusable <= far_unu & EXISTS;
      far_mismatch <= far_mism & EXISTS;
      for (int p = 0; p < PROFILE_COUNT; p++)
        if (far_lidx == 4'(p)) begin
          far_crc[p] <= far_lcrc;
          far_crc_known[p] <= 1'b1;
        end
    end
  end

  // WRITE QUEUE
  // The mapper can hold the table port for up to 512 reads in a frame, longer than two SPI
  // writes, so accepted entries wait here in order.
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int INDEX_BITS = $clog2(QUEUE_DEPTH);
  logic [30:0] queue [QUEUE_DEPTH];         // {profile, index, entry}
  logic [COUNT_BITS-1:0] queue_count;
  logic        write_open;
  logic        queue_push, queue_pop;

  assign write_open = entry_profile < 4'(PROFILE_COUNT) && open_mask[entry_profile];
  assign queue_push = entry_write && write_open && queue_count != COUNT_BITS'(QUEUE_DEPTH);
  assign queue_pop = table_write && table_write_ready;
  assign table_write = queue_count != 0;
  assign {table_index, table_entry} = queue[0][26:0];

  always_ff @(posedge clk) begin
    if (rst) queue_count <= '0;
    else begin
      if (queue_pop)
        for (int i = 0; i < QUEUE_DEPTH - 1; i++) queue[i] <= queue[i + 1];
      if (queue_push) queue[INDEX_BITS'(queue_count - COUNT_BITS'(queue_pop))] <= {entry_profile, entry_index, entry_data};
      queue_count <= queue_count + COUNT_BITS'(queue_push) - COUNT_BITS'(queue_pop);
    end
  end

  // LIST STATES
  list_state_t state [PROFILE_COUNT];
  logic [5:0]  hold [PROFILE_COUNT];      // frames left in HOLD, acknowledging headers in CLOSING
  logic [PROFILE_COUNT-1:0] locking, submit;
  logic [3:0]  submit_profile;

  always_comb begin
    for (int p = 0; p < PROFILE_COUNT; p++) locking[p] = state[p] == LOCKING;
    submit = (queue_count == 0) ? locking & -locking : '0;
    submit_profile = '0;
    for (int p = 0; p < PROFILE_COUNT; p++) if (submit[p]) submit_profile = 4'(p);
  end

  // The check shares the table's profile select with the writes, so it goes only with the queue empty.
  assign table_check = submit != 0;
  assign table_profile = table_check ? submit_profile : queue[0][30:27];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < PROFILE_COUNT; p++) begin
        state[p] <= USABLE;
        hold[p] <= '0;
      end
      check_failed <= 1'b0;
      table_error <= 1'b0;
    end else begin
      table_error <= entry_write && !queue_push;
      if (entry_write && !queue_push) check_failed <= 1'b1;

      for (int p = 0; p < PROFILE_COUNT; p++) begin
        case (state[p])
          USABLE:
            if (unlock && select == 4'(p)) begin
              state[p] <= CLOSING;
              hold[p] <= '0;
            end

          // A far header can still carry the acknowledge of an earlier unlock, sent before the
          // far end saw this list usable again, so the bit must hold for ACK_HEADERS headers.
          CLOSING:
            if (lock && select == 4'(p)) state[p] <= LOCKING;
            else if (hold[p] == 6'(ACK_HEADERS) && !in_use[p]) state[p] <= OPEN;
            else if (far_valid) begin
              if (!far_uack[p]) hold[p] <= '0;
              else if (hold[p] != 6'(ACK_HEADERS)) hold[p] <= hold[p] + 6'd1;
            end

          OPEN:
            if (lock && select == 4'(p)) state[p] <= LOCKING;
          LOCKING:
            if (submit[p]) state[p] <= CHECKING;
          CHECKING:
            if (!list_checking[p]) begin
              if (list_valid[p]) begin
                state[p] <= HOLD;
                hold[p] <= 6'(HOLD_FRAMES - 1);
              end else begin
                state[p] <= CLOSING;
                hold[p] <= '0;
              end
            end
          HOLD:
            if (unlock && select == 4'(p)) begin
              state[p] <= CLOSING;
              hold[p] <= '0;
            end else if (frame_tick) begin
              if (hold[p] == 0) state[p] <= USABLE;
              hold[p] <= hold[p] - 6'd1;
            end
          default: state[p] <= CLOSING;
        endcase

        if (state[p] == CHECKING && !list_checking[p]) begin
          check_failed <= !list_valid[p];
          if (!list_valid[p]) table_error <= 1'b1;
        end
      end
    end
  end

  // MASKS
  logic [9:0] unusable, open_state, mismatch, pending_local;

  always_comb begin
    unusable = '0;
    open_state = '0;
    mismatch = '0;
    for (int p = 0; p < PROFILE_COUNT; p++) begin
      unusable[p] = state[p] != USABLE || !list_valid[p];
      open_state[p] = state[p] == OPEN;
      mismatch[p] = far_crc_known[p] && far_crc[p] != list_crc[p];
    end
    pending_local = local_pending & EXISTS;
  end

  assign open_mask = open_state & ~in_use;

  always_ff @(posedge clk) begin
    if (rst) begin
      unu_mask <= '0;
      uack_mask <= '0;
      mism_mask <= '0;
      usable <= '0;
      mismatch_reported <= '0;
      mismatch_change <= 1'b0;
    end else begin
      unu_mask <= unusable;
      // usable is the refusal already in force, so a switch started in the cycle the far
      // mask arrived keeps the acknowledge low
      uack_mask <= far_unusable & ~usable & ~pending_local;
      mism_mask <= mismatch;
      usable <= EXISTS & ~unusable & ~far_unusable & ~mismatch & ~far_mismatch;
      mismatch_reported <= mismatch | far_mismatch;
      mismatch_change <= (mismatch | far_mismatch) != mismatch_reported;
    end
  end

endmodule
