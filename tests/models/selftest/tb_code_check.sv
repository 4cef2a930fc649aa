// Checks the testbench's 8b/10b tables and checksums against values from the standards.
module tb_code_check;
  import tb_pkg::*;

  int failures = 0;

  function automatic void expect_code(string name, logic [7:0] value, bit control, bit disparity, logic [9:0] code);
    logic [10:0] result = encode(value, control, disparity);
    if (result[9:0] !== code) begin
      $display("FAIL %s at RD%s: %b, expected %b", name, disparity ? "+" : "-", result[9:0], code);
      failures++;
    end
  endfunction

  initial begin
    logic [7:0] bytes [$];
    logic [15:0] crc16;
    logic [7:0] crc8;
    int legal;
    int run;
    int longest;
    logic last;
    logic disparity;
    decoded_t decoded;

    // PUBLISHED CODE WORDS
    expect_code("D.00.0", 8'h00, 0, 0, 10'b1001110100);
    expect_code("D.00.0", 8'h00, 0, 1, 10'b0110001011);
    expect_code("D.21.5", 8'hB5, 0, 0, 10'b1010101010);
    expect_code("D.07.7", 8'hE7, 0, 0, 10'b1110001110);
    expect_code("D.17.7", 8'hF1, 0, 0, 10'b1000110111);
    expect_code("D.11.7", 8'hEB, 0, 1, 10'b1101001000);
    expect_code("D.03.3", 8'h63, 0, 0, 10'b1100011100);
    expect_code("D.03.3", 8'h63, 0, 1, 10'b1100010011);
    expect_code("K.28.5", K28_5, 1, 0, 10'b0011111010);
    expect_code("K.28.5", K28_5, 1, 1, 10'b1100000101);
    expect_code("K.28.0", K28_0, 1, 0, 10'b0011110100);
    expect_code("K.28.1", 8'h3C, 1, 0, 10'b0011111001);
    expect_code("K.27.7", K27_7, 1, 0, 10'b1101101000);
    expect_code("K.27.7", K27_7, 1, 1, 10'b0010010111);
    expect_code("K.29.7", K29_7, 1, 0, 10'b1011101000);

    // ROUND TRIP AND BALANCE
    legal = 0;
    for (int control = 0; control < 2; control++)
      for (int value = 0; value < 256; value++)
        for (int rd = 0; rd < 2; rd++) begin
          logic [10:0] result;
          int balance;
          if (control && !valid_control(8'(value))) continue;
          result = encode(8'(value), control[0], rd[0]);
          balance = ones(result[9:0], 10);
          decoded = decode(result[9:0], rd[0]);
          if (decoded.code_error || decoded.disparity_error || decoded.control != control[0] ||
              decoded.value != 8'(value) || decoded.disparity != result[10] ||
              !(balance == 5 || (balance == 6 && !rd[0]) || (balance == 4 && rd[0]))) begin
            $display("FAIL round trip of %s%02h at RD%0d", control ? "K" : "D", value, rd);
            failures++;
          end
          legal++;
        end
    if (legal != 2 * (256 + 12)) begin
      $display("FAIL %0d legal encodings, expected %0d", legal, 2 * (256 + 12));
      failures++;
    end

    // Random data never runs more than five equal bits.
    disparity = 0;
    last = 0;
    run = 0;
    longest = 0;
    for (int i = 0; i < 200000; i++) begin
      bit comma;
      logic [10:0] result;
      comma = (i % 97) == 0;
      result = encode(comma ? K28_5 : 8'($urandom), comma, disparity);
      disparity = result[10];
      for (int b = 9; b >= 0; b--) begin
        run = result[b] == last ? run + 1 : 1;
        last = result[b];
        if (run > longest) longest = run;
      end
    end
    if (longest > 5) begin
      $display("FAIL run of %0d equal bits", longest);
      failures++;
    end

    // BAD INPUT
    // The checker must see a code word sent at the wrong disparity and an illegal word.
    decoded = decode(10'b0011111010, 1'b1);
    if (!decoded.disparity_error) begin
      $display("FAIL K.28.5 of RD- at RD+ not flagged");
      failures++;
    end else $display("seen: disparity error flagged on K.28.5 of RD- received at RD+");
    decoded = decode(10'b1111110000, 1'b0);
    if (!decoded.code_error) begin
      $display("FAIL illegal code word not flagged");
      failures++;
    end else $display("seen: code error flagged on 1111110000");

    // CHECKSUMS
    // CRC-16/CCITT-FALSE of "123456789" is 0x29B1, and CRC-8 with polynomial 0x07 is 0xF4.
    crc16 = 16'hFFFF;
    crc8 = 8'h00;
    for (int i = 0; i < 9; i++) begin
      crc16 = crc16_byte(crc16, 8'h31 + 8'(i));
      crc8 = crc8_byte(crc8, 8'h31 + 8'(i));
    end
    if (crc16 !== 16'h29B1 || crc8 !== 8'hF4) begin
      $display("FAIL check values %04h %02h", crc16, crc8);
      failures++;
    end
    if (!control_word_good(control_word(8'h05, MSG_ACK, 40'h0500000000)) ||
        control_word_good(control_word(8'h05, MSG_ACK, 40'h0500000000) ^ 64'h0100)) begin
      $display("FAIL control word CRC");
      failures++;
    end

    $display("%s tb_code_check: %0d failures", failures == 0 ? "PASS" : "FAIL", failures);
    $finish;
  end
endmodule
