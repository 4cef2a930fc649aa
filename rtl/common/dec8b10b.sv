// 8b/10b decoder for one lane that flags code and disparity errors by encoding its result again.
module dec8b10b
  import downpour_pkg::*;
(
  input  logic [9:0] code,
  input  logic       disparity_in,          // 1 for plus
  output logic [7:0] data,
  output logic       control,
  output logic       code_error,            // no valid code at either disparity
  output logic       disparity_error,       // a valid code, but for the other disparity
  output logic       disparity_out
);

  logic [5:0] six;
  logic [3:0] four;
  logic [4:0] x;
  logic [2:0] y;
  logic       k28_plus;

  assign six = code[9:4];
  assign four = code[3:0];
  assign k28_plus = six == ~CODE6_K28;

  // SUB-BLOCK LOOKUP
  // Searching the encoder's tables keeps one copy of them. Invalid codes fall through to
  // any value and are caught by the check below.
  always_comb begin
    x = 5'd0;
    for (int i = 0; i < 32; i++) begin
      logic [5:0] candidate;
      candidate = code6_minus(5'(i));
      if (six == candidate || ((~balanced6(candidate) || i == 7) && six == ~candidate)) x = 5'(i);
    end
    if (six == CODE6_K28 || k28_plus) x = 5'd28;
  end

  always_comb begin
    logic [3:0] seen;
    seen = k28_plus ? ~four : four;
    y = 3'd0;
    for (int i = 0; i < 8; i++) begin
      logic [3:0] candidate;
      candidate = code4_minus(3'(i));
      if (seen == candidate || ((~balanced4(candidate) || i == 3) && seen == ~candidate)) y = 3'(i);
    end
    if (seen == CODE4_ALT7 || seen == ~CODE4_ALT7) y = 3'd7;
  end

  assign data = {y, x};
  assign control = six == CODE6_K28 || k28_plus ||
                   ((four == CODE4_ALT7 || four == ~CODE4_ALT7) &&
                    (x == 5'd23 || x == 5'd27 || x == 5'd29 || x == 5'd30));

  // CHECK
  logic [9:0] expected, expected_other;
  logic       unused_minus, unused_plus;

  enc8b10b at_disparity (
    .data(data),
    .control(control),
    .disparity_in(disparity_in),
    .code(expected),
    .disparity_out(unused_minus)
  );

  enc8b10b at_other_disparity (
    .data(data),
    .control(control),
    .disparity_in(~disparity_in),
    .code(expected_other),
    .disparity_out(unused_plus)
  );

  assign code_error = code != expected && code != expected_other;
  assign disparity_error = code != expected && code == expected_other;
  assign disparity_out = $countones(code) == 5 ? disparity_in : $countones(code) > 5;

endmodule
