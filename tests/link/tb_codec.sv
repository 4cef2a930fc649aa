// Exhaustive bring-up check of the 8b/10b encoder and decoder.
module tb_codec;
  import downpour_pkg::*;

  logic [7:0] enc_data, dec_data;
  logic       enc_control, dec_control;
  logic       enc_disparity_in, enc_disparity_out;
  logic [9:0] enc_code, dec_code;
  logic       dec_disparity_in, dec_disparity_out, code_error, disparity_error;

  enc8b10b encoder (
    .data(enc_data), .control(enc_control), .disparity_in(enc_disparity_in),
    .code(enc_code), .disparity_out(enc_disparity_out)
  );

  dec8b10b decoder (
    .code(dec_code), .disparity_in(dec_disparity_in), .data(dec_data), .control(dec_control),
    .code_error(code_error), .disparity_error(disparity_error), .disparity_out(dec_disparity_out)
  );

  // Five decoders in a row see one flipped symbol, two followers and two idles.
  logic [9:0] chain_code [5];
  logic       chain_disparity [6];
  logic [4:0] chain_code_error, chain_disparity_error;

  for (genvar position = 0; position < 5; position++) begin : chain
    logic [7:0] unused_data;
    logic       unused_control;

    dec8b10b decoder (
      .code(chain_code[position]), .disparity_in(chain_disparity[position]), .data(unused_data),
      .control(unused_control), .code_error(chain_code_error[position]),
      .disparity_error(chain_disparity_error[position]), .disparity_out(chain_disparity[position + 1])
    );
  end

  int failures = 0;

  function automatic bit valid_control(logic [7:0] value);
    return value[4:0] == 5'd28 || value == 8'hF7 || value == 8'hFB || value == 8'hFD || value == 8'hFE;
  endfunction

  task automatic encode(input logic [7:0] value, input logic control, input logic disparity,
                        output logic [9:0] code, output logic disparity_after);
    enc_data = value;
    enc_control = control;
    enc_disparity_in = disparity;
    #1;
    code = enc_code;
    disparity_after = enc_disparity_out;
  endtask

  task automatic expect_code(input string name, input logic [7:0] value, input logic control,
                             input logic [9:0] minus_code);
    logic [9:0] code;
    logic after;
    encode(value, control, 1'b0, code, after);
    if (code != minus_code) begin
      $display("FAIL %s at minus: %b, expected %b", name, code, minus_code);
      failures++;
    end
  endtask

  initial begin
    int valid_pairs;
    int longest_run;

    // PUBLISHED CODES
    expect_code("K28.5", K28_5, 1'b1, 10'b0011111010);
    expect_code("K28.0", K28_0, 1'b1, 10'b0011110100);
    expect_code("K27.7", K27_7, 1'b1, 10'b1101101000);
    expect_code("K29.7", K29_7, 1'b1, 10'b1011101000);
    expect_code("K30.7", K30_7, 1'b1, 10'b0111101000);
    expect_code("D0.0", 8'h00, 1'b0, 10'b1001110100);
    expect_code("D21.5", 8'hB5, 1'b0, 10'b1010101010);
    expect_code("D7.3", 8'h67, 1'b0, 10'b1110001100);
    expect_code("D17.7", 8'hF1, 1'b0, 10'b1000110111);
    expect_code("D31.7", 8'hFF, 1'b0, 10'b1010110001);

    // ROUND TRIP
    for (int control = 0; control < 2; control++)
      for (int value = 0; value < 256; value++)
        for (int disparity = 0; disparity < 2; disparity++) begin
          logic [9:0] code;
          logic after;
          if (control == 1 && !valid_control(8'(value))) continue;
          encode(8'(value), control[0], disparity[0], code, after);
          dec_code = code;
          dec_disparity_in = disparity[0];
          #1;
          if (dec_data != 8'(value) || dec_control != control[0] || code_error || disparity_error ||
              dec_disparity_out != after || $countones(code) < 4 || $countones(code) > 6 ||
              ($countones(code) != 5 && after == disparity[0])) begin
            $display("FAIL round trip %0d %02x rd %0d: code %b -> %02x k%0d errors %0d%0d",
                     control, value, disparity, code, dec_data, dec_control, code_error, disparity_error);
            failures++;
          end
        end

    // EVERY CODE WORD
    valid_pairs = 0;
    for (int code = 0; code < 1024; code++)
      for (int disparity = 0; disparity < 2; disparity++) begin
        dec_code = 10'(code);
        dec_disparity_in = disparity[0];
        #1;
        if (!code_error && !disparity_error) valid_pairs++;
      end
    if (valid_pairs != 2 * 268) begin
      $display("FAIL %0d valid code and disparity pairs, expected 536", valid_pairs);
      failures++;
    end

    // RANDOM STREAM
    // Runs stay within five bits and a comma appears only at the start of K28.5.
    begin
      logic disparity;
      logic [39:0] history;
      logic [3:0] is_comma;
      logic last_bit;
      int run;
      disparity = 1'b0;
      history = '0;
      is_comma = '0;
      last_bit = 1'b0;
      run = 0;
      longest_run = 0;
      for (int n = 0; n < 200000; n++) begin
        logic [9:0] code;
        logic after;
        logic comma_symbol;
        comma_symbol = ($urandom % 7) == 0;
        if (comma_symbol) encode(K28_5, 1'b1, disparity, code, after);
        else encode(8'($urandom), 1'b0, disparity, code, after);
        disparity = after;
        history = {history[29:0], code};
        is_comma = {is_comma[2:0], comma_symbol};
        for (int b = 9; b >= 0; b--) begin
          if (code[b] == last_bit) run++; else run = 1;
          last_bit = code[b];
          if (run > longest_run) longest_run = run;
        end
        if (n >= 3)
          for (int offset = 1; offset < 10; offset++) begin
            logic [6:0] window;
            window = history[19 + offset -: 7];
            if (window == 7'b0011111 || window == 7'b1100000) begin
              $display("FAIL comma across a symbol boundary at symbol %0d", n);
              failures++;
            end
          end
      end
      if (longest_run > 5) begin
        $display("FAIL run of %0d equal bits", longest_run);
        failures++;
      end
    end

    // ONE INVERTED BIT
    // Every symbol at either disparity with each bit inverted, then every symbol twice and two
    // idles. The receiver must flag one or two symbols and end at the sender's disparity.
    begin
      logic [9:0] table_code [2][268];
      logic       table_after [2][268];
      int         fewest, most, symbols;
      symbols = 0;
      for (int control = 0; control < 2; control++)
        for (int value = 0; value < 256; value++) begin
          if (control == 1 && !valid_control(8'(value))) continue;
          for (int disparity = 0; disparity < 2; disparity++)
            encode(8'(value), control[0], disparity[0], table_code[disparity][symbols],
                   table_after[disparity][symbols]);
          symbols++;
        end
      fewest = 10;
      most = 0;
      for (int disparity = 0; disparity < 2; disparity++)
        for (int first = 0; first < symbols; first++)
          for (int flipped = 0; flipped < 10; flipped++)
            for (int follower = 0; follower < symbols; follower++) begin
              logic sender;
              int flagged;
              sender = disparity[0];
              chain_disparity[0] = sender;
              chain_code[0] = table_code[sender][first] ^ (10'd1 << flipped);
              sender = table_after[sender][first];
              for (int position = 1; position < 3; position++) begin
                chain_code[position] = table_code[sender][follower];
                sender = table_after[sender][follower];
              end
              for (int position = 3; position < 5; position++) begin
                encode(K28_5, 1'b1, sender, chain_code[position], sender);
              end
              #1;
              flagged = $countones(chain_code_error | chain_disparity_error);
              if (flagged < fewest) fewest = flagged;
              if (flagged > most) most = flagged;
              if (flagged < 1 || flagged > 2 || chain_disparity[5] != sender) begin
                if (failures < 10)
                  $display("FAIL symbol %b at rd %0d with bit %0d inverted, then %b: %0d flagged, rd %0d against %0d",
                           table_code[disparity][first], disparity, flipped, table_code[0][follower], flagged,
                           chain_disparity[5], sender);
                failures++;
              end
            end
      $display("one inverted bit: %0d to %0d symbols flagged", fewest, most);
    end

    $display("%0d valid code and disparity pairs, longest run %0d", valid_pairs, longest_run);
    $display("%s tb_codec: %0d failures", failures == 0 ? "PASS" : "FAIL", failures);
    $finish;
  end
endmodule
