// 8b/10b decoder for one lane, combinational, with code and disparity errors flagged.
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
  // A code is legal at a running disparity when each sub-block is legal at the disparity it
  // meets and the choice between D.x.P7 and D.x.A7 is the one the encoder makes.
  logic six_listed, six_at_minus, six_at_plus, four_at_minus, four_at_plus;
  logic alternate, primary, needs_alternate_minus, needs_alternate_plus, control_alternate;
  logic legal_minus, legal_plus, legal, legal_other;

  always_comb begin
    six_listed = six == CODE6_K28 || k28_plus;
    for (int i = 0; i < 32; i++) begin
      logic [5:0] candidate;
      candidate = code6_minus(5'(i));
      if (six == candidate || ((~balanced6(candidate) || i == 7) && six == ~candidate)) six_listed = 1'b1;
    end
  end

  assign six_at_minus = six_listed && ($countones(six) == 4 || ($countones(six) == 3 && six != 6'b000111));
  assign six_at_plus = six_listed && ($countones(six) == 2 || ($countones(six) == 3 && six != 6'b111000));
  assign four_at_minus = $countones(four) == 3 || ($countones(four) == 2 && four != 4'b0011);
  assign four_at_plus = $countones(four) == 1 || ($countones(four) == 2 && four != 4'b1100);

  assign alternate = four == CODE4_ALT7 || four == ~CODE4_ALT7;
  assign primary = four == 4'b1110 || four == 4'b0001;
  assign needs_alternate_minus = x == 5'd17 || x == 5'd18 || x == 5'd20;
  assign needs_alternate_plus = x == 5'd11 || x == 5'd13 || x == 5'd14;
  assign control_alternate = x == 5'd23 || x == 5'd27 || x == 5'd29 || x == 5'd30 || six == CODE6_K28 || k28_plus;

  // middle is the disparity after the 6b block, minus for 0 and plus for 1
  function automatic logic legal_at(input logic six_ok, input logic middle);
    logic four_ok, needs_alternate;
    four_ok = middle ? four_at_plus : four_at_minus;
    needs_alternate = middle ? needs_alternate_plus : needs_alternate_minus;
    return six_ok && four_ok && (!alternate || needs_alternate || control_alternate) &&
           (!primary || !(needs_alternate || six == CODE6_K28 || k28_plus));
  endfunction

  assign legal_minus = legal_at(six_at_minus, !balanced6(six));
  assign legal_plus = legal_at(six_at_plus, balanced6(six));
  assign legal = disparity_in ? legal_plus : legal_minus;
  assign legal_other = disparity_in ? legal_minus : legal_plus;

  assign code_error = !legal && !legal_other;
  assign disparity_error = !legal && legal_other;

  // DISPARITY OUT
  // Each unbalanced sub-block, and 000111, 111000, 0011 and 1100, sets the disparity by its own
  // form. A balanced code whose sub-blocks are both unbalanced therefore puts a receiver that is
  // out of step back in step, where counting the ones of the whole code would flag every such
  // code after one bit error.
  logic middle_out;

  always_comb begin
    middle_out = disparity_in;
    if ($countones(six) > 3 || six == 6'b000111) middle_out = 1'b1;
    if ($countones(six) < 3 || six == 6'b111000) middle_out = 1'b0;
    disparity_out = middle_out;
    if ($countones(four) > 2 || four == 4'b0011) disparity_out = 1'b1;
    if ($countones(four) < 2 || four == 4'b1100) disparity_out = 1'b0;
  end

endmodule
