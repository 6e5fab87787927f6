module path_unit #(
  parameter int FG_UNITS = 4,
  parameter int CLONE_BITS = 169,
  parameter int LOOKAHEAD_BITS = 20
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_enable,

  input  logic                        fg_next_enable,
  input  logic                        fg_next_g,
  input  logic [3:0]                  fg_next_stage,
  input  logic                        fg_next_high,
  input  logic                        fg_next_first,
  input  logic [63:0]                 read_word,
  input  logic [3:0]                  beta_word,
  input  logic [6:0]                  beta_small,
  output logic [63:0]                 write_data,

  input  logic                        sort_compare,
  input  logic [1:0]                  node_kind,
  input  logic [2:0]                  node_stage,
  output logic [11:0]                 penalty_zero,
  output logic [11:0]                 penalty_one,
  output logic [17:0]                 next_cost,
  output logic                        next_keep,
  input  logic                        metric_select,
  input  logic                        totals_save,
  input  logic                        totals_restore,

  input  logic [7:0]                  clone_select,
  input  logic                        clone_bit,
  input  logic [8*CLONE_BITS-1:0]     clone_state_all,
  output logic [CLONE_BITS-1:0]       clone_state,
  input  logic [8*LOOKAHEAD_BITS-1:0] lookahead_all,
  output logic [LOOKAHEAD_BITS-1:0]   lookahead,

  output logic [7:0]                  beta_pattern,
  output logic [7:0]                  info_bits
);

  localparam logic [1:0] KIND_RATE0 = 2'd0;
  localparam logic [1:0] KIND_REPETITION = 2'd1;
  localparam logic [1:0] KIND_RATE1 = 2'd2;
  localparam logic [1:0] KIND_SPC = 2'd3;

  logic              gated_clock;

  logic              fg_enable;
  logic              fg_g;
  logic              fg_first;
  logic              operand_word;
  logic [1:0]        operand_lanes;
  logic signed [7:0] small_a [4];
  logic signed [7:0] small_b [4];
  logic              beta_small8;
  logic              beta_small4;
  logic              beta_small2;
  logic              write_llr8_low;
  logic              write_llr8_high;
  logic              write_llr4;
  logic              write_llr2;
  logic              write_llr1;
  logic              sort_rank;
  logic              penalty_prepare;
  logic              clone_enable;
  logic [2:0]        fork_index;
  logic [1:0]        leaf_kind;
  logic [2:0]        leaf_stage;
  logic [7:0]        leaf_valid;
  logic [2:0]        leaf_fold;
  logic              leaf_rate1;
  logic              leaf_spc;
  logic              leaf_repetition;

  logic signed [7:0] llr8 [8];
  logic signed [7:0] llr4 [4];
  logic signed [7:0] llr2 [2];
  logic signed [7:0] llr1;
  logic signed [7:0] result [4];

  logic signed [7:0] operand_a [4];
  logic signed [7:0] operand_b [4];
  logic              operand_beta [4];
  logic signed [7:0] fg_out [FG_UNITS];

  logic [6:0]        least_magnitude;
  logic [6:0]        second_magnitude;
  logic [6:0]        next_magnitude;
  logic [2:0]        order [8];
  logic [7:0]        decided;
  logic              parity_kept;
  logic              first_keep;
  logic              ahead [8][8];

  logic signed [7:0] node_llr [8];
  logic [7:0]        node_valid;
  logic [6:0]        magnitude [8];
  logic [7:0]        hard;
  logic [6:0]        magnitude8 [8];
  logic [6:0]        magnitude4 [4];
  logic [6:0]        magnitude2 [2];
  logic              lesser8 [8][8];
  logic              lesser4 [4][4];
  logic              lesser2;
  logic              lesser [8][8];
  logic [2:0]        rank [8];
  logic [1:0]        result_lanes;
  logic              result_valid;
  logic              result_first;
  logic [8:0]        word_negative;
  logic [8:0]        word_positive;
  logic [8:0]        held_negative;
  logic [8:0]        held_positive;
  logic              held_valid;
  logic              held_first;
  logic [13:0]       total_negative;
  logic [13:0]       total_positive;
  logic [13:0]       penalty_zero_total;
  logic [13:0]       penalty_one_total;
  logic [13:0]       kept_zero_total;
  logic [13:0]       kept_one_total;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (rst || fg_enable || result_valid || held_valid || sort_compare || sort_rank
                  || penalty_prepare || metric_select || clone_enable || totals_save
                  || totals_restore),
    .test_enable (test_enable),
    .gated_clock (gated_clock)
  );

  // local copies of the sequencer's controls, which it issues a cycle early
  always_ff @(posedge clk) begin
    if (rst) begin
      fg_enable <= 1'b0;
      sort_rank <= 1'b0;
      penalty_prepare <= 1'b0;
      clone_enable <= 1'b0;
    end else begin
      fg_enable <= fg_next_enable;
      sort_rank <= sort_compare;
      penalty_prepare <= sort_rank;
      clone_enable <= metric_select;
    end
  end

  // the leaf's kind and size are needed as issued only in the sort_compare cycle
  always_ff @(posedge clk) begin
    leaf_kind <= node_kind;
    leaf_stage <= node_stage;
    for (int j = 0; j < 8; j++) begin
      leaf_valid[j] <= (j < (1 << node_stage));
    end
    for (int l = 0; l < 3; l++) begin
      leaf_fold[l] <= (l < int'(node_stage));
    end
    leaf_rate1 <= (node_kind == KIND_RATE1);
    leaf_spc <= (node_kind == KIND_SPC);
    leaf_repetition <= (node_kind == KIND_REPETITION);
  end

  // the stage is decoded a cycle early, its selects reach every f/g operand and leaf register
  always_ff @(posedge clk) begin
    fg_g <= fg_next_g;
    fg_first <= fg_next_first;
    operand_word <= (fg_next_stage > 4'd3) || (fg_next_stage == 4'd0);
    beta_small8 <= (fg_next_stage == 4'd3);
    beta_small4 <= (fg_next_stage == 4'd2);
    beta_small2 <= (fg_next_stage == 4'd1);
    case (fg_next_stage)
      4'd2: operand_lanes <= 2'b01;
      4'd1: operand_lanes <= 2'b00;
      default: operand_lanes <= 2'b11;
    endcase
    write_llr8_low <= fg_next_enable && (fg_next_stage == 4'd4) && !fg_next_high;
    write_llr8_high <= fg_next_enable && (fg_next_stage == 4'd4) && fg_next_high;
    write_llr4 <= fg_next_enable && (fg_next_stage == 4'd3);
    write_llr2 <= fg_next_enable && (fg_next_stage == 4'd2);
    write_llr1 <= fg_next_enable && (fg_next_stage == 4'd1);
  end

  // fork count of the leaf, the first SPC fork is t = 1
  always_ff @(posedge clk) begin
    if (rst) begin
      fork_index <= 3'd0;
    end else if (sort_compare) begin
      fork_index <= (node_kind == KIND_SPC) ? 3'd1 : 3'd0;
    end else if (clone_enable) begin
      fork_index <= fork_index + 3'd1;
    end
  end

  // A register step's operands are taken from the leaf registers a cycle ahead, when no
  // write changes them, and the crossbar word is zero in its f/g cycle. Either source then
  // reaches the f/g units through one or gate. The partial sums may still change then, so
  // they are selected in the f/g cycle.
  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      small_a[q] <= 8'sd0;
      small_b[q] <= 8'sd0;
    end
    case (fg_next_stage)
      4'd3: begin
        for (int q = 0; q < 4; q++) begin
          small_a[q] <= llr8[q];
          small_b[q] <= llr8[q + 4];
        end
      end
      4'd2: begin
        for (int q = 0; q < 2; q++) begin
          small_a[q] <= llr4[q];
          small_b[q] <= llr4[q + 2];
        end
      end
      4'd1: begin
        small_a[0] <= llr2[0];
        small_b[0] <= llr2[1];
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (!rst && write_llr4) begin
        operands_of_eight: assert (small_a[q] == llr8[q] && small_b[q] == llr8[q + 4]);
      end
      if (!rst && write_llr2 && q < 2) begin
        operands_of_four: assert (small_a[q] == llr4[q] && small_b[q] == llr4[q + 2]);
      end
    end
    if (!rst && write_llr1) begin
      operands_of_two: assert (small_a[0] == llr2[0] && small_b[0] == llr2[1]);
    end
  end

  // f/g operands by parent size
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      operand_a[q] = read_word[8*q +: 8] | small_a[q];
      operand_b[q] = read_word[32 + 8*q +: 8] | small_b[q];
      operand_beta[q] = (operand_word && beta_word[q]) || (beta_small8 && beta_small[3 + q]);
    end
    for (int q = 0; q < 2; q++) begin
      operand_beta[q] = operand_beta[q] || (beta_small4 && beta_small[1 + q]);
    end
    operand_beta[0] = operand_beta[0] || (beta_small2 && beta_small[0]);
  end

  for (genvar q = 0; q < FG_UNITS; q++) begin : g_fg
    fg_unit u_fg_unit (
      .mode_g  (fg_g),
      .beta    (operand_beta[q]),
      .alpha_a (operand_a[q]),
      .alpha_b (operand_b[q]),
      .result  (fg_out[q])
    );
  end

  // node LLRs of a leaf up to size 8, unused positions sort last
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      node_valid[j] = (j < (1 << node_stage));
      case (node_stage)
        3'd0: node_llr[j] = (j == 0) ? llr1 : 8'sd127;
        3'd1: node_llr[j] = (j < 2) ? llr2[j % 2] : 8'sd127;
        3'd2: node_llr[j] = (j < 4) ? llr4[j % 4] : 8'sd127;
        default: node_llr[j] = llr8[j];
      endcase
      hard[j] = node_valid[j] && node_llr[j][7];
    end
  end

  // The sort compares every register size and selects by the issued stage last, which
  // arrives late from the sequencer. An unused position holds 127 and loses every compare.
  function automatic logic [6:0] absolute(input logic signed [7:0] value);
    absolute = value[7] ? 7'(-value) : value[6:0];
  endfunction

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      magnitude8[j] = absolute(llr8[j]);
    end
    for (int j = 0; j < 4; j++) begin
      magnitude4[j] = absolute(llr4[j]);
    end
    for (int j = 0; j < 2; j++) begin
      magnitude2[j] = absolute(llr2[j]);
    end
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        lesser8[i][j] = 1'b1;
        lesser[i][j] = 1'b1;
      end
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        lesser4[i][j] = 1'b1;
      end
    end
    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        lesser8[i][j] = (magnitude8[i] <= magnitude8[j]);
      end
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        lesser4[i][j] = (magnitude4[i] <= magnitude4[j]);
      end
    end
    lesser2 = (magnitude2[0] <= magnitude2[1]);
    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        case (node_stage)
          3'd0: lesser[i][j] = 1'b1;
          3'd1: lesser[i][j] = (j < 2) ? lesser2 : 1'b1;
          3'd2: lesser[i][j] = (j < 4) ? lesser4[i % 4][j % 4] : 1'b1;
          default: lesser[i][j] = lesser8[i][j];
        endcase
      end
    end
  end

  // magnitudes by the registered leaf size, for the cycles after the sort
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      case (leaf_stage)
        3'd0: magnitude[j] = (j == 0) ? absolute(llr1) : 7'd127;
        3'd1: magnitude[j] = (j < 2) ? magnitude2[j % 2] : 7'd127;
        3'd2: magnitude[j] = (j < 4) ? magnitude4[j % 4] : 7'd127;
        default: magnitude[j] = magnitude8[j];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && (sort_rank || metric_select)) begin
      leaf_size_held: assert (leaf_stage == node_stage);
    end
    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        if (!rst && sort_compare) begin
          compare_by_size: assert (lesser[i][j] == (absolute(node_llr[i]) <= absolute(node_llr[j])));
        end
      end
    end
  end

  // penalty sums of the child, one word a cycle: lane sums, then the running total
  // Lane 0 takes part at every size, lane 1 from size 2 and lanes 2 and 3 from size 4, so
  // the lane flags are two registers with no copies or constants.
  always_comb begin
    word_negative = 9'd0;
    word_positive = 9'd0;
    for (int q = 0; q < 4; q++) begin
      logic active;
      active = (q == 0) || result_lanes[q / 2];
      if (active && result[q][7]) begin
        word_negative = word_negative + {2'd0, ~result[q][6:0]} + 9'd1;
      end
      if (active && !result[q][7]) begin
        word_positive = word_positive + {2'd0, result[q][6:0]};
      end
    end
  end

  assign total_negative = (held_first ? 14'd0 : penalty_zero_total) + {5'd0, held_negative};
  assign total_positive = (held_first ? 14'd0 : penalty_one_total) + {5'd0, held_positive};

  // ranks by magnitude, ties to the lower position
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      rank[j] = 3'd0;
      for (int i = 0; i < 8; i++) begin
        if (i < j) begin
          rank[j] = rank[j] + {2'd0, ahead[i][j]};
        end else if (i > j) begin
          rank[j] = rank[j] + {2'd0, !ahead[j][i]};
        end
      end
    end
  end

  assign write_data = {result[3], result[2], result[1], result[0], result[3], result[2], result[1], result[0]};

  // penalties of the next fork for either decision of this fork
  // They are registered a cycle ahead of cycle B, so that cycle B only selects. In a clone
  // cycle they come from the parent's lookahead, which cycle B took one fork further on with
  // the same multiplexers. The forks in between never touch the bits that it reads.
  logic [2:0]  next_index;
  logic [8:0]  next_up;
  logic [8:0]  next_down;
  logic        next_parity;
  logic [8:0]  fork_up;
  logic [8:0]  fork_down;
  logic        fork_keep;
  logic        fork_parity;
  logic [LOOKAHEAD_BITS-1:0] source_lookahead;

  assign next_index = fork_index + 3'd1;

  // The next magnitude is kept from the sort, cycle B looks up the one after it through the
  // order, so a clone needs no magnitude but the least.
  logic [6:0] later_magnitude;

  assign later_magnitude = magnitude[order[fork_index + 3'd2]];

  // Both lookaheads are formed and metric_select, which reaches every unit late, picks one
  // at the end.
  always_comb begin
    logic [8:0] later_fork_up;
    logic [8:0] later_fork_down;
    logic [8:0] next_fork_up;
    logic [8:0] next_fork_down;
    logic       later_fork_keep;
    logic       next_fork_keep;
    if (leaf_kind == KIND_SPC) begin
      later_fork_up = {2'd0, later_magnitude} + {2'd0, least_magnitude};
      later_fork_down = {2'd0, later_magnitude} - {2'd0, least_magnitude};
      next_fork_up = {2'd0, next_magnitude} + {2'd0, least_magnitude};
      next_fork_down = {2'd0, next_magnitude} - {2'd0, least_magnitude};
    end else begin
      later_fork_up = {2'd0, later_magnitude};
      later_fork_down = {2'd0, later_magnitude};
      next_fork_up = {2'd0, next_magnitude};
      next_fork_down = {2'd0, next_magnitude};
    end
    later_fork_keep = decided[order[fork_index + 3'd2]];
    next_fork_keep = decided[order[next_index]];
    fork_up = metric_select ? later_fork_up : next_fork_up;
    fork_down = metric_select ? later_fork_down : next_fork_down;
    fork_keep = metric_select ? later_fork_keep : next_fork_keep;
    fork_parity = parity_kept ^ decided[order[fork_index]] ^ (metric_select && next_fork_keep);
  end

  always_ff @(posedge clk) begin
    lookahead <= {fork_parity, fork_keep, fork_down, fork_up};
  end

  always_comb begin
    source_lookahead = '0;
    for (int q = 0; q < 8; q++) begin
      source_lookahead = source_lookahead
                         | ({LOOKAHEAD_BITS{clone_select[q]}} & lookahead_all[LOOKAHEAD_BITS*q +: LOOKAHEAD_BITS]);
    end
  end

  always_ff @(posedge clk) begin
    if (clone_enable) begin
      {next_parity, next_keep, next_down, next_up} <= source_lookahead ^ {clone_bit, 19'd0};
    end else begin
      {next_parity, next_keep, next_down, next_up} <= {fork_parity, fork_keep, fork_down, fork_up};
    end
  end

  // cost of flipping the next fork's bit after either decision of this one, the sorter
  // charges it to the decision opposite to next_keep
  always_comb begin
    for (int u = 0; u < 2; u++) begin
      next_cost[9*u +: 9] = (next_parity ^ 1'(u)) ? next_up : next_down;
    end
  end

  // clone source
  logic [CLONE_BITS-1:0] source;
  logic signed [7:0]     source_llr8 [8];
  logic signed [7:0]     source_llr4 [4];
  logic signed [7:0]     source_llr2 [2];
  logic signed [7:0]     source_llr1;
  logic [6:0]            source_least;
  logic [2:0]            source_order [8];
  logic [7:0]            source_decided [2];
  logic                  source_parity_kept [2];
  logic [7:0]            cloned_decided;
  logic                  cloned_parity_kept;

  always_comb begin
    source = '0;
    for (int q = 0; q < 8; q++) begin
      source = source | ({CLONE_BITS{clone_select[q]}} & clone_state_all[CLONE_BITS*q +: CLONE_BITS]);
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      source_llr8[j] = source[8*j +: 8];
      source_order[j] = source[120 + 3*j +: 3];
    end
    for (int j = 0; j < 4; j++) begin
      source_llr4[j] = source[64 + 8*j +: 8];
    end
    for (int j = 0; j < 2; j++) begin
      source_llr2[j] = source[96 + 8*j +: 8];
    end
    source_llr1 = source[112 +: 8];
    source_decided[0] = source[144 +: 8];
    source_decided[1] = source[152 +: 8];
    source_parity_kept[0] = source[160];
    source_parity_kept[1] = source[161];
    source_least = source[162 +: 7];
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      clone_state[8*j +: 8] = llr8[j];
      clone_state[120 + 3*j +: 3] = order[j];
    end
    for (int j = 0; j < 4; j++) begin
      clone_state[64 + 8*j +: 8] = llr4[j];
    end
    for (int j = 0; j < 2; j++) begin
      clone_state[96 + 8*j +: 8] = llr2[j];
    end
    clone_state[112 +: 8] = llr1;
    clone_state[144 +: 8] = child_decided[0];
    clone_state[152 +: 8] = child_decided[1];
    clone_state[160] = child_parity_kept[0];
    clone_state[161] = child_parity_kept[1];
    clone_state[162 +: 7] = least_magnitude;
  end

  // decision of this fork applied to this path's codeword, for either bit
  // The codewords are registered in cycle B, when nothing changes the state they come
  // from, so that the clone cycle only selects the parent's.
  logic [7:0] fork_decided [2];
  logic       fork_parity_kept [2];
  logic [7:0] child_decided [2];
  logic       child_parity_kept [2];

  always_comb begin
    logic keep;
    keep = decided[order[fork_index]];
    for (int u = 0; u < 2; u++) begin
      fork_decided[u] = decided;
      fork_parity_kept[u] = parity_kept;
      case (leaf_kind)
        KIND_RATE0: begin
          fork_decided[u] = 8'd0;
        end
        KIND_REPETITION: begin
          fork_decided[u] = {8{1'(u)}};
        end
        KIND_RATE1: begin
          fork_decided[u][order[fork_index]] = 1'(u);
        end
        default: begin
          fork_decided[u][order[fork_index]] = 1'(u);
          if (1'(u) != keep) begin
            fork_decided[u][order[0]] = !decided[order[0]];
            fork_parity_kept[u] = !parity_kept;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gated_clock) begin
    if (metric_select) begin
      child_decided <= fork_decided;
      child_parity_kept <= fork_parity_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && clone_enable) begin
      children_held: assert (child_decided == fork_decided && child_parity_kept == fork_parity_kept);
    end
  end

  assign cloned_decided = source_decided[clone_bit];
  assign cloned_parity_kept = source_parity_kept[clone_bit];

  // small-node LLR registers and f/g output word
  always_ff @(posedge gated_clock) begin
    if (clone_enable) begin
      llr8 <= source_llr8;
      llr4 <= source_llr4;
      llr2 <= source_llr2;
      llr1 <= source_llr1;
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (write_llr8_low) begin
          llr8[q] <= fg_out[q];
        end
        if (write_llr8_high) begin
          llr8[4 + q] <= fg_out[q];
        end
        if (write_llr4) begin
          llr4[q] <= fg_out[q];
        end
      end
      for (int q = 0; q < 2; q++) begin
        if (write_llr2) begin
          llr2[q] <= fg_out[q];
        end
      end
      if (write_llr1) begin
        llr1 <= fg_out[0];
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (fg_enable) begin
      for (int q = 0; q < 4; q++) begin
        result[q] <= fg_out[q];
      end
      result_lanes <= operand_lanes;
      result_first <= fg_first;
    end
    if (result_valid) begin
      held_negative <= word_negative;
      held_positive <= word_positive;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (rst) begin
      result_valid <= 1'b0;
      held_valid <= 1'b0;
      held_first <= 1'b0;
    end else begin
      result_valid <= fg_enable;
      held_valid <= result_valid;
      held_first <= result_first;
    end
  end

  // penalty registers: running totals during a step, leaf penalties otherwise
  // The saturated copies for the sorter are registers too, which keeps the saturation out
  // of cycle A.
  function automatic logic [11:0] saturate(input logic [13:0] total);
    saturate = (total[13:12] != 2'd0) ? 12'hfff : total[11:0];
  endfunction

  // The penalties of a leaf's later forks are kept in the sorter, and these registers are
  // cleared for them.
  always_ff @(posedge gated_clock) begin
    if (metric_select) begin
      penalty_zero <= 12'd0;
      penalty_one <= 12'd0;
    end else if (held_valid) begin
      penalty_zero_total <= total_negative;
      penalty_one_total <= total_positive;
      penalty_zero <= saturate(total_negative);
      penalty_one <= saturate(total_positive);
    end else if (penalty_prepare) begin
      logic       keep;
      logic [8:0] keep_cost;
      logic [8:0] flip_cost;
      keep = first_keep;
      if (leaf_kind == KIND_SPC) begin
        keep_cost = parity_kept ? 9'd0 : {2'd0, least_magnitude};
        flip_cost = parity_kept ? ({2'd0, second_magnitude} + {2'd0, least_magnitude})
                                : {2'd0, second_magnitude};
      end else begin
        keep_cost = 9'd0;
        flip_cost = {2'd0, least_magnitude};
      end
      penalty_zero_total <= {5'd0, keep ? flip_cost : keep_cost};
      penalty_one_total <= {5'd0, keep ? keep_cost : flip_cost};
      penalty_zero <= {3'd0, keep ? flip_cost : keep_cost};
      penalty_one <= {3'd0, keep ? keep_cost : flip_cost};
    end else if (totals_restore) begin
      penalty_zero_total <= kept_zero_total;
      penalty_one_total <= kept_one_total;
      penalty_zero <= saturate(kept_zero_total);
      penalty_one <= saturate(kept_one_total);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      select_after_totals: assert (!(metric_select && held_valid));
    end
    if (!rst && penalty_prepare) begin
      keep_of_first_fork: assert (first_keep == decided[order[fork_index]]);
    end
  end

  // totals of the checkpoint node, which the resumed decode may treat as rate-0 or repetition
  always_ff @(posedge gated_clock) begin
    if (totals_save) begin
      kept_zero_total <= penalty_zero_total;
      kept_one_total <= penalty_one_total;
    end
  end

  // leaf sort and codeword state
  // Reset clears the order. A rate-0 or repetition clone ignores it, but the netlist's clone
  // multiplexer for decided passes an unknown order on in four-state simulation.
  always_ff @(posedge gated_clock) begin
    if (rst) begin
      for (int t = 0; t < 8; t++) begin
        order[t] <= 3'd0;
      end
    end else if (sort_compare) begin
      for (int i = 0; i < 8; i++) begin
        for (int j = i + 1; j < 8; j++) begin
          ahead[i][j] <= lesser[i][j];
        end
      end
      decided <= hard;
    end else if (sort_rank) begin
      logic       parity;
      logic [2:0] sorted [8];
      logic [6:0] least_value;
      logic [6:0] second_value;
      logic [6:0] next_value;
      logic       keep_value;
      // the ranks are a permutation, so every select is an and-or
      parity = ^decided;
      least_value = 7'd0;
      second_value = 7'd0;
      next_value = 7'd0;
      keep_value = 1'b0;
      for (int t = 0; t < 8; t++) begin
        sorted[t] = 3'd0;
      end
      for (int j = 0; j < 8; j++) begin
        for (int t = 0; t < 8; t++) begin
          sorted[t] = sorted[t] | ({3{rank[j] == 3'(t)}} & 3'(j));
        end
        least_value = least_value | ({7{rank[j] == 3'd0}} & magnitude[j]);
        second_value = second_value | ({7{rank[j] == 3'd1}} & magnitude[j]);
        next_value = next_value | ({7{rank[j] == next_index}} & magnitude[j]);
        keep_value = keep_value || ((rank[j] == 3'(fork_index)) && decided[j]);
      end
      order <= sorted;
      least_magnitude <= least_value;
      second_magnitude <= second_value;
      next_magnitude <= next_value;
      first_keep <= keep_value;
      if (leaf_kind == KIND_SPC) begin
        decided[sorted[0]] <= decided[sorted[0]] ^ parity;
        parity_kept <= !parity;
      end else begin
        parity_kept <= 1'b1;
      end
    end else if (clone_enable) begin
      least_magnitude <= source_least;
      order <= source_order;
      decided <= cloned_decided;
      parity_kept <= cloned_parity_kept;
      for (int i = 0; i < 8; i++) begin
        beta_pattern[i] <= cloned_decided[3'(i) & leaf_fold];
      end
    end
  end

  // The codeword pattern for the partial sums is registered by the clone, because the
  // merge in the cycle after it spreads each bit over a whole row of partial sums.
  logic cloned;

  always_ff @(posedge clk) begin
    cloned <= !rst && clone_enable;
    for (int i = 0; i < 8; i++) begin
      if (cloned) begin
        pattern_cloned: assert (beta_pattern[i] == decided[3'(i) & leaf_fold]);
      end
    end
  end

  // information bits of the finished leaf, by its size and kind decoded into registers
  logic [7:0] transformed;

  always_comb begin
    transformed = decided & leaf_valid;
    for (int l = 0; l < 3; l++) begin
      for (int i = 0; i < 8; i++) begin
        if ((i & (1 << l)) == 0) begin
          transformed[i] = transformed[i] ^ (leaf_fold[l] && transformed[i | (1 << l)]);
        end
      end
    end
    info_bits = ({8{leaf_rate1}} & transformed) | ({8{leaf_spc}} & {1'b0, transformed[7:1]})
                | {7'd0, leaf_repetition && decided[0]};
  end

endmodule
