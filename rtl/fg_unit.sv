module fg_unit (
  input  logic signed [7:0] alpha_a,
  input  logic signed [7:0] alpha_b,
  output logic signed [7:0] f,
  output logic signed [7:0] plus,
  output logic signed [7:0] minus
);

  logic [7:0]        negative_a;
  logic [7:0]        negative_b;
  logic [6:0]        magnitude_a;
  logic [6:0]        magnitude_b;
  logic              a_smaller;
  logic signed [8:0] sum;
  logic signed [8:0] difference;

  // f as sign(b)*a when |a| < |b|, else sign(a)*b, so the negations run beside the compare
  assign negative_a = -alpha_a;
  assign negative_b = -alpha_b;
  assign magnitude_a = alpha_a[7] ? negative_a[6:0] : alpha_a[6:0];
  assign magnitude_b = alpha_b[7] ? negative_b[6:0] : alpha_b[6:0];
  assign a_smaller = magnitude_a < magnitude_b;

  always_comb begin
    if (a_smaller) begin
      f = alpha_b[7] ? negative_a : alpha_a;
    end else begin
      f = alpha_a[7] ? negative_b : alpha_b;
    end
  end

  // g in both signs, b + a for beta = 0 and b - a for beta = 1, selected a stage later
  assign sum = 9'(alpha_b) + 9'(alpha_a);
  assign difference = 9'(alpha_b) - 9'(alpha_a);

  function automatic logic signed [7:0] limit(input logic signed [8:0] value);
    if (value > 9'sd127) begin
      limit = 8'sd127;
    end else if (value < -9'sd127) begin
      limit = -8'sd127;
    end else begin
      limit = value[7:0];
    end
  endfunction

  assign plus = limit(sum);
  assign minus = limit(difference);

endmodule
