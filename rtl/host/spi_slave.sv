// SPI mode 0 slave sampled in core_clk, with auto-increment and a turnaround byte before read data.
module spi_slave (
  input  logic        clk,
  input  logic        rst,

  // PINS, ASYNCHRONOUS
  input  logic        sck_pin,
  input  logic        cs_n_pin,
  input  logic        mosi_pin,
  output logic        miso,
  output logic        miso_enable,

  // REGISTER BUS
  output logic        bus_read,
  output logic        bus_write,
  output logic [14:0] bus_address,
  output logic [31:0] bus_wdata,
  input  logic        bus_rdata_valid,
  input  logic [31:0] bus_rdata
);

  typedef enum logic [1:0] {COMMAND, WRITE_DATA, TURNAROUND, READ_DATA} field_t;

  // PIN SYNCHRONIZERS
  logic sck, cs_n, mosi, sck_last, rise;

  sync_bits #(.WIDTH(3), .STAGES(3), .RESET_VALUE(3'b010)) pins (
    .clk(clk),
    .rst(rst),
    .d({sck_pin, cs_n_pin, mosi_pin}),
    .q({sck, cs_n, mosi})
  );

  always_ff @(posedge clk) sck_last <= !rst && sck;

  assign rise = sck && !sck_last && !cs_n;

  // FIELDS
  field_t      field;
  logic [4:0]  count;                       // bits of the field before this one
  logic [30:0] shift_in;
  logic [31:0] shift_out;
  logic [31:0] prefetch;
  logic        advance;                     // move to the next address after a write

  always_ff @(posedge clk) begin
    if (bus_rdata_valid) prefetch <= bus_rdata;

    if (rst || cs_n) begin
      field <= COMMAND;
      count <= '0;
      miso <= 1'b0;
      shift_out <= '0;
      bus_read <= 1'b0;
      bus_write <= 1'b0;
      advance <= 1'b0;
    end else begin
      bus_read <= 1'b0;
      bus_write <= 1'b0;
      advance <= bus_write;
      if (advance) bus_address <= bus_address + 15'd1;

      if (rise) begin
        shift_in <= {shift_in[29:0], mosi};
        count <= count + 5'd1;
        miso <= shift_out[31];
        shift_out <= shift_out << 1;

        case (field)
          COMMAND:
            if (count == 5'd15) begin
              bus_address <= {shift_in[13:0], mosi};
              count <= '0;
              if (shift_in[14]) begin
                field <= TURNAROUND;
                bus_read <= 1'b1;
              end else field <= WRITE_DATA;
            end
          WRITE_DATA:
            if (count == 5'd31) begin
              bus_write <= 1'b1;
              bus_wdata <= {shift_in, mosi};
            end

          // The word read ahead goes out from the last turnaround bit on, and the read of the
          // next address follows at once, a whole word before it is needed.
          TURNAROUND, READ_DATA:
            if ((field == TURNAROUND && count == 5'd7) || (field == READ_DATA && count == 5'd31)) begin
              field <= READ_DATA;
              count <= '0;
              miso <= prefetch[31];
              shift_out <= prefetch << 1;
              bus_address <= bus_address + 15'd1;
              bus_read <= 1'b1;
            end
        endcase
      end
    end
  end

  always_ff @(posedge clk) miso_enable <= !rst && !cs_n;

endmodule
