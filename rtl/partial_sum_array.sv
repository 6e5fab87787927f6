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

  for (genvar slot = 1; slot <= 9; slot++) begin : g_slot
    logic in_range;

    assign in_range = (slot > merge_stage) && !merge_position[slot-1];
    assign slot_clear[slot] = in_range && ((merge_position & 9'((1 << (slot - 1)) - 1)) == 9'd0);

    for (genvar x = 0; x < (1 << (slot - 1)); x++) begin : g_bit
      assign merge_select[(1 << (slot - 1)) - 1 + x] = in_range && ((9'(x) & ~merge_position & high_mask) == 9'd0);
    end
  end

  // per path: copy from the parent on a clone, fold in the node's codeword on a merge
  for (genvar p = 0; p < 8; p++) begin : g_path
    logic [7:0]      source;
    logic [9:1]      keep;
    logic [BITS-1:0] next_sum;
    logic [BITS-1:0] own_sum;

    for (genvar q = 0; q < 8; q++) begin : g_source
      assign source[q] = clone_enable && clone_select[8*p + q] && (q != p);
    end

    // the own term serves both a clone from itself and a merge, so each bit is one and-or
    for (genvar slot = 1; slot <= 9; slot++) begin : g_slot
      assign keep[slot] = clone_enable ? clone_select[8*p + p] : !slot_clear[slot];

      for (genvar x = 0; x < (1 << (slot - 1)); x++) begin : g_bit
        localparam int INDEX = (1 << (slot - 1)) - 1 + x;
        logic [7:0] column;

        for (genvar q = 0; q < 8; q++) begin : g_column
          assign column[q] = partial_sum[q][INDEX];
        end

        assign next_sum[INDEX] = ((keep[slot] && own_sum[INDEX]) || ((source & column) != 8'd0))
                                 ^ (!clone_enable && merge_select[INDEX] && beta_pattern[8*p + (x % 8)]);
      end
    end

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
