module info_bit_store (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,

  input  logic             clone_enable,
  input  logic [8*8-1:0]   clone_select,

  input  logic             merge_enable,
  input  logic [7:0]       merge_info_base,
  input  logic [3:0]       merge_info_count,
  input  logic [8*8-1:0]   info_bits,

  output logic [8*164-1:0] path_bits
);

  localparam int BITS = 164;

  logic [BITS-1:0] stored [8];
  logic [BITS-1:0] write_select;
  logic [8:0]      write_end;
  logic [7:0]      gated_clock;

  // positions written by this node
  assign write_end = {1'b0, merge_info_base} + {5'd0, merge_info_count};

  always_comb begin
    for (int k = 0; k < BITS; k++) begin
      write_select[k] = (9'(k) >= {1'b0, merge_info_base}) && (9'(k) < write_end);
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_path
    logic [7:0]      source;
    logic            keep_clone;
    logic [7:0]      rotated;
    logic [15:0]     doubled;
    logic [BITS-1:0] next_bits;
    logic [BITS-1:0] own_bits;

    // node bit j goes to position base + j, so rotate by base mod 8 once per path
    assign doubled = {info_bits[8*p +: 8], info_bits[8*p +: 8]};
    assign rotated = doubled[8 - merge_info_base[2:0] +: 8];

    always_comb begin
      for (int q = 0; q < 8; q++) begin
        source[q] = clone_enable && clone_select[8*p + q] && (q != p);
      end
      keep_clone = clone_enable && clone_select[8*p + p];
      for (int k = 0; k < BITS; k++) begin
        logic copied;
        copied = (keep_clone || (!clone_enable && !write_select[k])) && own_bits[k];
        for (int q = 0; q < 8; q++) begin
          copied = copied || (source[q] && stored[q][k]);
        end
        next_bits[k] = copied || (!clone_enable && write_select[k] && rotated[k % 8]);
      end
    end

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (rst || merge_enable || (clone_enable && !clone_select[8*p + p])),
      .test_enable (test_enable),
      .gated_clock (gated_clock[p])
    );

    always_ff @(posedge gated_clock[p]) begin
      own_bits <= next_bits;
    end

    assign stored[p] = own_bits;
    assign path_bits[BITS*p +: BITS] = own_bits;
  end

endmodule
