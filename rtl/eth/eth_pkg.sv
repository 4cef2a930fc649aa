// Frame check sequence and counter numbering shared by the MAC units.
package eth_pkg;

  // Counter number of port counter n, 0x0380 + 32 k + n less the 0x0200 of the window
  function automatic logic [8:0] port_counter(input int port, input int number);
    return 9'(32'h180 + 32 * port + number);
  endfunction

  // CRC-32 of IEEE 802.3, least significant bit first, one byte per call
  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++) value = (value >> 1) ^ ((value[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return value;
  endfunction

endpackage
