// MDIO master for clause 22 register reads and writes, one transaction at a time.
module mdio_master #(
  parameter int HALF_PERIOD = 16              // core_clk cycles per MDC phase
) (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        command_valid,          // taken in any cycle where busy is low
  input  logic        command_write,
  input  logic [4:0]  command_phy,
  input  logic [4:0]  command_register,
  input  logic [15:0] command_data,
  output logic        busy,
  output logic [15:0] read_data,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_enable,
  input  logic        mdio_in
);

  localparam int PHASE_BITS = $clog2(2 * HALF_PERIOD);
  localparam logic [PHASE_BITS-1:0] RISE = PHASE_BITS'(HALF_PERIOD);
  localparam logic [PHASE_BITS-1:0] LAST_PHASE = PHASE_BITS'(2 * HALF_PERIOD - 1);

  // INPUT SYNCHRONIZER
  logic mdio_sampled;

  sync_bits #(.STAGES(3)) mdio_sync (.clk(core_clk), .rst(core_rst), .d(mdio_in), .q(mdio_sampled));

  // FRAME
  // Bits 63 down to 0: preamble, start, opcode, PHY, register, turnaround, data. A bit is
  // driven from the MDC falling edge, so it is stable for half a period around the rising edge.
  logic [63:0] frame;
  logic [5:0] bit_count;                      // bits still to send after the current one
  logic [PHASE_BITS-1:0] phase;
  logic write;
  logic [15:0] capture;

  always_ff @(posedge core_clk)
    if (core_rst) begin
      busy <= 1'b0;
      mdc <= 1'b0;
      mdio_out <= 1'b1;
      mdio_enable <= 1'b0;
      read_data <= '0;
    end else if (!busy) begin
      mdc <= 1'b0;
      if (command_valid) begin
        busy <= 1'b1;
        write <= command_write;
        frame <= {32'hFFFF_FFFF, 2'b01, command_write ? 2'b01 : 2'b10, command_phy, command_register,
                  2'b10, command_write ? command_data : 16'h0};
        bit_count <= 6'd63;
        phase <= '0;
      end
    end else begin
      phase <= phase + 1'b1;

      if (phase == '0) begin
        mdio_out <= frame[63];
        mdio_enable <= write || bit_count > 6'd17;
      end
      if (phase == RISE) mdc <= 1'b1;

      // The PHY may change MDIO up to 300 ns after the rising edge, so read data is taken as
      // late as possible, from the synchronizer in the cycle that raises MDC again.
      if (phase == RISE && bit_count < 6'd16) capture <= {capture[14:0], mdio_sampled};

      if (phase == LAST_PHASE) begin
        mdc <= 1'b0;
        phase <= '0;
        frame <= frame << 1;
        bit_count <= bit_count - 1'b1;
        if (bit_count == '0) begin
          busy <= 1'b0;
          mdio_enable <= 1'b0;
          mdio_out <= 1'b1;
          if (!write) read_data <= capture;
        end
      end
    end

endmodule
