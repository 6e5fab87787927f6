module path_unit #(
  parameter int FG_UNITS = 4,
  parameter int NODE_BITS = 128,
  parameter int FORK_BITS = 84,
  parameter int LIST_BITS = 26,
  parameter int LOOKAHEAD_BITS = 17
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_enable,

  input  logic                      data_next,
  input  logic                      data_next_forward,
  input  logic                      data_next_reread,
  input  logic                      data_next_upper,
  input  logic [63:0]               read_word,

  input  logic                      step_next,
  input  logic [1:0]                step_next_size,
  input  logic                      step_next_g,
  input  logic                      step_next_merged,
  input  logic [6:0]                beta_small,
  input  logic [6:0]                small_merge,

  input  logic                      select_next,
  input  logic                      select_next_g,
  input  logic                      select_next_beta_zero,
  input  logic                      select_next_merged,
  input  logic                      select_next_wide,
  input  logic                      select_next_load,
  input  logic                      select_next_high,
  input  logic [3:0]                beta_word,
  output logic [63:0]               write_data,

  input  logic                      acc_next,
  input  logic [2:0]                acc_next_source,
  input  logic                      acc_next_first,
  input  logic                      sel_next,
  input  logic [2:0]                sel_next_source,
  input  logic                      sel_next_first,
  input  logic [2:0]                sel_next_word,
  input  logic [2:0]                sel_next_stage,

  input  logic                      prepare_next,
  input  logic [1:0]                prepare_next_kind,
  input  logic [2:0]                prepare_next_stage,
  output logic [11:0]               penalty_zero,
  output logic [11:0]               penalty_one,
  output logic [17:0]               next_cost,
  output logic                      next_keep,
  input  logic                      metric_select,
  input  logic                      metric_last,
  input  logic                      fold_next,
  input  logic [1:0]                fold_next_size,
  input  logic                      totals_save,
  input  logic                      totals_restore,

  input  logic [7:0]                clone_select,
  input  logic [7:0]                origin_select,
  input  logic [7:0]                path_origin,
  input  logic                      clone_bit,
  input  logic [8*NODE_BITS-1:0]    node_state_all,
  output logic [NODE_BITS-1:0]      node_state,
  input  logic [8*FORK_BITS-1:0]    fork_state_all,
  output logic [FORK_BITS-1:0]      fork_state,
  input  logic [8*LIST_BITS-1:0]    list_state_all,
  output logic [LIST_BITS-1:0]      list_state,

  output logic [31:0]               node_codeword,
  input  logic [1:0]                info_chunk,
  output logic [7:0]                info_bits
);

  localparam logic [1:0] KIND_RATE0 = 2'd0;
  localparam logic [1:0] KIND_ACC = 2'd1;
  localparam logic [1:0] KIND_SPC = 2'd3;

  localparam logic [2:0] SOURCE_SELECT = 3'd0;
  localparam logic [2:0] SOURCE_LLR1 = 3'd1;
  localparam logic [2:0] SOURCE_LLR2 = 3'd2;
  localparam logic [2:0] SOURCE_LLR4 = 3'd3;
  localparam logic [2:0] SOURCE_LLR8 = 3'd4;
  localparam logic [2:0] SOURCE_HELD = 3'd5;

  logic              held_clock;
  logic              write_clock;
  logic [4:0]        node_clock;
  logic              spare_clock;
  logic              acc_clock;
  logic              totals_clock;
  logic              kept_clock;
  logic              staged_clock;
  logic              list_clock;
  logic              codeword_clock;
  logic              fork_clock;
  logic              flip_clock;

  // registered controls
  logic              data_valid;
  logic              data_forward;
  logic              data_reread;
  logic              data_upper;
  logic              step_valid;
  logic [1:0]        step_size;
  logic              step_g;
  logic              step_merged;
  logic              select_valid;
  logic              select_g;
  logic              select_beta_zero;
  logic              select_merged;
  logic              select_wide;
  logic              select_load;
  logic              select_high;
  logic              acc_valid;
  logic [2:0]        acc_source;
  logic              acc_first;
  logic              sel_valid;
  logic [2:0]        sel_source;
  logic              sel_first;
  logic [2:0]        sel_word;
  logic [2:0]        sel_stage;
  logic              prepare;
  logic [1:0]        prepare_kind;
  logic [2:0]        prepare_stage;
  logic              clone_enable;
  logic              clone_last;
  logic              fold;
  logic [1:0]        fold_size;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
      step_valid <= 1'b0;
      select_valid <= 1'b0;
      acc_valid <= 1'b0;
      sel_valid <= 1'b0;
      prepare <= 1'b0;
      clone_enable <= 1'b0;
      clone_last <= 1'b0;
      fold <= 1'b0;
    end else begin
      data_valid <= data_next;
      step_valid <= step_next;
      select_valid <= select_next;
      acc_valid <= acc_next;
      sel_valid <= sel_next;
      prepare <= prepare_next;
      clone_enable <= metric_select;
      clone_last <= metric_select && metric_last;
      fold <= metric_select && metric_last && fold_next;
    end
  end

  always_ff @(posedge clk) begin
    data_forward <= data_next_forward;
    data_reread <= data_next_reread;
    data_upper <= data_next_upper;
    step_size <= step_next_size;
    step_g <= step_next_g;
    step_merged <= step_next_merged;
    select_g <= select_next_g;
    select_beta_zero <= select_next_beta_zero;
    select_merged <= select_next_merged;
    select_wide <= select_next_wide;
    select_load <= select_next_load;
    select_high <= select_next_high;
    acc_source <= acc_next_source;
    acc_first <= acc_next_first;
    sel_source <= sel_next_source;
    sel_first <= sel_next_first;
    sel_word <= sel_next_word;
    sel_stage <= sel_next_stage;
    prepare_kind <= prepare_next_kind;
    prepare_stage <= prepare_next_stage;
    fold_size <= fold_next_size;
  end

  // node state
  logic signed [7:0] llr8 [8];
  logic signed [7:0] llr4 [4];
  logic signed [7:0] llr2 [2];
  logic signed [7:0] llr1;
  logic signed [7:0] spare_lane;

  // select register: f and both signs of g of every lane
  logic signed [7:0] held_f [4];
  logic signed [7:0] held_plus [4];
  logic signed [7:0] held_minus [4];
  logic [3:0]        held_lanes;
  logic [31:0]       write_word;

  // selection and fork state
  logic [6:0]        list_magnitude [8];
  logic [4:0]        list_position [8];
  logic [7:0]        list_hard;
  logic [7:0]        list_valid;
  logic [6:0]        staged_magnitude [8];
  logic [7:0]        staged_hard;
  logic [7:0]        staged_valid;
  logic              staged_register;
  logic              staged_first;
  logic [2:0]        staged_word;
  logic [2:0]        staged_stage;
  logic              staged_merge;
  logic              parity;
  logic [31:0]       codeword;
  logic [31:0]       pattern;
  logic              parity_kept;
  logic [2:0]        fork_index;
  logic [1:0]        node_kind;
  logic [2:0]        node_stage;
  logic [8:0]        next_up;
  logic [8:0]        next_down;
  logic              next_parity;
  logic [31:0]       flip_mask;
  logic              flip_keep;
  logic              flip_spc;
  logic [LOOKAHEAD_BITS-1:0] lookahead;

  // accumulators
  logic              held_valid;
  logic              held_first;
  logic [13:0]       total_negative;
  logic [13:0]       total_positive;
  logic [13:0]       kept_negative;
  logic [13:0]       kept_positive;

  // clock gates, one for each group of registers that loads together, so that no flop
  // needs a hold multiplexer
  logic [4:0] node_load;
  logic       select_low;
  logic       select_high_load;
  logic [3:1] fold_step;
  logic [9:0] group_enable;
  logic [9:0] group_clock;

  always_comb begin
    select_low = select_valid && select_load && !select_high;
    select_high_load = select_valid && select_load && select_high;
    for (int size = 1; size <= 3; size++) begin
      fold_step[size] = step_valid && step_merged && step_size == 2'(size);
    end
    node_load[0] = clone_last || select_low || fold_step[3];
    node_load[1] = clone_last || select_high_load;
    node_load[2] = clone_last || (step_valid && step_size == 2'd3) || select_low || fold_step[2];
    node_load[3] = clone_last || (step_valid && step_size == 2'd2) || select_high_load || fold_step[1];
    node_load[4] = clone_last || (step_valid && step_size == 2'd1) || select_high_load;
  end

  // select register, write register, accumulator rows, totals, kept totals, staged stream,
  // selection list, codeword, fork state, flip mask
  always_comb begin
    group_enable[9] = data_valid || (step_valid && step_merged);
    group_enable[8] = select_valid;
    group_enable[7] = acc_valid;
    group_enable[6] = held_valid || totals_restore;
    group_enable[5] = totals_save;
    group_enable[4] = sel_valid;
    group_enable[3] = staged_merge;
    group_enable[2] = staged_merge || clone_enable
                      || (prepare && (prepare_kind == KIND_SPC || prepare_kind == KIND_ACC));
    group_enable[1] = prepare || clone_enable;
    group_enable[0] = metric_select;
  end

  for (genvar g = 0; g < 10; g++) begin : g_group_gate
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (rst || group_enable[g]),
      .test_enable (test_enable),
      .gated_clock (group_clock[g])
    );
  end

  assign {held_clock, write_clock, acc_clock, totals_clock, kept_clock, staged_clock, list_clock,
          codeword_clock, fork_clock, flip_clock} = group_clock;

  for (genvar r = 0; r < 5; r++) begin : g_node_gate
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (rst || node_load[r]),
      .test_enable (test_enable),
      .gated_clock (node_clock[r])
    );
  end

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (rst || select_high_load),
    .test_enable (test_enable),
    .gated_clock (spare_clock)
  );

  // f/g operands: a memory word in its data stage, or the node registers of a register step
  // A word read in the cycle in which its high half is still in the write register takes
  // that half from the register. The resume re-read passes one half through f with +127.
  logic signed [7:0] operand_a [4];
  logic signed [7:0] operand_b [4];
  logic signed [7:0] out_f [FG_UNITS];
  logic signed [7:0] out_plus [FG_UNITS];
  logic signed [7:0] out_minus [FG_UNITS];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic signed [7:0] low;
      logic signed [7:0] high;
      low = read_word[8*q +: 8];
      high = data_forward ? write_word[8*q +: 8] : read_word[32 + 8*q +: 8];
      operand_a[q] = 8'sd0;
      operand_b[q] = 8'sd0;
      if (data_valid) begin
        operand_a[q] = data_reread ? 8'sd127 : low;
        operand_b[q] = (data_reread && !data_upper) ? low : high;
      end else begin
        case (step_size)
          2'd3: begin
            operand_a[q] = llr8[q];
            operand_b[q] = llr8[q + 4];
          end
          2'd2: begin
            operand_a[q] = llr4[q % 2];
            operand_b[q] = llr4[q % 2 + 2];
          end
          default: begin
            operand_a[q] = llr2[0];
            operand_b[q] = llr2[1];
          end
        endcase
      end
    end
  end

  for (genvar q = 0; q < FG_UNITS; q++) begin : g_fg
    fg_unit u_fg_unit (
      .alpha_a (operand_a[q]),
      .alpha_b (operand_b[q]),
      .f       (out_f[q]),
      .plus    (out_plus[q]),
      .minus   (out_minus[q])
    );
  end

  // register step: beta of the step's own size from the partial sums
  logic       step_beta [4];
  logic [6:0] small_beta;
  logic signed [7:0] step_out [4];

  // the small slots' bits with a merge of this cycle, which comes from this path's codeword
  assign small_beta = beta_small ^ (small_merge & {codeword[3:0], codeword[1:0], codeword[0]});

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      case (step_size)
        2'd3: step_beta[q] = small_beta[3 + q];
        2'd2: step_beta[q] = small_beta[1 + (q % 2)];
        default: step_beta[q] = small_beta[0];
      endcase
      step_out[q] = !step_g ? out_f[q] : (step_beta[q] ? out_minus[q] : out_plus[q]);
    end
  end

  // select stage
  logic signed [7:0] select_out [4];
  logic signed [7:0] acc_in [4];
  logic signed [7:0] sel_in [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic beta;
      beta = select_g && !select_beta_zero && !select_merged && beta_word[q];
      select_out[q] = (select_g || select_merged) ? (beta ? held_minus[q] : held_plus[q]) : held_f[q];
      acc_in[q] = select_merged ? held_f[q] : select_out[q];
      sel_in[q] = (select_merged && !select_wide) ? held_f[q] : select_out[q];
    end
  end

  always_ff @(posedge held_clock) begin
    for (int q = 0; q < 4; q++) begin
      held_f[q] <= out_f[q];
      held_plus[q] <= out_plus[q];
      held_minus[q] <= out_minus[q];
    end
    if (step_valid && step_merged) begin
      case (step_size)
        2'd3: held_lanes <= 4'b1111;
        2'd2: held_lanes <= 4'b0011;
        default: held_lanes <= 4'b0001;
      endcase
    end
  end

  always_ff @(posedge write_clock) begin
    for (int q = 0; q < 4; q++) begin
      write_word[8*q +: 8] <= select_out[q];
    end
  end

  // the half word goes to both halves, and the write mask picks one
  assign write_data = {write_word, write_word};

  // node registers: loaded by the select stage of a parent of 16, by register steps, and
  // from the origin path in the clone of a node's last fork
  logic signed [7:0] origin_llr8 [8];
  logic signed [7:0] origin_llr4 [4];
  logic signed [7:0] origin_llr2 [2];
  logic signed [7:0] origin_llr1;
  logic signed [7:0] origin_spare;
  logic signed [7:0] origin_minus [8];
  logic [NODE_BITS-1:0] origin_state;

  always_comb begin
    origin_state = '0;
    for (int q = 0; q < 8; q++) begin
      origin_state = origin_state | ({NODE_BITS{origin_select[q]}} & node_state_all[NODE_BITS*q +: NODE_BITS]);
    end
    for (int j = 0; j < 8; j++) begin
      origin_llr8[j] = origin_state[8*j +: 8];
    end
    for (int j = 0; j < 4; j++) begin
      origin_llr4[j] = origin_state[64 + 8*j +: 8];
    end
    for (int j = 0; j < 2; j++) begin
      origin_llr2[j] = origin_state[96 + 8*j +: 8];
    end
    origin_llr1 = origin_state[112 +: 8];
    origin_spare = origin_state[120 +: 8];
    origin_minus = '{origin_llr4[0], origin_llr4[1], origin_llr4[2], origin_llr4[3],
                     origin_llr2[0], origin_llr2[1], origin_llr1, origin_spare};
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      node_state[8*j +: 8] = llr8[j];
    end
    for (int j = 0; j < 4; j++) begin
      node_state[64 + 8*j +: 8] = llr4[j];
    end
    for (int j = 0; j < 2; j++) begin
      node_state[96 + 8*j +: 8] = llr2[j];
    end
    node_state[112 +: 8] = llr1;
    node_state[120 +: 8] = spare_lane;
  end

  // A folded right child takes, lane by lane, the sign that the new path's codeword bit
  // picks, which is the pattern of this clone.
  // The sign-1 values of a pass that forms both children are kept in the registers that no
  // node needs until that clone: those of the parent that the pass reads, and for a parent
  // of 16 the registers below the child of 8 and one spare lane. A merged register step
  // writes them only then, because a plain step's parent is read again by its G step. The
  // pass comes just before its special left child, which loads no register.
  // The loads of one register never meet, so each register's input is one and-or of its
  // sources, which keeps the f/g outputs one gate level from the register. The pattern bit
  // comes late from the parent's fork state, so it picks the sign last.
  logic [3:0] fold_clone;
  logic [3:1] load_step;

  always_comb begin
    for (int size = 0; size <= 3; size++) begin
      fold_clone[size] = clone_last && fold && fold_size == 2'(size);
    end
    for (int size = 1; size <= 3; size++) begin
      load_step[size] = step_valid && step_size == 2'(size);
    end
  end

  function automatic logic signed [7:0] pick(input logic select, input logic signed [7:0] value);
    pick = {8{select}} & value;
  endfunction

  for (genvar j = 0; j < 8; j++) begin : g_llr8
    logic signed [7:0] lane;
    logic signed [7:0] loaded;

    if (j < 4) begin : g_low
      assign loaded = pick(clone_last, origin_llr8[j]) | pick(fold_step[3], out_minus[j])
                      | pick(!clone_last && !fold_step[3], select_out[j]);
    end else begin : g_high
      assign loaded = clone_last ? origin_llr8[j] : select_out[j % 4];
    end

    always_ff @(posedge node_clock[j / 4]) begin
      lane <= (pattern[j] && fold_clone[3]) ? origin_minus[j] : loaded;
    end

    assign llr8[j] = lane;
  end

  always_ff @(posedge node_clock[2]) begin
    for (int j = 0; j < 4; j++) begin
      logic signed [7:0] loaded;
      loaded = pick(clone_last, origin_llr4[j])
               | pick(load_step[3], step_merged ? out_plus[j] : step_out[j])
               | pick(fold_step[2], out_minus[j]) | pick(select_low, held_minus[j]);
      llr4[j] <= (pattern[j] && fold_clone[2]) ? origin_llr8[j] : loaded;
    end
  end

  always_ff @(posedge node_clock[3]) begin
    for (int j = 0; j < 2; j++) begin
      logic signed [7:0] loaded;
      loaded = pick(clone_last, origin_llr2[j])
               | pick(load_step[2], step_merged ? out_plus[j] : step_out[j])
               | pick(fold_step[1], out_minus[j]) | pick(select_high_load, held_minus[j]);
      llr2[j] <= (pattern[j] && fold_clone[1]) ? origin_llr4[j] : loaded;
    end
  end

  always_ff @(posedge node_clock[4]) begin
    logic signed [7:0] loaded;
    loaded = pick(clone_last, origin_llr1)
             | pick(load_step[1], step_merged ? out_plus[0] : step_out[0])
             | pick(select_high_load, held_minus[2]);
    llr1 <= (pattern[0] && fold_clone[0]) ? origin_llr2[0] : loaded;
  end

  always_ff @(posedge spare_clock) begin
    spare_lane <= held_minus[3];
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      one_register_write: assert (!(clone_last && ((select_valid && select_load) || step_valid)));
      step_or_select: assert (!(step_valid && select_valid && select_load));
      register_step_alone: assert (!(step_valid && data_valid));
    end
  end

  // stream sources: four lanes of the select stage, a node register, or the f outputs of a
  // merged register step, which wait in the select register until their unit is free
  function automatic logic [7:0] source_lanes(input logic [2:0] source);
    case (source)
      SOURCE_LLR1: source_lanes = 8'b0000_0001;
      SOURCE_LLR2: source_lanes = 8'b0000_0011;
      SOURCE_LLR4: source_lanes = 8'b0000_1111;
      SOURCE_LLR8: source_lanes = 8'b1111_1111;
      SOURCE_HELD: source_lanes = {4'd0, held_lanes};
      default: source_lanes = 8'b0000_1111;
    endcase
  endfunction

  function automatic logic signed [7:0] source_value(input logic [2:0] source, input int lane,
                                                   input logic signed [7:0] stream_lane);
    source_value = 8'sd0;
    case (source)
      SOURCE_LLR1: source_value = (lane == 0) ? llr1 : 8'sd0;
      SOURCE_LLR2: source_value = (lane < 2) ? llr2[lane % 2] : 8'sd0;
      SOURCE_LLR4: source_value = (lane < 4) ? llr4[lane % 4] : 8'sd0;
      SOURCE_LLR8: source_value = llr8[lane];
      SOURCE_HELD: source_value = (lane < 4) ? held_f[lane % 4] : 8'sd0;
      default: source_value = (lane < 4) ? stream_lane : 8'sd0;
    endcase
  endfunction

  function automatic logic [6:0] absolute(input logic signed [7:0] value);
    absolute = value[7] ? 7'(-value) : value[6:0];
  endfunction

  // accumulators: the negative magnitudes and the positive values of the stream's lanes,
  // reduced in carry-save form to two rows each, then added into the running totals
  // A negative lane adds its complement, and the count of negative lanes supplies the ones.
  // The two rows keep the select stage and the total's adder with its saturation, which
  // reach the penalty registers, in separate cycles.
  function automatic logic [21:0] carry_save(input logic [10:0] value [10]);
    logic [10:0] level1 [7];
    logic [10:0] level2 [5];
    logic [10:0] level3 [4];
    logic [10:0] level4 [3];
    for (int g = 0; g < 3; g++) begin
      level1[2*g] = value[3*g] ^ value[3*g+1] ^ value[3*g+2];
      level1[2*g+1] = ((value[3*g] & value[3*g+1]) | (value[3*g] & value[3*g+2])
                       | (value[3*g+1] & value[3*g+2])) << 1;
    end
    level1[6] = value[9];
    for (int g = 0; g < 2; g++) begin
      level2[2*g] = level1[3*g] ^ level1[3*g+1] ^ level1[3*g+2];
      level2[2*g+1] = ((level1[3*g] & level1[3*g+1]) | (level1[3*g] & level1[3*g+2])
                       | (level1[3*g+1] & level1[3*g+2])) << 1;
    end
    level2[4] = level1[6];
    level3[0] = level2[0] ^ level2[1] ^ level2[2];
    level3[1] = ((level2[0] & level2[1]) | (level2[0] & level2[2]) | (level2[1] & level2[2])) << 1;
    level3[2] = level2[3];
    level3[3] = level2[4];
    level4[0] = level3[0] ^ level3[1] ^ level3[2];
    level4[1] = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;
    level4[2] = level3[3];
    carry_save = {level4[0] ^ level4[1] ^ level4[2],
                  11'(((level4[0] & level4[1]) | (level4[0] & level4[2]) | (level4[1] & level4[2])) << 1)};
  endfunction

  logic [10:0] held_negative [2];
  logic [10:0] held_positive [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= acc_valid;
    end
  end

  always_ff @(posedge acc_clock) begin
    logic [10:0] negative [10];
    logic [10:0] positive [10];
    logic [3:0]  negatives;
    logic [7:0]  lanes;
    lanes = source_lanes(acc_source);
    negatives = 4'd0;
    for (int j = 0; j < 8; j++) begin
      logic signed [7:0] value;
      value = source_value(acc_source, j, acc_in[j % 4]);
      negative[j] = (lanes[j] && value[7]) ? {4'd0, ~value[6:0]} : 11'd0;
      positive[j] = (lanes[j] && !value[7]) ? {4'd0, value[6:0]} : 11'd0;
      negatives = negatives + {3'd0, lanes[j] && value[7]};
    end
    negative[8] = {7'd0, negatives};
    negative[9] = 11'd0;
    positive[8] = 11'd0;
    positive[9] = 11'd0;
    {held_negative[0], held_negative[1]} <= carry_save(negative);
    {held_positive[0], held_positive[1]} <= carry_save(positive);
    held_first <= acc_first;
  end

  logic [13:0] sum_negative;
  logic [13:0] sum_positive;

  always_comb begin
    logic [13:0] base_negative;
    logic [13:0] base_positive;
    base_negative = held_first ? 14'd0 : total_negative;
    base_positive = held_first ? 14'd0 : total_positive;
    sum_negative = base_negative + {3'd0, held_negative[0]} + {3'd0, held_negative[1]};
    sum_positive = base_positive + {3'd0, held_positive[0]} + {3'd0, held_positive[1]};
  end

  function automatic logic [11:0] saturate(input logic [13:0] total);
    saturate = (total[13:12] != 2'd0) ? 12'hfff : total[11:0];
  endfunction

  always_ff @(posedge totals_clock) begin
    if (held_valid) begin
      total_negative <= sum_negative;
      total_positive <= sum_positive;
    end else begin
      total_negative <= kept_negative;
      total_positive <= kept_positive;
    end
  end

  // totals of the checkpoint node, which the resumed decode may treat as rate-0 or repetition
  always_ff @(posedge kept_clock) begin
    kept_negative <= total_negative;
    kept_positive <= total_positive;
  end

  // least-reliable selection: the stream's magnitudes and hard decisions are staged, then
  // merged into the sorted list of the eight least reliable positions
  always_ff @(posedge clk) begin
    if (rst) begin
      staged_merge <= 1'b0;
    end else begin
      staged_merge <= sel_valid;
    end
  end

  always_ff @(posedge staged_clock) begin
    for (int j = 0; j < 8; j++) begin
      logic signed [7:0] value;
      value = source_value(sel_source, j, sel_in[j % 4]);
      staged_magnitude[j] <= absolute(value);
      staged_hard[j] <= value[7];
    end
    staged_valid <= source_lanes(sel_source);
    staged_register <= (sel_source != SOURCE_SELECT);
    staged_first <= sel_first;
    staged_word <= (sel_source == SOURCE_SELECT) ? sel_word : 3'd0;
    staged_stage <= sel_stage;
  end

  // A list entry moves back by the new entries of smaller magnitude. A new entry goes
  // behind the list entries of smaller or equal magnitude, which are a prefix of the sorted
  // list, and behind the earlier new entries of smaller or equal and the later ones of
  // smaller magnitude. Each pair is compared once. A node's first stream starts from an
  // empty list, and only four new entries meet a non-empty list.
  logic [4:0] new_position [8];
  logic [7:0] old_valid;
  logic       new_before [8][8];
  logic       old_before [8][4];
  logic [7:0] old_slot [8];
  logic [7:0] new_slot [8];

  always_comb begin
    old_valid = staged_first ? 8'd0 : list_valid;
    // lane j of stream word w has position 4w + j, and a register node starts at word 0
    for (int j = 0; j < 8; j++) begin
      new_position[j] = {staged_word[2:1], staged_word[0] | (j >= 4), 2'(j)};
    end
    for (int j = 0; j < 8; j++) begin
      for (int k = 0; k < 8; k++) begin
        new_before[j][k] = 1'b0;
        if (j < k) begin
          new_before[j][k] = staged_magnitude[j] <= staged_magnitude[k];
        end
      end
    end
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 4; j++) begin
        old_before[i][j] = old_valid[i] && (list_magnitude[i] <= staged_magnitude[j]);
      end
    end
    // list entry i to slot i plus the new entries ahead of it
    for (int i = 0; i < 8; i++) begin
      logic [2:0] behind;
      behind = 3'd0;
      for (int j = 0; j < 4; j++) begin
        behind = behind + {2'd0, staged_valid[j] && !old_before[i][j]};
      end
      old_slot[i] = old_valid[i] ? 8'(8'd1 << (3'(i) + behind)) : 8'd0;
      if (4'(i) + {1'b0, behind} > 4'd7) begin
        old_slot[i] = 8'd0;
      end
    end
    // new entry j to the slot after the list entries ahead of it, then on by the new ones
    for (int j = 0; j < 8; j++) begin
      logic [8:0] after_list;
      logic [2:0] ahead;
      after_list = 9'd1;
      if (j < 4) begin
        for (int i = 0; i < 8; i++) begin
          after_list[i + 1] = old_before[i][j] && !(i < 7 && old_before[i + 1][j]);
        end
        after_list[0] = !old_before[0][j];
      end
      ahead = 3'd0;
      for (int k = 0; k < 8; k++) begin
        if (k < j) begin
          ahead = ahead + {2'd0, staged_valid[k] && new_before[k][j]};
        end else if (k > j) begin
          ahead = ahead + {2'd0, staged_valid[k] && !new_before[j][k]};
        end
      end
      new_slot[j] = staged_valid[j] ? 8'(after_list << ahead) : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && staged_merge && !staged_first) begin
      four_into_list: assert (staged_valid[7:4] == 4'd0);
    end
  end

  // hard decisions into the codeword register, every replica of a node under 32 positions
  logic [2:0] group_mask;
  logic [4:0] lane_mask;

  always_comb begin
    case (staged_stage)
      3'd3: group_mask = 3'd1;
      3'd4: group_mask = 3'd3;
      default: group_mask = 3'd7;
    endcase
    if (!staged_register) begin
      lane_mask = 5'd3;
    end else begin
      case (staged_stage)
        3'd0: lane_mask = 5'd0;
        3'd1: lane_mask = 5'd1;
        3'd2: lane_mask = 5'd3;
        default: lane_mask = 5'd7;
      endcase
    end
  end

  function automatic logic [31:0] replica_mask(input logic [2:0] stage);
    case (stage)
      3'd0: replica_mask = 32'h0000_0000;
      3'd1: replica_mask = 32'h0000_0001;
      3'd2: replica_mask = 32'h0000_0003;
      3'd3: replica_mask = 32'h0000_0007;
      3'd4: replica_mask = 32'h0000_000f;
      default: replica_mask = 32'h0000_001f;
    endcase
  endfunction

  function automatic logic [31:0] replicas(input logic [4:0] position, input logic [2:0] stage);
    logic [4:0] low;
    low = replica_mask(stage)[4:0];
    for (int i = 0; i < 32; i++) begin
      replicas[i] = ((5'(i) & low) == (position & low));
    end
  endfunction

  // selection lists and codeword
  always_ff @(posedge list_clock) begin
    logic        word_parity;
    for (int s = 0; s < 8; s++) begin
      logic       taken;
      logic [6:0] magnitude;
      logic [4:0] position;
      logic       hard;
      taken = 1'b0;
      magnitude = 7'd0;
      position = 5'd0;
      hard = 1'b0;
      for (int i = 0; i < 8; i++) begin
        if (old_slot[i][s]) begin
          taken = 1'b1;
          magnitude = magnitude | list_magnitude[i];
          position = position | list_position[i];
          hard = hard | list_hard[i];
        end
      end
      for (int j = 0; j < 8; j++) begin
        if (new_slot[j][s]) begin
          taken = 1'b1;
          magnitude = magnitude | staged_magnitude[j];
          position = position | new_position[j];
          hard = hard | staged_hard[j];
        end
      end
      list_valid[s] <= taken;
      list_magnitude[s] <= magnitude;
      list_position[s] <= position;
      list_hard[s] <= hard;
    end
    word_parity = 1'b0;
    for (int j = 0; j < 8; j++) begin
      if (staged_valid[j]) begin
        word_parity = word_parity ^ staged_hard[j];
      end
    end
    parity <= (staged_first ? 1'b0 : parity) ^ word_parity;
  end

  // A stream word fills the groups of four that repeat its word in the 32 bits, a node
  // register fills all 32 bits with its node's repeated decisions.
  always_ff @(posedge codeword_clock) begin
    if (staged_merge) begin
      for (int g = 0; g < 8; g++) begin
        if (staged_register || ((3'(g) & group_mask) == (staged_word & group_mask))) begin
          for (int q = 0; q < 4; q++) begin
            codeword[4*g + q] <= staged_hard[3'(5'(4*g + q) & lane_mask)];
          end
        end
      end
    end else if (prepare && prepare_kind == KIND_SPC) begin
      codeword <= codeword ^ ({32{parity}} & replicas(list_position[0], prepare_stage));
    end else if (prepare && prepare_kind == KIND_ACC) begin
      codeword <= 32'd0;
    end else begin
      codeword <= pattern;
    end
  end

  // node kind and size, taken at the prepare of each node
  always_ff @(posedge fork_clock) begin
    if (prepare) begin
      node_kind <= prepare_kind;
      node_stage <= prepare_stage;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      codeword_alone: assert (!(staged_merge && (clone_enable
                                                 || (prepare && (prepare_kind == KIND_SPC || prepare_kind == KIND_ACC)))));
    end
  end

  // entries of the origin path's list, which the forks of a node read: the least reliable
  // entry, the current fork's and the one two forks on
  logic [6:0] origin_least;
  logic [4:0] origin_least_position;
  logic [4:0] origin_fork_position;
  logic       fork_bit;
  logic [6:0] origin_later_magnitude;
  logic       origin_later_hard;
  logic [LIST_BITS-1:0] origin_list;
  logic [2:0] later_index;

  assign later_index = fork_index + 3'd2;
  assign list_state = {list_magnitude[0], list_position[0], list_position[fork_index],
                       list_hard[fork_index], list_magnitude[later_index], list_hard[later_index]};

  always_comb begin
    origin_list = '0;
    for (int q = 0; q < 8; q++) begin
      origin_list = origin_list | ({LIST_BITS{path_origin[q]}} & list_state_all[LIST_BITS*q +: LIST_BITS]);
    end
    {origin_least, origin_least_position, origin_fork_position, fork_bit, origin_later_magnitude,
     origin_later_hard} = origin_list;
  end

  // prepare: penalties of a node's first fork (or its rate-0 update) and the costs of the
  // fork after it, for either decision
  logic [1:0]  first_fork;
  logic [11:0] first_zero;
  logic [11:0] first_one;
  logic [8:0]  prepared_up;
  logic [8:0]  prepared_down;
  logic        prepared_parity;
  logic        prepared_keep;
  logic        spc_node;

  assign spc_node = prepare_kind == KIND_SPC;

  always_comb begin
    logic [6:0]  least;
    logic [6:0]  second;
    logic [6:0]  following;
    logic        keep;
    logic [8:0]  keep_cost;
    logic [8:0]  flip_cost;
    logic        kept;
    logic [11:0] negative;
    logic [11:0] positive;
    least = list_magnitude[0];
    second = list_magnitude[1];
    following = spc_node ? list_magnitude[2] : list_magnitude[1];
    keep = spc_node ? list_hard[1] : list_hard[0];
    if (spc_node) begin
      keep_cost = parity ? {2'd0, least} : 9'd0;
      flip_cost = parity ? {2'd0, second} : {2'd0, second} + {2'd0, least};
      kept = !parity;
    end else begin
      keep_cost = 9'd0;
      flip_cost = {2'd0, least};
      kept = 1'b1;
    end
    if (totals_restore) begin
      negative = saturate(kept_negative);
      positive = saturate(kept_positive);
    end else if (held_valid) begin
      negative = saturate(sum_negative);
      positive = saturate(sum_positive);
    end else begin
      negative = saturate(total_negative);
      positive = saturate(total_positive);
    end
    case (prepare_kind)
      KIND_RATE0: begin
        first_zero = negative;
        first_one = 12'd0;
      end
      KIND_ACC: begin
        first_zero = negative;
        first_one = positive;
      end
      default: begin
        first_zero = {3'd0, keep ? flip_cost : keep_cost};
        first_one = {3'd0, keep ? keep_cost : flip_cost};
      end
    endcase
    prepared_keep = spc_node ? list_hard[2] : list_hard[1];
    prepared_up = spc_node ? {2'd0, following} + {2'd0, least} : {2'd0, following};
    prepared_down = spc_node ? {2'd0, following} - {2'd0, least} : {2'd0, following};
    prepared_parity = kept ^ keep;
    first_fork = spc_node ? 2'd1 : 2'd0;
  end

  // The penalty registers hold a value only in the cycle of a first compare or of a rate-0
  // update, so the sorter merges them with its own penalties in an or gate.
  always_ff @(posedge clk) begin
    if (prepare) begin
      penalty_zero <= first_zero;
      penalty_one <= first_one;
    end else begin
      penalty_zero <= 12'd0;
      penalty_one <= 12'd0;
    end
  end

  // fork index, the first SPC fork is t = 1
  always_ff @(posedge fork_clock) begin
    if (prepare) begin
      fork_index <= {1'b0, first_fork};
    end else begin
      fork_index <= fork_index + 3'd1;
    end
  end

  // bits that this fork's flip inverts, registered in cycle B, so that the clone only
  // selects the parent's codeword, mask and keep bit and applies the new path's decision
  // The keep bit of a fork is the hard decision of its position, which no earlier fork of
  // the node has changed. A repetition node's codeword is cleared at its prepare and its
  // whole mask inverted.
  always_ff @(posedge flip_clock) begin
    flip_mask <= (node_kind == KIND_ACC) ? 32'hffff_ffff
                 : replicas(origin_fork_position, node_stage)
                   | ({32{node_kind == KIND_SPC}} & replicas(origin_least_position, node_stage));
    flip_keep <= (node_kind != KIND_ACC) && fork_bit;
    flip_spc <= (node_kind == KIND_SPC);
  end

  // costs of the next fork for either decision of this one, and in cycle B the entries of
  // the fork after it, which a clone takes from its parent and adds up
  // The SPC sum is formed after the clone, because the origin's list entries arrive late
  // through the and-or of the origin paths.
  logic later_parity;

  assign later_parity = parity_kept ^ fork_bit ^ next_keep;

  always_ff @(posedge clk) begin
    lookahead <= {later_parity, origin_later_hard, node_kind == KIND_SPC, origin_later_magnitude, origin_least};
  end

  logic [FORK_BITS-1:0] parent_state;
  logic [31:0]          parent_codeword;
  logic [31:0]          parent_mask;
  logic                 parent_keep;
  logic                 parent_spc;
  logic                 parent_parity_kept;
  logic [LOOKAHEAD_BITS-1:0] parent_lookahead;
  logic                 parent_flip;

  assign fork_state = {lookahead, flip_spc, parity_kept, flip_keep, flip_mask, codeword};

  always_comb begin
    parent_state = '0;
    for (int q = 0; q < 8; q++) begin
      parent_state = parent_state | ({FORK_BITS{clone_select[q]}} & fork_state_all[FORK_BITS*q +: FORK_BITS]);
    end
    {parent_lookahead, parent_spc, parent_parity_kept, parent_keep, parent_mask,
     parent_codeword} = parent_state;
  end

  // the new path's codeword, which the partial sums and a folded right child take in the
  // clone cycle
  assign parent_flip = clone_bit != parent_keep;
  assign pattern = parent_codeword ^ ({32{parent_flip}} & parent_mask);

  // The codeword register takes the pattern in the clone, and the partial sums merge it
  // from there in the next cycle.
  assign node_codeword = codeword;

  always_ff @(posedge clk) begin
    if (!rst) begin
      clone_codeword: assert (!(clone_last && prepare
                                && (prepare_kind == KIND_SPC || prepare_kind == KIND_ACC)));
    end
  end

  logic       parent_later_parity;
  logic       parent_later_hard;
  logic       parent_later_spc;
  logic [6:0] parent_later_magnitude;
  logic [6:0] parent_later_least;

  assign {parent_later_parity, parent_later_hard, parent_later_spc, parent_later_magnitude,
          parent_later_least} = parent_lookahead;

  always_ff @(posedge fork_clock) begin
    if (prepare) begin
      next_up <= prepared_up;
      next_down <= prepared_down;
      next_parity <= prepared_parity;
      next_keep <= prepared_keep;
      parity_kept <= spc_node ? !parity : 1'b1;
    end else begin
      if (parent_later_spc) begin
        next_up <= {2'd0, parent_later_magnitude} + {2'd0, parent_later_least};
        next_down <= {2'd0, parent_later_magnitude} - {2'd0, parent_later_least};
      end else begin
        next_up <= {2'd0, parent_later_magnitude};
        next_down <= {2'd0, parent_later_magnitude};
      end
      next_parity <= parent_later_parity ^ clone_bit;
      next_keep <= parent_later_hard;
      parity_kept <= parent_parity_kept ^ (parent_flip && parent_spc);
    end
  end

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      next_cost[9*u +: 9] = (next_parity ^ 1'(u)) ? next_up : next_down;
    end
  end

  // information bits of the finished node: its codeword transformed, a byte a cycle
  function automatic logic [31:0] size_mask(input logic [2:0] stage);
    case (stage)
      3'd0: size_mask = 32'h0000_0001;
      3'd1: size_mask = 32'h0000_0003;
      3'd2: size_mask = 32'h0000_000f;
      3'd3: size_mask = 32'h0000_00ff;
      3'd4: size_mask = 32'h0000_ffff;
      default: size_mask = 32'hffff_ffff;
    endcase
  endfunction

  logic [31:0] transformed;
  logic [31:0] information;

  always_comb begin
    transformed = codeword & size_mask((node_kind == KIND_ACC) ? 3'd0 : node_stage);
    for (int l = 0; l < 5; l++) begin
      for (int i = 0; i < 32; i++) begin
        if ((i & (1 << l)) == 0) begin
          transformed[i] = transformed[i] ^ transformed[i | (1 << l)];
        end
      end
    end
    information = (node_kind == KIND_SPC) ? {1'b0, transformed[31:1]} : transformed;
    info_bits = information[8*info_chunk +: 8];
  end

endmodule
