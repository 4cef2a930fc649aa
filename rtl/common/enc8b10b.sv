// 8b/10b encoder for one lane, combinational, with the running disparity passed through.
module enc8b10b
  import downpour_pkg::*;
(
  input  logic [7:0] data,
  input  logic       control,
  input  logic       disparity_in,          // 1 for plus
  output logic [9:0] code,                  // abcdei fghj, bit a in [9] and first on the line
  output logic       disparity_out
);

  logic [4:0] x;
  logic [2:0] y;
  logic [5:0] six_minus;
  logic [3:0] four_minus;
  logic [5:0] six;
  logic [3:0] four;
  logic       middle;
  logic       alternate;

  assign x = data[4:0];
  assign y = data[7:5];

  // DATA CODES
  // D.x.A7 keeps a run of five equal bits from forming across the sub-block boundary.
  assign six_minus = code6_minus(x);
  assign six = (disparity_in & (~balanced6(six_minus) | x == 5'd7)) ? ~six_minus : six_minus;
  assign middle = disparity_in ^ ~balanced6(six_minus);

  assign alternate = y == 3'd7 &&
                     ((~middle && (x == 5'd17 || x == 5'd18 || x == 5'd20)) ||
                      (middle && (x == 5'd11 || x == 5'd13 || x == 5'd14)));
  assign four_minus = alternate ? CODE4_ALT7 : code4_minus(y);
  assign four = (middle & (~balanced4(four_minus) | y == 3'd3)) ? ~four_minus : four_minus;

  // CONTROL CODES
  // Every control code at plus is the complement of its code at minus.
  logic [9:0] control_minus;

  assign control_minus = {x == 5'd28 ? CODE6_K28 : six_minus, code4_control(y)};

  always_comb begin
    if (control) code = disparity_in ? ~control_minus : control_minus;
    else code = {six, four};
  end

  // Every control 6b block is unbalanced, so a control code flips the disparity when its 4b
  // block is balanced.
  assign disparity_out = control ? disparity_in ^ balanced4(code4_control(y)) : middle ^ ~balanced4(four_minus);

endmodule
