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
  input  logic [3:0]     load_enable,
  input  logic [63:0]    load_word,

  input  logic           merge_next,
  input  logic [2:0]     merge_stage,
  input  logic [8:0]     merge_position,
  input  logic [3:0]     merge_log2n,
  input  logic [8*32-1:0] beta_pattern,

  input  logic [3:0]     beta_next_slot,
  input  logic [5:0]     beta_next_group,
  output logic [8*4-1:0] beta_word,
  output logic [8*7-1:0] beta_small,
  output logic [6:0]     small_merge
);

  // Slots 1 to 3 have bits of their own. Slots 4 to 9 share one array per path, in which a
  // slot's bits lie at their tree positions modulo 256: every slot that is still being
  // filled lies inside the highest one, and holds exactly that slot's bits there.
  localparam int SMALL = 7;
  localparam int BITS = 256;
  localparam int WORDS = 64;

  logic [BITS-1:0]  partial_sum [8];
  logic [SMALL-1:0] small_sum [8];
  logic [BITS-1:0]  merge_select;
  logic [SMALL-1:0] small_select;
  logic [3:1]       slot_clear;
  logic [3:1]       slot_merge;
  logic             array_clear;
  logic             array_merge;
  logic [8:0]       high_mask;
  logic [3:0]       beta_slot;
  logic [5:0]       beta_group;
  logic             beta_valid;
  logic [WORDS-1:0] word_select;
  logic [7:0]       gated_clock;
  logic             copying;
  logic [8*8-1:0]   select;
  logic [BITS-1:0]  row_load;
  logic             clone_enable;
  logic             copy_enable;
  logic             merge_enable;
  logic [8*8-1:0]   copy_select;
  logic             merge_request;
  logic [2:0]       request_stage;
  logic [8:0]       request_position;
  logic [3:0]       request_log2n;
  logic             request_copy;
  logic             clone_merge;

  function automatic int slot_offset(input int slot);
    slot_offset = (1 << (slot - 1)) - 1;
  endfunction

  // The controls are registered here from the sequencer's copies of the cycle before. A
  // node's clone copies each row from the path's origin, and its merge follows in the next
  // cycle from the path units' codeword registers, which take the new paths' patterns in the
  // clone, because the patterns come late. A rate-0 node's merge only clears, and every
  // merge moves by the same cycle, so their order is kept.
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
    request_log2n <= merge_log2n;
    request_copy <= copy_next;
  end

  // bits that a node's codeword reaches
  // A small slot takes block b of the node into its blocks q with q a subset of b. The array
  // takes it in the same way within the range of the highest slot of the tree that contains
  // the node, and is cleared whole when the node starts that range, since no bit outside it
  // is read before a later clear. The bit selects are decoded in the merge cycle, a nibble
  // of the array index at a time, from two registered conditions per index bit: the ones
  // that a bit of 0 and a bit of 1 allow.
  logic [2:0]  small_mask;
  logic [7:0]  allow_zero;
  logic [7:0]  allow_one;
  logic [15:0] low_match;
  logic [15:0] high_match;

  assign high_mask = ~((9'd1 << request_stage) - 9'd1);

  always_ff @(posedge clk) begin
    logic       found;
    logic [3:0] top;
    logic       top_start;
    for (int slot = 1; slot <= 3; slot++) begin
      logic in_range;
      in_range = (slot > int'(request_stage)) && !request_position[slot-1];
      slot_clear[slot] <= merge_request && in_range
                          && ((request_position & 9'((1 << (slot - 1)) - 1)) == 9'd0);
      slot_merge[slot] <= in_range && !request_copy;
    end
    small_mask <= 3'(~request_position & high_mask);

    found = 1'b0;
    top = 4'd0;
    for (int slot = 4; slot <= 9; slot++) begin
      if ((slot > int'(request_stage)) && (slot <= int'(request_log2n)) && !request_position[slot-1]) begin
        found = 1'b1;
        top = 4'(slot);
      end
    end
    top_start = 1'b1;
    for (int j = 0; j < 8; j++) begin
      logic fixed;
      fixed = found && (4'(j) >= top - 4'd1);
      if (!fixed && request_position[j]) begin
        top_start = 1'b0;
      end
      allow_zero[j] <= !(fixed && request_position[j]);
      allow_one[j] <= request_position[j] || !high_mask[j];
    end
    array_clear <= merge_request && found && top_start;
    array_merge <= found && !request_copy;
  end

  always_comb begin
    for (int v = 0; v < 16; v++) begin
      low_match[v] = 1'b1;
      high_match[v] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        low_match[v] = low_match[v] && (v[j] ? allow_one[j] : allow_zero[j]);
        high_match[v] = high_match[v] && (v[j] ? allow_one[4 + j] : allow_zero[4 + j]);
      end
    end
    for (int x = 0; x < BITS; x++) begin
      merge_select[x] = array_merge && low_match[x % 16] && high_match[x / 16];
    end
    for (int slot = 1; slot <= 3; slot++) begin
      for (int x = 0; x < (1 << (slot - 1)); x++) begin
        small_select[slot_offset(slot) + x] = slot_merge[slot] && ((3'(x) & small_mask) == 3'd0);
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

  // checkpoint words of row 0: a whole word of the array, or the low half of one for slot 6
  always_comb begin
    save_word = 64'd0;
    for (int w = 0; w < 4; w++) begin
      save_word = save_word | ({64{save_select[w]}} & partial_sum[0][64*w +: 64])
                  | {32'd0, {32{save_select[4 + w]}} & partial_sum[0][64*w +: 32]};
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      row_load[64*w +: 64] = {64{load_enable[w]}} & load_word;
    end
  end

  // word of a g step's select stage, one-hot over the 64 four-bit words of the array
  // The slot and word are registered here from the data stage and the word is read in the
  // f/g stage into beta_word. The schedule starts that read no earlier than the cycle after
  // the clone's merge.
  always_ff @(posedge clk) begin
    beta_slot <= beta_next_slot;
    beta_group <= beta_next_group;
  end

  assign beta_valid = (beta_slot >= 4'd4) && (beta_slot <= 4'd9);

  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      word_select[w] = beta_valid && (beta_group == 6'(w));
    end
  end

  // The beta reads in the merge cycle see the merge through these masks: the array's
  // clear, and the read word's bits that take the pattern.
  logic       beta_clear;
  logic [3:0] beta_merge;
  logic [6:0] small_kept;

  always_comb begin
    beta_clear = merge_enable && array_clear;
    for (int j = 0; j < 4; j++) begin
      beta_merge[j] = beta_valid && array_merge && low_match[{beta_group[1:0], 2'(j)}]
                      && high_match[beta_group[5:2]];
    end
  end

  // A register step's small betas take a clone's merge in the path unit, from its own
  // codeword register.
  assign small_merge = {7{clone_merge}} & small_select;

  assign small_kept = {{4{!(merge_enable && slot_clear[3])}},
                       {2{!(merge_enable && slot_clear[2])}},
                       !(merge_enable && slot_clear[1])};

  // per path: copy from the parent on a clone, fold in the node's codeword on a merge
  for (genvar p = 0; p < 8; p++) begin : g_path
    logic [7:0]       source;
    logic             keep_own;
    logic [31:0]      codeword;
    logic [BITS-1:0]  copied;
    logic [BITS-1:0]  next_sum;
    logic [BITS-1:0]  own_sum;
    logic [SMALL-1:0] small_copied;
    logic [SMALL-1:0] small_next;
    logic [SMALL-1:0] own_small;
    logic [SMALL-1:0] small_pattern;
    logic             array_kept;
    logic [7:0]       array_source;

    // a rate-0 node's codeword is zero, so only a clone's merge takes the pattern
    assign codeword = {32{clone_merge}} & beta_pattern[32*p +: 32];
    assign small_pattern = {codeword[3:0], codeword[1:0], codeword[0]};

    always_comb begin
      for (int q = 0; q < 8; q++) begin
        source[q] = copying && select[8*p + q] && (q != p);
      end
      keep_own = !copying || select[8*p + p];
    end

    // The own term serves both a clone from itself and a merge, and a clear is folded into
    // the selects, so each bit is one and-or of eight terms.
    assign array_kept = !(merge_enable && array_clear);
    assign array_source = {8{array_kept}} & source;

    always_comb begin
      copied = {BITS{array_kept && keep_own}} & own_sum;
      for (int q = 0; q < 8; q++) begin
        copied = copied | ({BITS{array_source[q]}} & partial_sum[q]);
      end
    end

    for (genvar slot = 1; slot <= 3; slot++) begin : g_small
      localparam int SIZE = 1 << (slot - 1);
      localparam int OFFSET = SIZE - 1;

      logic       kept;
      logic [7:0] slot_source;

      assign kept = !(merge_enable && slot_clear[slot]);
      assign slot_source = {8{kept}} & source;

      always_comb begin
        small_copied[OFFSET +: SIZE] = {SIZE{kept && keep_own}} & own_small[OFFSET +: SIZE];
        for (int q = 0; q < 8; q++) begin
          small_copied[OFFSET +: SIZE] = small_copied[OFFSET +: SIZE]
                                         | ({SIZE{slot_source[q]}} & small_sum[q][OFFSET +: SIZE]);
        end
      end
    end

    if (p == 0) begin : g_load
      assign next_sum = (copied ^ (merge_select & {(BITS / 32){codeword}})) | row_load;
    end else begin : g_keep
      assign next_sum = copied ^ (merge_select & {(BITS / 32){codeword}});
    end

    assign small_next = small_copied ^ (small_select & small_pattern);

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (rst || merge_enable || (copying && !select[8*p + p])
                    || (p == 0 && load_enable != 4'd0)),
      .test_enable (test_enable),
      .gated_clock (gated_clock[p])
    );

    always_ff @(posedge gated_clock[p]) begin
      own_sum <= next_sum;
      own_small <= small_next;
    end

    assign partial_sum[p] = own_sum;
    assign small_sum[p] = own_small;

    // left-child codeword for the g step
    logic [3:0] beta_read;
    logic [3:0] beta_codeword;

    always_comb begin
      beta_read = 4'd0;
      for (int w = 0; w < WORDS; w++) begin
        beta_read = beta_read | ({4{word_select[w]}} & own_sum[4*w +: 4]);
      end
    end

    assign beta_codeword = codeword[4*beta_group[2:0] +: 4];

    always_ff @(posedge clk) begin
      beta_word[4*p +: 4] <= ({4{!beta_clear}} & beta_read) ^ (beta_merge & beta_codeword);
    end

    assign beta_small[7*p +: 7] = own_small & small_kept;
  end

  // a clone's merge never meets the next clone or a checkpoint copy
  always_ff @(posedge clk) begin
    if (!rst) begin
      merge_alone: assert (!(clone_merge && copying));
    end
  end

endmodule
