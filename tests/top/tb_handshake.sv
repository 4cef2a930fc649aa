// Behavioral profile handshake on link_control's ports, standing in for the unit until it exists.
module tb_handshake (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] frame_count,      // the frame that the mapper's next tick starts

  output logic        ctl_tx_valid,
  input  logic        ctl_tx_ready,
  output logic [7:0]  ctl_tx_type,
  output logic [39:0] ctl_tx_arg,
  input  logic        ctl_rx_valid,
  input  logic [7:0]  ctl_rx_type,
  input  logic [39:0] ctl_rx_arg,

  output logic [3:0]  cur_profile,
  output logic        ann,
  output logic [3:0]  nxt_profile,
  output logic [31:0] switch_frame
);
  import tb_pkg::*;

  typedef enum {IDLE, CONFIRMING, ANNOUNCED} state_t;
  state_t state;
  int wanted;                         // latest request not yet served, -1 for none
  logic [3:0] target;
  logic [63:0] outbox [$];            // {type, argument}
  int confirms = 0;
  int cancels = 0;

  function automatic void post(logic [7:0] kind, logic [39:0] argument);
    outbox.push_back({16'h0, kind, argument});
  endfunction

  function automatic void confirm();
    target = 4'(wanted);
    wanted = -1;
    switch_frame = frame_count + 32;
    confirms++;
    state = CONFIRMING;
    post(MSG_CONFIRM, {4'h0, target, switch_frame});
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      state = IDLE;
      wanted = -1;
      cur_profile <= 4'd0;
      nxt_profile <= 4'd0;
      ann <= 1'b0;
      switch_frame = 32'd0;
      ctl_tx_valid <= 1'b0;
      outbox.delete();
    end else begin
      // MESSAGES FROM THE MODEM
      if (ctl_rx_valid) begin
        case (ctl_rx_type)
          MSG_REQUEST: wanted = ctl_rx_arg[39:32] == cur_profile && state == IDLE ? -1 : int'(ctl_rx_arg[39:32]);
          MSG_ACCEPT:
            if (state == CONFIRMING && ctl_rx_arg[31:0] == switch_frame) begin
              if ($signed(switch_frame - frame_count) >= 16) begin
                state = ANNOUNCED;
                ann <= 1'b1;
                nxt_profile <= target;
              end
            end
          MSG_REJECT: if (state == CONFIRMING && ctl_rx_arg[31:0] == switch_frame) state = IDLE;
          default: ;
        endcase
      end

      // LATE ACCEPT
      if (state == CONFIRMING && $signed(switch_frame - frame_count) < 16) begin
        cancels++;
        post(MSG_CANCEL, {8'h00, switch_frame});
        wanted = target;
        state = IDLE;
      end

      // SWITCH
      // The mapper samples these at the tick that starts frame_count, so frame N goes out in the new profile.
      if (state == ANNOUNCED && frame_count == switch_frame) begin
        cur_profile <= target;
        nxt_profile <= target;
        ann <= 1'b0;
        state = IDLE;
        if (wanted == int'(target)) wanted = -1;
      end else if (state == IDLE && wanted >= 0) begin
        if (wanted != int'(cur_profile)) confirm();
        else wanted = -1;
      end

      // SEND
      if (ctl_tx_valid && ctl_tx_ready) ctl_tx_valid <= 1'b0;
      if ((!ctl_tx_valid || ctl_tx_ready) && outbox.size() != 0) begin
        logic [63:0] message;
        message = outbox.pop_front();
        ctl_tx_valid <= 1'b1;
        ctl_tx_type <= message[47:40];
        ctl_tx_arg <= message[39:0];
      end
    end
  end
endmodule
