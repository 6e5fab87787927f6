module partial_sum_array (
  input  logic           clk,
  input  logic           rst,
  input  logic           test_enable,

  input  logic           clone_next,
  input  logic [8*8-1:0] clone_select,

  input  logic           copy_next,
  input  logic           copy_shift_next,
  input  logic           copy_clear_next,
  input  logic [2:0]     rotate_span,
  input  logic [7:0]     save_select,
  output logic [63:0]    save_word,
  input  logic [7:0]     load_enable,
  input  logic [63:0]    load_word,

  input  logic           merge_next,
  input  logic [2:0]     merge_stage,
  input  logic [8:0]     merge_position,
  input  logic [8*32-1:0] beta_pattern,

  input  logic [3:0]     beta_next_slot,
  input  logic [5:0]     beta_next_group,
  output logic [8*4-1:0] beta_word,
  output logic [8*7-1:0] beta_small
);

  localparam int BITS = 511;
  localparam int WORDS = 126;

  logic [BITS-1:0] partial_sum [8];
  logic [BITS-1:0] merge_select;
  logic [9:1]      slot_clear;
  logic [8:0]      high_mask;
  logic [3:0]      beta_slot;
  logic [5:0]      beta_group;
  logic [WORDS-1:0] word_select;
  logic [7:0]      gated_clock;
  logic            copying;
  logic [8*8-1:0]  select;
  logic [BITS-1:0] row_load;
  logic            clone_enable;
  logic            copy_enable;
  logic            merge_enable;
  logic [8*8-1:0]  copy_select;
  logic            merge_request;
  logic [2:0]      request_stage;
  logic [8:0]      request_position;
  logic            request_copy;
  logic            clone_merge;
  logic [8*32-1:0] merge_pattern;

  function automatic int slot_offset(input int slot);
    slot_offset = (1 << (slot - 1)) - 1;
  endfunction

  // The controls are registered here from the sequencer's copies of the cycle before. A
  // node's clone copies each row from the path's origin, and its merge follows in the next
  // cycle with the patterns registered in the clone, because the patterns come late from the
  // path units. A rate-0 node's merge only clears, and every merge moves by the same cycle,
  // so their order is kept.
  always_ff @(posedge clk) begin
    if (rst) begin
      clone_enable <= 1'b0;
      copy_enable <= 1'b0;
      merge_request <= 1'b0;
      merge_enable <= 1'b0;
      clone_merge <= 1'b0;
    end else begin
      clone_enable <= clone_next;
      copy_enable <= copy_next;
      merge_request <= merge_next;
      merge_enable <= merge_request;
      clone_merge <= clone_enable;
    end
  end

  // merge request, decoded a cycle ahead of the merge
  always_ff @(posedge clk) begin
    request_stage <= merge_stage;
    request_position <= merge_position;
    request_copy <= copy_next;
  end

  // patterns of the clone
  logic pattern_clock;

  clock_gate u_pattern_gate (
    .clk         (clk),
    .enable      (clone_enable),
    .test_enable (test_enable),
    .gated_clock (pattern_clock)
  );

  always_ff @(posedge pattern_clock) begin
    merge_pattern <= beta_pattern;
  end

  // slots that a node's codeword reaches, and the bits of each slot that receive it
  // The bit selects are decoded in the merge cycle from the registered block mask, a nibble
  // of the bit index at a time, so that they take no flops.
  logic [9:1] slot_merge;
  logic [7:0] block_mask;
  logic [15:0] low_match;
  logic [15:0] high_match;

  assign high_mask = ~((9'd1 << request_stage) - 9'd1);

  always_ff @(posedge clk) begin
    for (int slot = 1; slot <= 9; slot++) begin
      logic in_range;
      in_range = (slot > int'(request_stage)) && !request_position[slot-1];
      slot_clear[slot] <= merge_request && in_range
                          && ((request_position & 9'((1 << (slot - 1)) - 1)) == 9'd0);
      slot_merge[slot] <= in_range && !request_copy;
    end
    block_mask <= 8'(~request_position & high_mask);
  end

  always_comb begin
    for (int v = 0; v < 16; v++) begin
      low_match[v] = (4'(v) & block_mask[3:0]) == 4'd0;
      high_match[v] = (4'(v) & block_mask[7:4]) == 4'd0;
    end
    for (int slot = 1; slot <= 9; slot++) begin
      for (int x = 0; x < (1 << (slot - 1)); x++) begin
        merge_select[slot_offset(slot) + x] = slot_merge[slot] && low_match[x % 16]
                                              && high_match[x / 16];
      end
    end
  end

  // copy selects: a clone's parents, or for the checkpoint transfers a rotation of the
  // alive rows by one, row 0 optionally cleared
  assign copying = clone_enable || copy_enable;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      logic [2:0] next_row;
      next_row = (3'(p) + 3'd1) & rotate_span;
      copy_select[8*p +: 8] <= 8'd0;
      if (copy_shift_next && 3'(p) <= rotate_span) begin
        copy_select[8*p + int'(next_row)] <= !(copy_clear_next && p == 0);
      end else begin
        copy_select[8*p + p] <= 1'b1;
      end
    end
  end

  assign select = copy_enable ? copy_select : clone_select;

  // checkpoint words of row 0: slot 6 in the low half of word 0, then slots 7 to 9 whole
  always_comb begin
    save_word = {64{save_select[0]}} & {32'd0, partial_sum[0][31 +: 32]};
    for (int w = 1; w < 8; w++) begin
      save_word = save_word | ({64{save_select[w]}} & partial_sum[0][64*w-1 +: 64]);
    end
  end

  always_comb begin
    row_load = '0;
    row_load[31 +: 32] = {32{load_enable[0]}} & load_word[31:0];
    for (int w = 1; w < 8; w++) begin
      row_load[64*w-1 +: 64] = {64{load_enable[w]}} & load_word;
    end
  end

  // word of a g step's select stage, one-hot over the four-bit groups of slots 4 to 9,
  // which lie back to back from bit 7
  // The slot and group are registered here from the data stage and the word is read in the
  // f/g stage into beta_word. The schedule starts that read no earlier than the cycle after
  // the clone's merge.
  always_ff @(posedge clk) begin
    beta_slot <= beta_next_slot;
    beta_group <= beta_next_group;
  end

  always_comb begin
    for (int slot = 4; slot <= 9; slot++) begin
      for (int g = 0; g < (1 << (slot - 3)); g++) begin
        word_select[(1 << (slot - 3)) - 2 + g] = (beta_slot == 4'(slot))
                                                  && ((beta_group & 6'((1 << (slot - 3)) - 1)) == 6'(g));
      end
    end
  end

  // The beta reads in the merge cycle see the merge through these masks: the read word's
  // clear, and its bits that take the pattern.
  logic       beta_clear;
  logic [3:0] beta_merge;
  logic [2:0] beta_pattern_word;
  logic [6:0] small_kept;

  always_comb begin
    beta_clear = 1'b0;
    beta_merge = 4'd0;
    beta_pattern_word = 3'd0;
    for (int slot = 4; slot <= 9; slot++) begin
      logic [5:0] group;
      group = beta_group & 6'((1 << (slot - 3)) - 1);
      if (beta_slot == 4'(slot)) begin
        beta_clear = merge_enable && slot_clear[slot];
        beta_pattern_word = group[2:0];
        for (int j = 0; j < 4; j++) begin
          beta_merge[j] = slot_merge[slot] && low_match[{group[1:0], 2'(j)}] && high_match[group[5:2]];
        end
      end
    end
  end

  assign small_kept = {{4{!(merge_enable && slot_clear[3])}},
                       {2{!(merge_enable && slot_clear[2])}},
                       !(merge_enable && slot_clear[1])};

  // per path: copy from the parent on a clone, fold in the node's codeword on a merge
  for (genvar p = 0; p < 8; p++) begin : g_path
    logic [7:0]      source;
    logic            keep_own;
    logic [BITS-1:0] pattern;
    logic [31:0]     codeword;
    logic [BITS-1:0] copied;
    logic [BITS-1:0] next_sum;
    logic [BITS-1:0] own_sum;

    // a rate-0 node's codeword is zero, so only a clone's merge takes the pattern
    assign codeword = {32{clone_merge}} & merge_pattern[32*p +: 32];

    always_comb begin
      for (int q = 0; q < 8; q++) begin
        source[q] = copying && select[8*p + q] && (q != p);
      end
      keep_own = !copying || select[8*p + p];
    end

    // The own term serves both a clone from itself and a merge, and a slot's clear is folded
    // into its selects, so each bit is one and-or of eight terms.
    for (genvar slot = 1; slot <= 9; slot++) begin : g_slot
      localparam int SIZE = 1 << (slot - 1);
      localparam int OFFSET = SIZE - 1;

      logic       kept;
      logic [7:0] slot_source;

      assign kept = !(merge_enable && slot_clear[slot]);
      assign slot_source = {8{kept}} & source;

      always_comb begin
        copied[OFFSET +: SIZE] = {SIZE{kept && keep_own}} & own_sum[OFFSET +: SIZE];
        for (int q = 0; q < 8; q++) begin
          copied[OFFSET +: SIZE] = copied[OFFSET +: SIZE]
                                   | ({SIZE{slot_source[q]}} & partial_sum[q][OFFSET +: SIZE]);
        end
      end

      if (SIZE >= 32) begin : g_wide
        assign pattern[OFFSET +: SIZE] = {(SIZE / 32){codeword}};
      end else begin : g_narrow
        assign pattern[OFFSET +: SIZE] = codeword[SIZE-1:0];
      end
    end

    if (p == 0) begin : g_load
      assign next_sum = (copied ^ (merge_select & pattern)) | row_load;
    end else begin : g_keep
      assign next_sum = copied ^ (merge_select & pattern);
    end

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (rst || merge_enable || (copying && !select[8*p + p])
                    || (p == 0 && load_enable != 8'd0)),
      .test_enable (test_enable),
      .gated_clock (gated_clock[p])
    );

    always_ff @(posedge gated_clock[p]) begin
      own_sum <= next_sum;
    end

    assign partial_sum[p] = own_sum;

    // left-child codeword for the g step
    logic [3:0] beta_read;
    logic [3:0] beta_codeword;

    always_comb begin
      beta_read = 4'd0;
      for (int w = 0; w < WORDS; w++) begin
        beta_read = beta_read | ({4{word_select[w]}} & own_sum[7 + 4*w +: 4]);
      end
    end

    assign beta_codeword = codeword[4*beta_pattern_word +: 4];

    always_ff @(posedge clk) begin
      beta_word[4*p +: 4] <= ({4{!beta_clear}} & beta_read) ^ (beta_merge & beta_codeword);
    end

    assign beta_small[7*p +: 7] = (own_sum[6:0] & small_kept) ^ (merge_select[6:0] & pattern[6:0]);
  end

  // a clone's merge never meets the next clone or a checkpoint copy
  always_ff @(posedge clk) begin
    if (!rst) begin
      merge_alone: assert (!(clone_merge && copying));
    end
  end

endmodule
