module partial_sum_array (
  input  logic           clk,
  input  logic           rst,
  input  logic           test_enable,

  input  logic           clone_enable,
  input  logic [8*8-1:0] clone_select,

  input  logic           merge_enable,
  input  logic [2:0]     merge_stage,
  input  logic [8:0]     merge_position,
  input  logic [8*8-1:0] beta_pattern,

  input  logic [3:0]     beta_slot,
  input  logic [5:0]     beta_group,
  output logic [8*4-1:0] beta_word,
  output logic [8*7-1:0] beta_small
);

  localparam int BITS = 511;

  logic [BITS-1:0] partial_sum [8];
  logic [BITS-1:0] merge_select;
  logic [9:1]      slot_clear;
  logic [8:0]      high_mask;
  logic [7:0]      gated_clock;

  function automatic int slot_offset(input int slot);
    slot_offset = (1 << (slot - 1)) - 1;
  endfunction
  // bits of each slot that receive the node's codeword
  assign high_mask = ~((9'd1 << merge_stage) - 9'd1);

  always_comb begin
    for (int slot = 1; slot <= 9; slot++) begin
      logic in_range;
      in_range = (slot > int'(merge_stage)) && !merge_position[slot-1];
      slot_clear[slot] = in_range && ((merge_position & 9'((1 << (slot - 1)) - 1)) == 9'd0);
      for (int x = 0; x < (1 << (slot - 1)); x++) begin
        merge_select[slot_offset(slot) + x] = in_range && ((9'(x) & ~merge_position & high_mask) == 9'd0);
      end
    end
  end

  // per path: copy from the parent on a clone, fold in the node's codeword on a merge
  for (genvar p = 0; p < 8; p++) begin : g_path
    logic [7:0]      source;
    logic [9:1]      keep;
    logic [BITS-1:0] keep_mask;
    logic [BITS-1:0] pattern;
    logic [BITS-1:0] copied;
    logic [BITS-1:0] next_sum;
    logic [BITS-1:0] own_sum;

    always_comb begin
      for (int q = 0; q < 8; q++) begin
        source[q] = clone_enable && clone_select[8*p + q] && (q != p);
      end
      for (int slot = 1; slot <= 9; slot++) begin
        keep[slot] = clone_enable ? clone_select[8*p + p] : !slot_clear[slot];
      end
    end

    // the own term serves both a clone from itself and a merge, so each bit is one and-or
    for (genvar slot = 1; slot <= 9; slot++) begin : g_slot
      localparam int SIZE = 1 << (slot - 1);
      localparam int OFFSET = SIZE - 1;

      assign keep_mask[OFFSET +: SIZE] = {SIZE{keep[slot]}};
      if (SIZE >= 8) begin : g_wide
        assign pattern[OFFSET +: SIZE] = {(SIZE / 8){beta_pattern[8*p +: 8]}};
      end else begin : g_narrow
        assign pattern[OFFSET +: SIZE] = beta_pattern[8*p +: SIZE];
      end
    end

    always_comb begin
      copied = keep_mask & own_sum;
      for (int q = 0; q < 8; q++) begin
        copied = copied | ({BITS{source[q]}} & partial_sum[q]);
      end
    end

    assign next_sum = copied ^ ({BITS{!clone_enable}} & merge_select & pattern);

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (rst || merge_enable || (clone_enable && !clone_select[8*p + p])),
      .test_enable (test_enable),
      .gated_clock (gated_clock[p])
    );

    always_ff @(posedge gated_clock[p]) begin
      own_sum <= next_sum;
    end

    assign partial_sum[p] = own_sum;

    // left-child codeword for the g step, aligned with the crossbar register
    always_ff @(posedge clk) begin
      case (beta_slot)
        4'd4: beta_word[4*p +: 4] <= partial_sum[p][slot_offset(4) + 4*beta_group[0] +: 4];
        4'd5: beta_word[4*p +: 4] <= partial_sum[p][slot_offset(5) + 4*beta_group[1:0] +: 4];
        4'd6: beta_word[4*p +: 4] <= partial_sum[p][slot_offset(6) + 4*beta_group[2:0] +: 4];
        4'd7: beta_word[4*p +: 4] <= partial_sum[p][slot_offset(7) + 4*beta_group[3:0] +: 4];
        4'd8: beta_word[4*p +: 4] <= partial_sum[p][slot_offset(8) + 4*beta_group[4:0] +: 4];
        4'd9: beta_word[4*p +: 4] <= partial_sum[p][slot_offset(9) + 4*beta_group[5:0] +: 4];
        default: beta_word[4*p +: 4] <= 4'd0;
      endcase
    end

    assign beta_small[7*p +: 7] = partial_sum[p][6:0];
  end

endmodule
