// Checks the handshake rules on one end's headers and control words in every test.
module rule_monitor
  import host_tb_pkg::*;
#(
  parameter string NAME = "near"
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        frame_tick,
  input  logic [31:0] frame_count,
  input  header_t     header,
  input  logic        ctl_tx_valid,
  input  logic        ctl_tx_ready,
  input  logic [7:0]  ctl_tx_type,
  input  logic [39:0] ctl_tx_arg,
  input  logic        ctl_rx_valid,
  input  logic [7:0]  ctl_rx_type,
  input  logic [39:0] ctl_rx_arg,
  input  logic        far_valid,
  input  header_t     far_header
);

  // OPEN SWITCH
  // From its CONFIRM until it takes effect, is cancelled or is rejected by the modem.
  bit          open_valid = 0;
  logic [3:0]  open_profile;
  logic [31:0] open_frame;
  bit          announced = 0;
  logic [31:0] first_announced;
  longint      accept_cycle = -1;

  // HISTORY
  header_t     last;
  bit          last_valid = 0;
  header_t     far_last;
  longint      far_cycle = -1000;
  logic [31:0] next_header [3];             // frame of the next header, this cycle and the two before
  logic [9:0]  unu_before, mism_before;

  // COUNTS FOR THE TESTS
  int confirms = 0, cancels = 0, rejects = 0, steps = 0;
  logic [31:0] steps_at [$];                // frames at which the profile changed

  function automatic void error(string what);
    fail($sformatf("%s handshake: %s", NAME, what));
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      open_valid = 0;
      announced = 0;
      accept_cycle = -1;
      last_valid = 0;
      far_cycle = -1000;
    end else begin
      automatic logic [31:0] next_frame = frame_count + 32'(frame_tick);
      next_header[2] = next_header[1];
      next_header[1] = next_header[0];
      next_header[0] = next_frame;

      // WORDS TO THE MODEM
      if (ctl_tx_valid && ctl_tx_ready) begin
        automatic logic [3:0]  profile = ctl_tx_arg[35:32];
        automatic logic [31:0] number = ctl_tx_arg[31:0];
        case (ctl_tx_type)
          CONFIRM: begin
            confirms++;
            if (open_valid)
              error($sformatf("CONFIRM(%0d, %0d) while the switch at %0d is open", profile, number, open_frame));
            if (number != next_header[0] + LEAD && number != next_header[1] + LEAD && number != next_header[2] + LEAD)
              error($sformatf("CONFIRM names frame %0d, expected the next header frame %0d + %0d", number,
                              next_header[0], LEAD));
            if (unu_before[profile] || mism_before[profile])
              error($sformatf("CONFIRM into profile %0d while it is unusable or mismatched here", profile));
            if (cycle - far_cycle > 2 && (far_last.unu[profile] || far_last.mism[profile]))
              error($sformatf("CONFIRM into profile %0d while the far end reports it unusable or mismatched", profile));
            open_valid = 1;
            open_profile = profile;
            open_frame = number;
            announced = 0;
            accept_cycle = -1;
          end
          CANCEL: begin
            cancels++;
            if (!open_valid || open_frame != number) error($sformatf("CANCEL(%0d) of a frame that is not open", number));
            else if (announced) error($sformatf("CANCEL(%0d) of an announced switch", number));
            else open_valid = 0;
          end
          REJECT: rejects++;
          default: error($sformatf("unexpected word %s", word_text(ctl_tx_type, ctl_tx_arg)));
        endcase
      end

      // WORDS FROM THE MODEM
      if (ctl_rx_valid) begin
        automatic logic [31:0] number = ctl_rx_arg[31:0];
        if (ctl_rx_type == ACCEPT && open_valid && number == open_frame && accept_cycle < 0) accept_cycle = cycle;
        if (ctl_rx_type == REJECT && open_valid && number == open_frame && !announced && accept_cycle < 0) open_valid = 0;
      end

      // HEADERS
      if (frame_tick) begin
        automatic logic [31:0] frame = frame_count;
        if (header.ann) begin
          if (!open_valid || header.sw != open_frame || header.nxt != open_profile)
            error($sformatf("frame %0d announces profile %0d at %0d, which is not the open switch", frame, header.nxt,
                            header.sw));
          else if (!announced) begin
            announced = 1;
            first_announced = frame;
            if (accept_cycle < 0) error($sformatf("frame %0d announces %0d before ACCEPT arrived", frame, open_frame));
            if ($signed(open_frame - frame) < MIN_ANNOUNCE)
              error($sformatf("first announcement of %0d in frame %0d, after frame N-%0d", open_frame, frame,
                              MIN_ANNOUNCE));
          end
          if (header.cur == header.nxt) error($sformatf("frame %0d announces its own profile", frame));
        end else if (open_valid && announced && $signed(frame - open_frame) < 0)
          error($sformatf("frame %0d drops the announcement of %0d", frame, open_frame));

        if (last_valid && header.cur != last.cur) begin
          steps++;
          steps_at.push_back(frame);
          if (!(open_valid && announced && frame == open_frame && header.cur == open_profile))
            error($sformatf("profile changed from %0d to %0d at frame %0d without a switch announced by frame N-%0d",
                            last.cur, header.cur, frame, MIN_ANNOUNCE));
        end
        if (open_valid && announced && frame == open_frame) begin
          if (header.cur != open_profile)
            error($sformatf("frame %0d is in profile %0d, expected the announced %0d", frame, header.cur, open_profile));
          open_valid = 0;
        end

        for (int p = 0; p < PROFILES; p++) begin
          if (header.uack[p] && open_valid && open_profile == p)
            error($sformatf("frame %0d sets UACK bit %0d with a switch into %0d pending", frame, p, p));
          if (header.uack[p] && cycle - far_cycle > 2 && !far_last.unu[p])
            error($sformatf("frame %0d sets UACK bit %0d while the far end does not mark it", frame, p));
        end

        last = header;
        last_valid = 1;
      end

      unu_before = header.unu;
      mism_before = header.mism;
      if (far_valid) begin
        far_last = far_header;
        far_cycle = cycle;
      end
    end
  end

endmodule
