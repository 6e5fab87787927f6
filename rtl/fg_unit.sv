module fg_unit (
  input  logic              mode_g,
  input  logic              beta,
  input  logic signed [7:0] alpha_a,
  input  logic signed [7:0] alpha_b,
  output logic signed [7:0] result
);

  logic [6:0]        magnitude_a;
  logic [6:0]        magnitude_b;
  logic [6:0]        magnitude_min;
  logic              sign_f;
  logic signed [8:0] sum;

  // f: sign product and smaller magnitude
  assign magnitude_a = alpha_a[7] ? 7'(-alpha_a) : alpha_a[6:0];
  assign magnitude_b = alpha_b[7] ? 7'(-alpha_b) : alpha_b[6:0];
  assign magnitude_min = (magnitude_a < magnitude_b) ? magnitude_a : magnitude_b;
  assign sign_f = alpha_a[7] ^ alpha_b[7];

  // g: b plus or minus a
  assign sum = beta ? (9'(alpha_b) - 9'(alpha_a)) : (9'(alpha_b) + 9'(alpha_a));

  always_comb begin
    if (!mode_g) begin
      result = sign_f ? 8'(-{1'b0, magnitude_min}) : {1'b0, magnitude_min};
    end else if (sum > 9'sd127) begin
      result = 8'sd127;
    end else if (sum < -9'sd127) begin
      result = -8'sd127;
    end else begin
      result = sum[7:0];
    end
  end

endmodule
