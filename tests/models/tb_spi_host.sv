// SPI host in mode 0 at 10 MHz: a 16-bit command word, then 32-bit data words.
module tb_spi_host #(
  parameter real SCK_NS = 100.0
) (
  output logic sck,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);
  int transactions = 0;

  initial begin
    sck = 0;
    cs_n = 1;
    mosi = 0;
  end

  // MOSI changes half a period before each rising edge, and MISO is sampled on the rising edge.
  task automatic shift(input logic [31:0] out, input int bits, output logic [31:0] in);
    in = '0;
    for (int i = bits - 1; i >= 0; i--) begin
      mosi = out[i];
      #(SCK_NS / 2.0);
      sck = 1;
      in = {in[30:0], miso};
      #(SCK_NS / 2.0);
      sck = 0;
    end
  endtask

  task automatic write_word(logic [14:0] address, logic [31:0] data);
    logic [31:0] unused;
    cs_n = 0;
    #(SCK_NS);
    shift({16'h0, 1'b0, address}, 16, unused);
    shift(data, 32, unused);
    #(SCK_NS / 2.0);
    cs_n = 1;
    #(2.0 * SCK_NS);
    transactions++;
  endtask

  task automatic read_word(logic [14:0] address, output logic [31:0] data);
    logic [31:0] turnaround;
    cs_n = 0;
    #(SCK_NS);
    shift({16'h0, 1'b1, address}, 16, turnaround);
    shift(32'h0, 8, turnaround);
    shift(32'h0, 32, data);
    #(SCK_NS / 2.0);
    cs_n = 1;
    #(2.0 * SCK_NS);
    transactions++;
  endtask
endmodule
