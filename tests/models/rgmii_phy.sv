// Gigabit RGMII PHY in its delay mode, with its own receive clock and a clause 22 MDIO slave.
module rgmii_phy #(
  parameter string NAME = "phy",
  parameter real   OFFSET_PPM = 0.0,      // RXC against nominal 125 MHz
  parameter real   START_NS = 0.0,
  parameter real   RX_DELAY_NS = 2.0,     // RXC after the data launch, so the edge is centred
  parameter real   VALID_NS = 1.2,        // data valid this long either side of an RXC edge
  parameter real   TX_DELAY_NS = 2.0,     // the PHY samples TXD this long after each TXC edge
  parameter real   TX_WINDOW_NS = 0.5,    // TXD must be stable this long around that sample
  parameter int    PHY_ADDRESS = 0,
  parameter real   MDIO_DELAY_NS = 300.0  // MDIO output delay after MDC rises
) (
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,

  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd,

  input  logic       mdc,
  input  logic       mdio,                // the bus as resolved by the bench
  output logic       mdio_drive,
  output logic       mdio_value
);
  import eth_traffic::*;

  int errors = 0;
  int shown = 0;

  function automatic void fail(string what);
    errors++;
    if (shown++ < 10) $display("FAIL %s: %s at %0.3f us", NAME, what, $realtime / 1000.0);
  endfunction

  // RECEIVE SYMBOLS
  // One symbol is one byte time: {RX_DV, RX_ER, data}. Carrier extension and false carrier
  // are RX_ER without RX_DV, with 0x0F and 0x0E.
  typedef struct packed {
    logic dv;
    logic er;
    logic [7:0] data;
  } symbol_t;

  symbol_t symbols [$];
  longint frames_sent = 0;
  longint symbols_sent = 0;
  bit sending_frame = 0;               // the symbol on the pins is inside a carrier

  task automatic idle(int count);
    repeat (count) symbols.push_back('{1'b0, 1'b0, 8'h00});
  endtask

  task automatic extension(int count);
    repeat (count) symbols.push_back('{1'b0, 1'b1, 8'h0F});
  endtask

  task automatic false_carrier(int count);
    repeat (count) symbols.push_back('{1'b0, 1'b1, 8'h0E});
  endtask

  // A frame from destination address to FCS behind its preamble and SFD. error_at puts RX_ER
  // on that byte of the frame, and a carrier that ends in its preamble never reaches the SFD.
  task automatic send(bytes_t frame, int gap = 12, int preamble = 7, int error_at = -1, bit no_sfd = 0);
    repeat (preamble) symbols.push_back('{1'b1, 1'b0, 8'h55});
    if (!no_sfd) begin
      symbols.push_back('{1'b1, 1'b0, 8'hD5});
      foreach (frame[i]) symbols.push_back('{1'b1, i == error_at, frame[i]});
    end
    idle(gap);
  endtask

  task automatic wait_sent();
    while (symbols.size() != 0) @(posedge rxc);
  endtask

  // RECEIVE CLOCK AND PINS
  // Every pin is driven with junk outside its valid window, so a capture at the wrong edge
  // or outside the window takes a wrong nibble.
  logic launch;
  tb_clock #(.FREQUENCY_HZ(125.0e6), .OFFSET_PPM(OFFSET_PPM), .START_NS(START_NS)) source (.clk(launch));

  symbol_t current = '0;

  initial begin
    rxc = 0;
    rx_ctl = 0;
    rxd = 0;
    forever begin
      logic level;
      logic [4:0] pins;
      @(launch);
      level = launch;
      if (level) begin
        current = symbols.size() != 0 ? symbols.pop_front() : symbol_t'('0);
        sending_frame = current.dv;
        if (current.dv || current.er) symbols_sent++;
        pins = {current.dv, current.data[3:0]};
      end else
        pins = {current.dv ^ current.er, current.data[7:4]};
      #(RX_DELAY_NS - VALID_NS);
      {rx_ctl, rxd} = pins;
      #(VALID_NS);
      rxc = level;
      #(VALID_NS);
      {rx_ctl, rxd} = 5'($urandom);
    end
  end

  function automatic void stop_clock(bit stopped);
    source.stopped = stopped;
  endfunction

  // TRANSMIT CHECKS
  // Frames from TXD arrive in received[] without preamble and SFD, FCS kept.
  bytes_t received [$];
  longint frames_received = 0;
  longint bytes_received = 0;
  int minimum_gap = 12;
  int gap = 1000;                      // byte times since TX_EN fell
  bytes_t carrier;
  longint carrier_count = 0;
  int cuts_allowed = 0;                // carriers cut by a reset, taken without a failure
  longint cuts = 0;
  bit carrier_error = 0;
  bit tx_en = 0;
  realtime last_change = 0.0;
  logic [3:0] low_nibble;
  logic low_control;

  always @(txd or tx_ctl) last_change = $realtime;

  task automatic sample(output logic [4:0] value);
    realtime at;
    #(TX_DELAY_NS);
    at = $realtime;
    value = {tx_ctl, txd};
    if (at - last_change < TX_WINDOW_NS) fail("TXD or TX_CTL changed inside the setup window");
    #(TX_WINDOW_NS);
    if (last_change > at) fail("TXD or TX_CTL changed inside the hold window");
  endtask

  always @(posedge txc) begin
    logic [4:0] value;
    sample(value);
    {low_control, low_nibble} = value;
  end

  always @(negedge txc) begin
    logic [4:0] value;
    sample(value);
    take_byte(low_control, low_control ^ value[4], {value[3:0], low_nibble});
  end

  function automatic void take_byte(logic enable, logic error, logic [7:0] data);
    if (enable) begin
      if (!tx_en && gap < minimum_gap && frames_received + carrier_count > 0)
        fail($sformatf("gap of %0d bytes before a frame", gap));
      tx_en = 1;
      carrier.push_back(data);
      if (error) carrier_error = 1;
      return;
    end
    if (error) fail("TX_ER without TX_EN");
    if (tx_en) end_carrier();
    tx_en = 0;
    if (gap < 1000) gap++;
  endfunction

  function automatic void end_carrier();
    bytes_t frame;
    carrier_count++;
    gap = 0;
    if (carrier_error) fail("TX_ER inside a frame");
    carrier_error = 0;
    if (cuts_allowed > 0 && (carrier.size() < 72 || !fcs_good(carrier[8:$]))) begin
      cuts_allowed--;
      cuts++;
      carrier.delete();
      return;
    end
    if (carrier.size() < 8) begin
      fail($sformatf("carrier of %0d bytes", carrier.size()));
      carrier.delete();
      return;
    end
    for (int i = 0; i < 7; i++)
      if (carrier[i] != 8'h55) begin
        fail($sformatf("preamble byte %0d is %h", i, carrier[i]));
        break;
      end
    if (carrier[7] != 8'hD5) fail($sformatf("SFD is %h", carrier[7]));
    frame = carrier[8:$];
    carrier.delete();
    if (!fcs_good(frame)) fail($sformatf("bad FCS on a frame of %s", describe(frame)));
    if (frame.size() < 64) fail($sformatf("runt of %0d bytes sent", frame.size()));
    frames_received++;
    bytes_received += frame.size();
    received.push_back(frame);
  endfunction

  // MDIO SLAVE
  // Clause 22 at PHY_ADDRESS: 32 ones, start 01, opcode, addresses, turnaround, 16 bits.
  logic [15:0] registers [32];
  int mdio_reads = 0, mdio_writes = 0;

  initial begin
    foreach (registers[i]) registers[i] = 16'(i * 16'h0101 ^ PHY_ADDRESS * 16'h1111);
    registers[2] = 16'h0141;
    registers[3] = 16'h0DD0 | 16'(PHY_ADDRESS);
    mdio_drive = 0;
    mdio_value = 1;
  end

  typedef enum int {HUNT, START, FIELDS, READ_OUT, WRITE_IN} mdio_state_t;
  mdio_state_t mdio_state = HUNT;
  int ones = 0;
  int field_bits = 0;
  logic [11:0] fields;                 // opcode, PHY, register
  logic [17:0] shift;

  always @(posedge mdc) begin
    logic bit_in;
    bit_in = mdio;
    case (mdio_state)
      HUNT:
        if (bit_in) ones++;
        else begin
          if (ones >= 32) mdio_state = START;
          ones = 0;
        end
      START: begin
        mdio_state = bit_in ? FIELDS : HUNT;
        if (!bit_in) fail("MDIO start is 00");
        field_bits = 0;
      end
      FIELDS: begin
        fields = {fields[10:0], bit_in};
        if (++field_bits == 12) begin
          field_bits = 0;
          if (fields[11:10] == 2'b10) mdio_state = READ_OUT;
          else if (fields[11:10] == 2'b01) mdio_state = WRITE_IN;
          else begin
            fail($sformatf("MDIO opcode %b", fields[11:10]));
            mdio_state = HUNT;
          end
        end
      end
      READ_OUT: begin
        // This edge took the first turnaround bit, so the PHY drives from the second.
        if (field_bits == 0 && fields[9:5] == 5'(PHY_ADDRESS)) begin
          mdio_reads++;
          shift = {1'b0, registers[fields[4:0]], 1'b1};
          if (bit_in !== 1'b1) fail("MDIO driven in the first turnaround bit of a read");
        end
        field_bits++;
        #(MDIO_DELAY_NS);
        if (fields[9:5] == 5'(PHY_ADDRESS) && field_bits <= 17) begin
          mdio_drive = 1;
          mdio_value = shift[17];
          shift = shift << 1;
        end else begin
          mdio_drive = 0;
          mdio_value = 1;
        end
        if (field_bits == 18) begin
          mdio_state = HUNT;
          ones = 0;
        end
      end
      WRITE_IN: begin
        shift = {shift[16:0], bit_in};
        if (++field_bits == 18) begin
          if (shift[17:16] != 2'b10) fail($sformatf("MDIO write turnaround %b", shift[17:16]));
          if (fields[9:5] == 5'(PHY_ADDRESS)) begin
            registers[fields[4:0]] = shift[15:0];
            mdio_writes++;
          end
          mdio_state = HUNT;
          ones = 0;
        end
      end
    endcase
  end
endmodule
