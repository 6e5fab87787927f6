module tree_sequencer (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic        cand_valid,
  input  logic        cand_slot,
  input  logic [3:0]  cand_log2n,
  input  logic [7:0]  cand_first_k,
  input  logic [7:0]  cand_second_k,
  input  logic [7:0]  cand_first_a,
  input  logic [7:0]  cand_second_a,
  input  logic        cand_first_index,
  input  logic        cand_equal,
  input  logic        cand_error,
  input  logic [7:0]  cand_tag,
  input  logic [15:0] cand_rnti,
  output logic        cand_done,

  output logic        lookup_second,
  output logic [3:0]  lookup_stage,
  output logic [8:0]  lookup_position,
  input  logic [2:0]  lookup_type,
  input  logic        lookup_differs,

  output logic        decoder_read_enable,
  output logic [6:0]  decoder_read_address,
  output logic        stage_read_enable,
  output logic [6:0]  stage_read_address,
  output logic        stage_write_enable,
  output logic [6:0]  stage_write_address,
  output logic [63:0] stage_write_mask,

  output logic [3:0]  pointer_read_stage,
  output logic        pointer_set_enable,
  output logic [3:0]  pointer_set_stage,
  output logic        crossbar_channel,
  output logic        crossbar_enable,
  output logic        crossbar_forward,

  output logic        data_next,
  output logic        data_next_reread,
  output logic        data_next_upper,
  output logic        step_next,
  output logic [1:0]  step_next_size,
  output logic        step_next_g,
  output logic        step_next_merged,
  output logic        select_next,
  output logic        select_next_g,
  output logic        select_next_beta_zero,
  output logic        select_next_merged,
  output logic        select_next_wide,
  output logic        select_next_load,
  output logic        select_next_high,
  output logic        acc_next,
  output logic [2:0]  acc_next_source,
  output logic        acc_next_first,
  output logic        sel_next,
  output logic [2:0]  sel_next_source,
  output logic        sel_next_first,
  output logic [2:0]  sel_next_word,
  output logic [2:0]  sel_next_stage,
  output logic        prepare_next,
  output logic [1:0]  prepare_next_kind,
  output logic [2:0]  prepare_next_stage,

  output logic        metric_init,
  output logic        metric_select,
  output logic        metric_last,
  output logic        metric_update,
  output logic        fold_next,
  output logic [1:0]  fold_next_size,
  output logic        node_clone_next,
  output logic        node_clone,

  output logic [3:0]  beta_next_slot,
  output logic [5:0]  beta_next_group,
  output logic        merge_next,
  output logic [2:0]  merge_stage,
  output logic [8:0]  merge_position,
  output logic [3:0]  merge_log2n,
  output logic        info_next,
  output logic [7:0]  info_base,
  output logic [3:0]  info_count,
  output logic [1:0]  info_chunk,

  output logic        checkpoint_save,
  output logic        totals_save,
  output logic        resume_restore,

  output logic        sum_copy_next,
  output logic        info_copy_next,
  output logic        copy_shift_next,
  output logic        copy_clear_next,
  output logic [2:0]  rotate_span,
  output logic [7:0]  sum_save_select,
  output logic [2:0]  info_save_select,
  output logic [3:0]  sum_load,
  output logic [2:0]  info_load,
  output logic [63:0] restore_word,
  input  logic [63:0] sum_save_word,
  input  logic [63:0] info_save_word,

  output logic        checkpoint_read_enable,
  output logic [5:0]  checkpoint_read_address,
  input  logic [63:0] checkpoint_read_data,
  output logic        checkpoint_write_enable,
  output logic [5:0]  checkpoint_write_address,
  output logic [63:0] checkpoint_write_data,

  output logic        crc_start,
  output logic        crc_error,
  output logic [7:0]  crc_k,
  output logic [7:0]  crc_a,
  output logic [15:0] crc_rnti,
  output logic [7:0]  crc_tag,
  output logic        crc_index,
  output logic        crc_repeat,
  input  logic        crc_done,

  output logic        event_candidate,
  output logic        event_error,
  output logic [15:0] decode_cycles_first,
  output logic [15:0] decode_cycles_second,
  output logic        status_busy
);

  localparam logic [2:0] TYPE_RATE0 = 3'd1;
  localparam logic [2:0] TYPE_RATE1 = 3'd2;
  localparam logic [2:0] TYPE_REPETITION = 3'd3;
  localparam logic [2:0] TYPE_SPC = 3'd4;

  // kinds of the path units
  localparam logic [1:0] KIND_RATE0 = 2'd0;
  localparam logic [1:0] KIND_ACC = 2'd1;
  localparam logic [1:0] KIND_RATE1 = 2'd2;
  localparam logic [1:0] KIND_SPC = 2'd3;

  // stream sources of the path units
  localparam logic [2:0] SOURCE_SELECT = 3'd0;
  localparam logic [2:0] SOURCE_HELD = 3'd5;

  // Plan times are decode cycles plus BIAS, so that the model's terms below zero stay
  // positive. Eleven bits hold a decode of up to 2,043 cycles, twice the longest of any
  // valid descriptor, and the decode end is checked against that.
  localparam int TIME_BITS = 11;
  localparam logic [TIME_BITS-1:0] BIAS = TIME_BITS'(4);
  localparam logic [TIME_BITS-1:0] K_DEND = TIME_BITS'(2);
  localparam logic [TIME_BITS-1:0] K_RESTORE = TIME_BITS'(1);

  typedef logic [TIME_BITS-1:0] time_t;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_CRC_WAIT,
    STATE_ERROR_WAIT,
    STATE_GAP
  } state_t;

  typedef enum logic [1:0] {
    MOVE_SAVE,
    MOVE_SUMS,
    MOVE_INFO
  } move_t;

  typedef enum logic [1:0] {
    OP_F,
    OP_G,
    OP_NODE,
    OP_END
  } op_t;

  // operation record from the walk to the plan
  typedef struct packed {
    op_t        kind;
    logic [3:0] stage;
    logic [8:0] position;
    logic [1:0] node_kind;
    logic       merged;
    logic       left_rate0;
    logic       child_acc;
    logic       child_sel;
    logic       right_sel;
    logic       c_acc;
    logic       fold;
    logic       save;
    logic       root;
    logic       resumed;
    logic [7:0] info_base;
    logic [5:0] info_bits;
    logic [2:0] forks;
    logic       memory_step;
    logic       register_step;
    logic       folded;
    logic       rate0;
    logic       forking;
  } operation_t;

  // step queue entry
  typedef enum logic [1:0] {
    STEP_MEMORY,
    STEP_REGISTER,
    STEP_REREAD
  } step_kind_t;

  typedef struct packed {
    time_t      start;
    step_kind_t kind;
    logic [3:0] stage;
    logic       g;
    logic       merged;
    logic       beta_zero;
    logic       read_region;
    logic       write_region;
    logic       forward;
    logic       acc;
    logic       sel;
    logic [3:0] beta_base;
  } step_t;

  // stream from a node register
  typedef struct packed {
    time_t      start;
    logic       acc;
    logic [2:0] source;
    logic [2:0] stage;
  } feed_t;

  // metric operation: a node's forks or a rate-0 update
  typedef struct packed {
    time_t      start;
    logic       update;
    logic [1:0] kind;
    logic [2:0] stage;
    logic [8:0] position;
    logic [2:0] forks;
    logic [7:0] info_base;
    logic [5:0] info_bits;
    logic       fold;
  } metric_op_t;

  state_t      state;
  logic        second_pass;
  logic        slot;
  logic [3:0]  log2n;
  logic        equal_sizes;
  logic [7:0]  second_k;
  logic [7:0]  second_a;
  logic        second_index;
  logic        start_decode;
  logic        resume_start;
  logic        first_end;
  logic        decode_end;
  time_t       now;
  time_t       next_cycle;
  time_t       plan_end;
  logic        plan_done;
  time_t       decode_length;

  function automatic logic [5:0] stage_base(input logic [3:0] stage);
    case (stage)
      4'd8: stage_base = 6'd0;
      4'd7: stage_base = 6'd32;
      4'd6: stage_base = 6'd48;
      4'd5: stage_base = 6'd56;
      default: stage_base = 6'd60;
    endcase
  endfunction

  function automatic logic special_node(input logic [2:0] node_type, input logic [3:0] stage);
    case (node_type)
      TYPE_RATE0, TYPE_REPETITION: special_node = (stage <= 4'd7);
      TYPE_RATE1: special_node = (stage <= 4'd5);
      TYPE_SPC: special_node = (stage <= 4'd5) && (stage >= 4'd2);
      default: special_node = 1'b0;
    endcase
    if (stage == 4'd0) begin
      special_node = 1'b1;
    end
  endfunction

  // a rate-1 node of one bit is decoded with the accumulators, as a repetition node
  function automatic logic [1:0] unit_kind(input logic [2:0] node_type, input logic [3:0] stage);
    case (node_type)
      TYPE_REPETITION: unit_kind = KIND_ACC;
      TYPE_RATE1: unit_kind = (stage == 4'd0) ? KIND_ACC : KIND_RATE1;
      TYPE_SPC: unit_kind = KIND_SPC;
      default: unit_kind = KIND_RATE0;
    endcase
  endfunction

  function automatic logic uses_accumulators(input logic [1:0] kind);
    uses_accumulators = (kind == KIND_RATE0) || (kind == KIND_ACC);
  endfunction

  function automatic logic [2:0] fork_count(input logic [1:0] kind, input logic [3:0] stage);
    case (kind)
      KIND_ACC: fork_count = 3'd1;
      KIND_RATE1: fork_count = (stage >= 4'd3) ? 3'd7 : 3'(1 << stage);
      KIND_SPC: fork_count = (stage >= 4'd3) ? 3'd7 : 3'((1 << stage) - 1);
      default: fork_count = 3'd0;
    endcase
  endfunction

  function automatic logic [5:0] information_bits(input logic [1:0] kind, input logic [3:0] stage);
    case (kind)
      KIND_ACC: information_bits = 6'd1;
      KIND_RATE1: information_bits = 6'(1 << stage);
      KIND_SPC: information_bits = 6'((1 << stage) - 1);
      default: information_bits = 6'd0;
    endcase
  endfunction

  function automatic time_t later(input time_t a, input time_t b);
    later = (a > b) ? a : b;
  endfunction

  // candidate control
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      second_pass <= 1'b0;
      slot <= 1'b0;
      log2n <= 4'd7;
      equal_sizes <= 1'b0;
      second_k <= 8'd0;
      second_a <= 8'd0;
      second_index <= 1'b0;
      crc_start <= 1'b0;
      crc_error <= 1'b0;
      crc_k <= 8'd0;
      crc_a <= 8'd0;
      crc_rnti <= 16'd0;
      crc_tag <= 8'd0;
      crc_index <= 1'b0;
      crc_repeat <= 1'b0;
      cand_done <= 1'b0;
      event_error <= 1'b0;
      decode_cycles_first <= 16'd0;
      decode_cycles_second <= 16'd0;
    end else begin
      crc_start <= 1'b0;
      cand_done <= 1'b0;
      event_error <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (cand_valid) begin
            slot <= cand_slot;
            log2n <= cand_log2n;
            equal_sizes <= cand_equal;
            second_k <= cand_second_k;
            second_a <= cand_second_a;
            second_index <= !cand_first_index;
            second_pass <= 1'b0;
            crc_error <= cand_error;
            crc_k <= cand_first_k;
            crc_a <= cand_first_a;
            crc_rnti <= cand_rnti;
            crc_tag <= cand_tag;
            crc_index <= cand_first_index;
            crc_repeat <= cand_equal;
            if (cand_error) begin
              crc_start <= 1'b1;
              state <= STATE_ERROR_WAIT;
            end else begin
              state <= STATE_DECODE;
            end
          end
        end
        STATE_DECODE: begin
          if (decode_end) begin
            crc_start <= 1'b1;
            state <= STATE_CRC_WAIT;
            if (second_pass) begin
              decode_cycles_second <= 16'(decode_length);
            end else begin
              decode_cycles_first <= 16'(decode_length);
            end
            if (equal_sizes) begin
              decode_cycles_second <= 16'd0;
            end
          end
        end
        STATE_CRC_WAIT: begin
          if (crc_done) begin
            if (second_pass || equal_sizes) begin
              cand_done <= 1'b1;
              state <= STATE_GAP;
            end else begin
              second_pass <= 1'b1;
              crc_k <= second_k;
              crc_a <= second_a;
              crc_index <= second_index;
              state <= STATE_DECODE;
            end
          end
        end
        STATE_ERROR_WAIT: begin
          if (crc_done) begin
            cand_done <= 1'b1;
            event_error <= 1'b1;
            state <= STATE_GAP;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign decode_length = plan_end - BIAS + K_DEND;

  always_ff @(posedge clk) begin
    if (!rst && plan_done) begin
      time_range: assert (plan_end < time_t'(2040));
    end
  end
  assign start_decode = (state == STATE_IDLE && cand_valid && !cand_error) || resume_start;
  assign resume_start = (state == STATE_CRC_WAIT && crc_done && !second_pass && !equal_sizes);
  assign first_end = (state == STATE_DECODE) && decode_end && !second_pass && !equal_sizes;
  assign event_candidate = cand_done;
  assign status_busy = (state != STATE_IDLE);

  // decode cycle counter, decode cycle 0 being the cycle after the start
  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
    end else begin
      now <= next_cycle;
    end
  end

  always_comb begin
    if (start_decode) begin
      next_cycle = BIAS;
    end else if (state == STATE_DECODE) begin
      next_cycle = now + 12'd1;
    end else begin
      next_cycle = '0;
    end
  end


  // walk of the pruned tree
  // The walk emits the decoder's operations in program order. Before it emits the F step
  // of a node it knows its left child's type, and when that child is special also the
  // right child's, in both sets while the checkpoint is searched, because the pass that
  // forms both children at once depends on them. One lookup is presented a cycle, and its
  // answer is there in the next.
  typedef enum logic [2:0] {
    LOOK_NONE,
    LOOK_LEFT,
    LOOK_LEFT_OTHER,
    LOOK_RIGHT,
    LOOK_RIGHT_OTHER
  } look_t;

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_ENTER,
    WALK_LEFT,
    WALK_LEFT_OTHER,
    WALK_RIGHT,
    WALK_RIGHT_OTHER,
    WALK_EMIT,
    WALK_DONE
  } walk_t;

  walk_t       walk;
  look_t       presented;
  look_t       looked;
  logic        root_start;
  op_t         walk_op;
  logic [3:0]  walk_stage;
  logic [8:0]  walk_position;
  logic        walk_second;
  logic        walk_armed;
  logic        walk_enter;
  logic        first_resumed;
  logic [2:0]  node_type;
  logic [2:0]  left_current;
  logic [2:0]  left_other;
  logic        left_differs;
  logic [2:0]  right_current;
  logic [2:0]  right_other;
  logic        right_differs;
  logic        right_known;
  logic        right_c_known;
  logic        merge_pending;
  logic        left_rate0_pending;
  logic        fold_pending;
  logic [7:0]  walk_info;
  logic [1:0]  walk_alive;
  logic        c_found;
  logic        c_saved;
  logic [3:0]  c_stage;
  logic [8:0]  c_position;

  walk_t       walk_next;
  op_t         walk_op_next;
  logic [3:0]  walk_stage_next;
  logic [8:0]  walk_position_next;
  logic        walk_second_next;
  logic        walk_armed_next;
  logic        walk_enter_next;
  logic        first_resumed_next;
  logic [2:0]  node_type_next;
  logic        right_known_next;
  logic        right_c_known_next;
  logic        merge_pending_next;
  logic        left_rate0_pending_next;
  logic        fold_pending_next;
  logic [7:0]  walk_info_next;
  logic [1:0]  walk_alive_next;
  logic        c_found_next;
  logic        c_saved_next;
  logic [3:0]  c_stage_next;
  logic [8:0]  c_position_next;
  logic        right_other_done_next;

  // answers of the lookup presented in the cycle before, or the registered ones
  logic [2:0]  left_current_now;
  logic [2:0]  left_other_now;
  logic        left_differs_now;
  logic [2:0]  right_current_now;
  logic [2:0]  right_other_now;
  logic        right_differs_now;

  always_comb begin
    left_current_now = (looked == LOOK_LEFT) ? lookup_type : left_current;
    left_differs_now = (looked == LOOK_LEFT) ? lookup_differs : left_differs;
    left_other_now = (looked == LOOK_LEFT_OTHER) ? lookup_type : left_other;
    right_current_now = (looked == LOOK_RIGHT) ? lookup_type : right_current;
    right_differs_now = (looked == LOOK_RIGHT) ? lookup_differs : right_differs;
    right_other_now = (looked == LOOK_RIGHT_OTHER) ? lookup_type : right_other;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      looked <= LOOK_NONE;
    end else begin
      looked <= presented;
    end
  end

  // Each state presents its lookup in its own cycle. The request is registered from the
  // walk's next state, because the type logic of infoset_gen takes most of a cycle.
  assign root_start = start_decode && !resume_start;

  look_t      presented_next;
  logic       lookup_second_next;
  logic [3:0] lookup_stage_next;
  logic [8:0] lookup_position_next;

  always_comb begin
    presented_next = LOOK_NONE;
    lookup_second_next = walk_second_next;
    lookup_stage_next = walk_stage_next - 4'd1;
    lookup_position_next = walk_position_next;
    case (walk_next)
      WALK_ENTER: begin
        presented_next = LOOK_RIGHT;
        lookup_stage_next = walk_stage_next;
      end
      WALK_LEFT: begin
        presented_next = LOOK_LEFT;
      end
      WALK_LEFT_OTHER: begin
        presented_next = LOOK_LEFT_OTHER;
        lookup_second_next = !walk_second_next;
      end
      WALK_RIGHT: begin
        presented_next = LOOK_RIGHT;
        lookup_position_next = walk_position_next | (9'd1 << (walk_stage_next - 4'd1));
      end
      WALK_RIGHT_OTHER: begin
        presented_next = LOOK_RIGHT_OTHER;
        lookup_second_next = !walk_second_next;
        lookup_position_next = walk_position_next | (9'd1 << (walk_stage_next - 4'd1));
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      presented <= LOOK_NONE;
    end else begin
      presented <= presented_next;
    end
    lookup_second <= lookup_second_next;
    lookup_stage <= lookup_stage_next;
    lookup_position <= lookup_position_next;
  end

  always_ff @(posedge clk) begin
    case (looked)
      LOOK_LEFT: begin
        left_current <= lookup_type;
        left_differs <= lookup_differs;
      end
      LOOK_LEFT_OTHER: left_other <= lookup_type;
      LOOK_RIGHT: begin
        right_current <= lookup_type;
        right_differs <= lookup_differs;
      end
      LOOK_RIGHT_OTHER: right_other <= lookup_type;
      default: begin
      end
    endcase
  end

  logic [3:0] child_stage;
  logic [8:0] right_position;
  logic [9:0] leaf_next;
  logic       leaf_last;
  logic [3:0] up_stage;
  logic [8:0] up_position;
  logic       left_special;
  logic       right_special;
  logic [1:0] left_kind;
  logic [1:0] right_kind;
  logic       left_is_c;
  logic       right_is_c;
  logic       walk_merged;
  logic       op_push;
  logic       op_full;
  operation_t op_record;

  assign child_stage = walk_stage - 4'd1;
  assign right_position = walk_position | (9'd1 << child_stage);

  // the node after a special node: the right child of the lowest ancestor whose left
  // child holds it
  assign leaf_next = {1'b0, walk_position} + (10'd1 << walk_stage);
  assign leaf_last = (leaf_next == (10'd1 << log2n));

  always_comb begin
    up_stage = 4'd9;
    for (int b = 8; b >= 0; b--) begin
      if (leaf_next[b]) begin
        up_stage = 4'(b + 1);
      end
    end
    up_position = leaf_next[8:0] & ~(9'd1 << (up_stage - 4'd1));
  end

  function automatic logic checkpoint_node(input logic [3:0] stage, input logic differs,
                                           input logic [2:0] current, input logic [2:0] other);
    checkpoint_node = (stage >= 4'd4) && differs
                      && (stage == 4'd4 || special_node(current, stage) || special_node(other, stage));
  endfunction

  // The checkpoint node is the first child of 16 or more on the walk whose masks differ and
  // which has 16 positions or is special in either set. A right child is checked with the
  // left one only when the left child is special, which then does not differ.
  always_comb begin
    left_special = special_node(left_current_now, child_stage);
    right_special = special_node(right_current_now, child_stage);
    left_kind = unit_kind(left_current_now, child_stage);
    right_kind = unit_kind(right_current_now, child_stage);
    left_is_c = walk_armed && walk_op == OP_F
                && checkpoint_node(child_stage, left_differs_now, left_current_now, left_other_now);
    right_is_c = walk_armed && (walk_op == OP_G || (left_special && !left_differs_now))
                 && checkpoint_node(child_stage, right_differs_now, right_current_now, right_other_now);
    if (walk_op == OP_G && right_known) begin
      right_is_c = right_c_known;
    end
  end

  // the merged pass: a rate-0 left child (unless, for a parent of 32 or more, the right
  // child also uses the accumulators), or any special left child of a parent of 16 or less;
  // never when either child is the checkpoint node
  always_comb begin
    walk_merged = 1'b0;
    if (left_special && !left_is_c && !right_is_c) begin
      if (left_kind == KIND_RATE0) begin
        walk_merged = !(walk_stage >= 4'd5 && right_special && uses_accumulators(right_kind));
      end else begin
        walk_merged = (walk_stage <= 4'd4);
      end
    end
  end

  always_comb begin
    op_record = '0;
    op_record.kind = walk_op;
    op_record.stage = walk_stage;
    op_record.position = walk_position;
    op_record.info_base = walk_info;
    op_record.root = (walk_op == OP_F) && (walk_stage == log2n);
    op_record.resumed = first_resumed;
    op_record.save = c_found && !c_saved && walk_stage == c_stage && walk_position == c_position
                     && (walk_op == OP_F || walk_op == OP_NODE);
    case (walk_op)
      OP_F: begin
        op_record.merged = walk_merged;
        op_record.child_acc = (left_special && uses_accumulators(left_kind)) || left_is_c;
        op_record.child_sel = left_special && !uses_accumulators(left_kind);
        op_record.right_sel = walk_merged && walk_stage >= 4'd5 && right_special;
        op_record.c_acc = left_is_c;
      end
      OP_G: begin
        op_record.merged = merge_pending;
        op_record.left_rate0 = left_rate0_pending;
        op_record.child_acc = (right_special && uses_accumulators(right_kind)) || right_is_c;
        op_record.child_sel = right_special && !uses_accumulators(right_kind);
        op_record.c_acc = right_is_c;
      end
      OP_NODE: begin
        op_record.node_kind = unit_kind(node_type, walk_stage);
        op_record.fold = fold_pending;
        op_record.info_bits = information_bits(op_record.node_kind, walk_stage);
        op_record.forks = fork_count(op_record.node_kind, walk_stage);
      end
      default: begin
      end
    endcase
    op_record.folded = (walk_op == OP_G) && op_record.merged;
    op_record.memory_step = (walk_op == OP_F || walk_op == OP_G) && !op_record.folded && walk_stage >= 4'd4;
    op_record.register_step = (walk_op == OP_F || walk_op == OP_G) && !op_record.folded && walk_stage <= 4'd3;
    op_record.rate0 = (walk_op == OP_NODE) && (op_record.node_kind == KIND_RATE0);
    op_record.forking = (walk_op == OP_NODE) && (op_record.node_kind != KIND_RATE0);
  end

  assign op_push = (walk == WALK_EMIT) && !op_full && !walk_enter && !need_right_other;

  // the next state of the walk: after the left child the right one, then the other set's
  // types where the checkpoint search needs them: a child of 32 or more whose masks differ
  // and which is not special in the walk's own set
  walk_t next_look;
  logic  need_right_other;
  logic  need_left_other;
  logic  right_other_done;

  always_comb begin
    need_left_other = walk_armed && walk_op == OP_F && child_stage >= 4'd5 && left_differs_now
                      && !left_special;
    need_right_other = walk_armed && child_stage >= 4'd5 && !right_other_done
                       && ((walk_op == OP_G && !right_known) || (walk_op == OP_F && left_special && !left_differs_now))
                       && right_differs_now && !right_special;
    case (walk)
      WALK_LEFT: next_look = WALK_RIGHT;
      WALK_RIGHT: next_look = need_left_other ? WALK_LEFT_OTHER : WALK_EMIT;
      WALK_LEFT_OTHER: next_look = need_right_other ? WALK_RIGHT_OTHER : WALK_EMIT;
      WALK_RIGHT_OTHER: next_look = WALK_EMIT;
      WALK_ENTER: next_look = WALK_EMIT;
      default: next_look = walk;
    endcase
  end

  // resumed decode: enter the checkpoint node with the smaller set, after the first decode
  logic [3:0] resume_stage;
  logic [8:0] resume_position;
  logic [7:0] resume_info;
  logic [1:0] resume_alive;
  logic [3:0] alive_sum;

  assign alive_sum = {2'd0, walk_alive} + {1'b0, op_record.forks};

  // next state of the walk, from which the lookup of the next cycle is registered
  always_comb begin
    walk_next = walk;
    walk_op_next = walk_op;
    walk_stage_next = walk_stage;
    walk_position_next = walk_position;
    walk_second_next = walk_second;
    walk_armed_next = walk_armed;
    walk_enter_next = walk_enter;
    first_resumed_next = first_resumed;
    node_type_next = node_type;
    right_known_next = right_known;
    right_c_known_next = right_c_known;
    merge_pending_next = merge_pending;
    left_rate0_pending_next = left_rate0_pending;
    fold_pending_next = fold_pending;
    walk_info_next = walk_info;
    walk_alive_next = walk_alive;
    c_found_next = c_found;
    c_saved_next = c_saved;
    c_stage_next = c_stage;
    c_position_next = c_position;
    right_other_done_next = right_other_done;
    if (root_start) begin
      // the root's F step; its left child is presented in the next cycle
      walk_next = WALK_LEFT;
      walk_op_next = OP_F;
      walk_stage_next = cand_log2n;
      walk_position_next = 9'd0;
      walk_second_next = 1'b0;
      walk_armed_next = !cand_equal;
      walk_enter_next = 1'b0;
      first_resumed_next = 1'b0;
      walk_info_next = 8'd0;
      walk_alive_next = 2'd0;
      right_known_next = 1'b0;
      merge_pending_next = 1'b0;
      left_rate0_pending_next = 1'b0;
      fold_pending_next = 1'b0;
      c_found_next = 1'b0;
      c_saved_next = 1'b0;
    end else if (first_end) begin
      // the checkpoint node, entered with the smaller set as if its parent's step had ended
      walk_next = WALK_ENTER;
      walk_op_next = OP_G;
      walk_stage_next = resume_stage;
      walk_position_next = resume_position;
      walk_second_next = 1'b1;
      walk_armed_next = 1'b0;
      walk_enter_next = 1'b1;
      walk_info_next = resume_info;
      right_known_next = 1'b0;
      merge_pending_next = 1'b0;
      left_rate0_pending_next = 1'b0;
      fold_pending_next = 1'b0;
    end else if (state == STATE_GAP) begin
      walk_next = WALK_IDLE;
    end else if (walk != WALK_EMIT) begin
      walk_next = next_look;
      if (walk == WALK_RIGHT_OTHER) begin
        right_other_done_next = 1'b1;
      end
    end else if (need_right_other && !walk_enter) begin
      walk_next = WALK_RIGHT_OTHER;
    end else if (walk_enter) begin
      walk_enter_next = 1'b0;
      node_type_next = right_current_now;
      if (special_node(right_current_now, walk_stage)) begin
        walk_op_next = OP_NODE;
        first_resumed_next = 1'b1;
      end else begin
        walk_op_next = OP_F;
        walk_next = WALK_LEFT;
      end
    end else if (op_push) begin
      first_resumed_next = 1'b0;
      right_other_done_next = 1'b0;
      if (op_record.save) begin
        c_saved_next = 1'b1;
      end
      case (walk_op)
        OP_F: begin
          if (left_is_c || right_is_c) begin
            walk_armed_next = 1'b0;
            c_found_next = 1'b1;
            c_stage_next = child_stage;
            c_position_next = left_is_c ? walk_position : right_position;
          end
          walk_stage_next = child_stage;
          if (left_special) begin
            walk_op_next = OP_NODE;
            node_type_next = left_current_now;
            right_known_next = 1'b1;
            right_c_known_next = right_is_c;
            merge_pending_next = walk_merged;
            left_rate0_pending_next = left_kind == KIND_RATE0;
            fold_pending_next = walk_merged && walk_stage <= 4'd4 && left_kind != KIND_RATE0;
          end else begin
            walk_next = WALK_LEFT;
          end
        end
        OP_NODE: begin
          fold_pending_next = 1'b0;
          walk_info_next = walk_info + {2'd0, op_record.info_bits};
          walk_alive_next = (alive_sum >= 4'd3) ? 2'd3 : alive_sum[1:0];
          if (leaf_last) begin
            walk_op_next = OP_END;
          end else begin
            walk_op_next = OP_G;
            walk_stage_next = up_stage;
            walk_position_next = up_position;
            if (!right_known) begin
              walk_next = WALK_RIGHT;
            end
          end
        end
        OP_G: begin
          right_known_next = 1'b0;
          merge_pending_next = 1'b0;
          left_rate0_pending_next = 1'b0;
          if (right_is_c && !right_known) begin
            walk_armed_next = 1'b0;
            c_found_next = 1'b1;
            c_stage_next = child_stage;
            c_position_next = right_position;
          end
          walk_stage_next = child_stage;
          walk_position_next = right_position;
          node_type_next = right_current_now;
          if (right_special) begin
            walk_op_next = OP_NODE;
          end else begin
            walk_op_next = OP_F;
            walk_next = WALK_LEFT;
          end
        end
        default: begin
          walk_next = WALK_DONE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk <= WALK_IDLE;
      walk_op <= OP_F;
      walk_stage <= 4'd0;
      walk_position <= 9'd0;
      walk_second <= 1'b0;
      walk_armed <= 1'b0;
      walk_enter <= 1'b0;
      first_resumed <= 1'b0;
      node_type <= 3'd0;
      right_known <= 1'b0;
      right_c_known <= 1'b0;
      merge_pending <= 1'b0;
      left_rate0_pending <= 1'b0;
      fold_pending <= 1'b0;
      walk_info <= 8'd0;
      walk_alive <= 2'd0;
      c_found <= 1'b0;
      c_saved <= 1'b0;
      c_stage <= 4'd4;
      c_position <= 9'd0;
      right_other_done <= 1'b0;
    end else begin
      walk <= walk_next;
      walk_op <= walk_op_next;
      walk_stage <= walk_stage_next;
      walk_position <= walk_position_next;
      walk_second <= walk_second_next;
      walk_armed <= walk_armed_next;
      walk_enter <= walk_enter_next;
      first_resumed <= first_resumed_next;
      node_type <= node_type_next;
      right_known <= right_known_next;
      right_c_known <= right_c_known_next;
      merge_pending <= merge_pending_next;
      left_rate0_pending <= left_rate0_pending_next;
      fold_pending <= fold_pending_next;
      walk_info <= walk_info_next;
      walk_alive <= walk_alive_next;
      c_found <= c_found_next;
      c_saved <= c_saved_next;
      c_stage <= c_stage_next;
      c_position <= c_position_next;
      right_other_done <= right_other_done_next;
    end
  end

  // list state at the checkpoint node, for its save and the resume
  always_ff @(posedge clk) begin
    if (rst) begin
      resume_stage <= 4'd4;
      resume_position <= 9'd0;
      resume_info <= 8'd0;
      resume_alive <= 2'd0;
    end else if (op_push && op_record.save) begin
      resume_stage <= walk_stage;
      resume_position <= walk_position;
      resume_info <= walk_info;
      resume_alive <= walk_alive;
    end
  end

  // The root's step starts in decode cycle 1, before the walk has emitted it. Its left
  // child has at least 64 positions and is never rate-0 with the NR sequence, so the root is
  // never read once for both children.
  always_ff @(posedge clk) begin
    if (!rst && op_push && op_record.root) begin
      root_not_merged: assert (!op_record.merged);
    end
  end

  // operations from the walk to the plan
  operation_t op;
  logic       op_valid;
  logic       op_pop;

  plan_queue #(
    .WIDTH ($bits(operation_t)),
    .DEPTH (2),
    .HEAD_REGISTER (1'b1)
  ) u_operations (
    .clk        (clk),
    .rst        (rst || root_start || first_end),
    .test_enable (test_enable),
    .push       (op_push),
    .push_data  (op_record),
    .pop        (op_pop),
    .head_valid (op_valid),
    .head_data  (op),
    .full       (op_full)
  );

  // plan of the decode
  // The plan follows the walk operation by operation and gives each its cycles by the
  // rules of the decoder pipeline, from the cycles left by the operations before it. The
  // operations then run from timed queues, each started when the decode cycle reaches its
  // planned cycle.
  typedef enum logic [2:0] {
    PLAN_IDLE,
    PLAN_FETCH,
    PLAN_SAVE,
    PLAN_SAVE_APPLY,
    PLAN_REREAD,
    PLAN_APPLY,
    PLAN_DONE
  } plan_state_t;

  plan_state_t plan_state;
  time_t       issue_free;
  time_t       select_early;
  time_t       fg_memory_last;
  time_t       ban4;
  time_t       ban5;
  time_t       register_ready [4];
  time_t       hold;
  time_t       pass_feed;
  time_t       last_select;
  time_t       last_late;
  logic        last_select_valid;
  time_t       beta_ready;
  time_t       beta_early;
  time_t       feed_late2;
  time_t       feed_late3;
  time_t       fork_free;
  time_t       update_free;
  time_t       metrics_ready;
  time_t       acc_early;
  time_t       sel_early;
  time_t       plan_time;
  logic        saved;
  logic        reread_done;
  logic        region_b;
  logic [8:4]  stage_b;
  time_t       save_time;
  logic [5:0]  save_stall;
  logic        save_planned;
  time_t       totals_time;
  logic        totals_planned;

  logic        step_push;
  step_t       step_record;
  logic        step_full;
  logic        feed_push;
  feed_t       feed_record;
  logic        feed_full;
  logic        metric_push;
  metric_op_t  metric_record;
  logic        metric_full;

  // operation classes
  logic        op_memory;
  logic        op_register;
  logic        op_folded;
  logic        op_rate0;
  logic        op_fork;
  logic        op_accumulators;
  time_t       op_words;
  logic [2:0]  op_chunks;

  always_comb begin
    op_folded = op.folded;
    op_memory = op.memory_step;
    op_register = op.register_step;
    op_rate0 = op.rate0;
    op_fork = op.forking;
    op_accumulators = uses_accumulators(op.node_kind);
    op_words = time_t'(1) << (op.stage - 4'd3);
    op_chunks = 3'((op.info_bits + 6'd7) >> 3);
  end

  // earliest cycle of the operation at the head: the latest of its terms, each a register
  // less a small constant, through a balanced tree
  time_t term [4];
  time_t save_start;
  logic  resumed_acc;

  // a rate-0 or repetition checkpoint node of the resumed decode takes its kept totals, as
  // if its stream had ended in cycle -1
  assign resumed_acc = op.resumed && op_accumulators;

  function automatic time_t latest(input time_t value [4]);
    latest = later(later(value[0], value[1]), later(value[2], value[3]));
  endfunction

  // The registers hold these offsets already: acc_early and sel_early are the units' free
  // cycles less 4, last_late the last select plus 2, feed_late2 and feed_late3 the feed
  // cycle plus 2 and 3. fork_free is the later of the sorter's free cycle and the cycle two
  // before the last information-bit write, and a resumed decode starts it at its first
  // clone less 2. Terms that never bind are left out: the select stage less 3 is never later
  // than the free read, and beta, read a cycle before the select stage, comes with the last
  // select.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      term[i] = '0;
    end
    if (op_memory) begin
      term[0] = issue_free;
      term[1] = op.child_acc ? acc_early : '0;
      term[2] = (op.child_sel || op.right_sel) ? sel_early : '0;
      term[3] = last_select_valid ? last_select : '0;
    end else if (op_register) begin
      term[0] = issue_free;
      term[1] = register_ready[op.stage[1:0]];
      term[2] = last_select_valid ? last_late : '0;
    end else if (op_folded) begin
      term[0] = hold;
      term[1] = op.left_rate0 ? '0 : last_late;
    end else if (op_rate0) begin
      term[0] = resumed_acc ? BIAS + 12'd1 : feed_late2;
      term[1] = update_free;
      term[2] = last_select_valid ? last_late : '0;
    end else begin
      term[0] = resumed_acc ? BIAS + 12'd1 : (op_accumulators ? feed_late2 : feed_late3);
      term[1] = fork_free;
      term[2] = metrics_ready;
    end
    save_start = later(later(issue_free, select_early + 12'd3), metrics_ready);
  end

  always_ff @(posedge clk) begin
    if (!rst && plan_state == PLAN_FETCH && op_valid) begin
      select_before_read: assert (select_early <= issue_free);
      beta_with_select: assert (!last_select_valid || (beta_early == last_select && beta_ready == last_late));
    end
  end

  // checkpoint words and the information-bit restore
  logic [9:6] kept;
  logic [3:0] top_stage;
  logic [7:0] kept_bits;
  logic [2:0] kept_words;
  logic [1:0] kept_info_words;
  logic [3:0] alive_paths;
  logic [5:0] stall_cycles;
  logic [4:0] restore_cycles;

  always_comb begin
    top_stage = 4'd0;
    for (int s = 6; s <= 9; s++) begin
      kept[s] = (4'(s) > resume_stage) && (4'(s) <= log2n) && !resume_position[s-1]
                && ((resume_position & 9'((1 << (s - 1)) - 1)) != 9'd0);
      if (kept[s]) begin
        top_stage = 4'(s);
      end
    end
    case (top_stage)
      4'd9: kept_bits = resume_position[7:0];
      4'd8: kept_bits = {1'b0, resume_position[6:0]};
      4'd7: kept_bits = {2'd0, resume_position[5:0]};
      4'd6: kept_bits = {3'd0, resume_position[4:0]};
      default: kept_bits = 8'd0;
    endcase
    kept_words = {1'b0, kept_bits[7:6]} + {2'd0, kept_bits[5:0] != 6'd0};
    kept_info_words = resume_info[7:6] + {1'b0, resume_info[5:0] != 6'd0};
    alive_paths = 4'd1 << resume_alive;
    stall_cycles = 6'(({3'd0, kept_words} + {4'd0, kept_info_words}) * {2'd0, alive_paths});
    restore_cycles = (kept_info_words == 2'd0) ? 5'd0
                     : 5'({2'd0, kept_info_words} * alive_paths) + 5'(K_RESTORE);
  end

  // the first cycle of the resumed decode's plan
  always_ff @(posedge clk) begin
    if (rst) begin
      plan_state <= PLAN_IDLE;
    end else if (root_start || first_end) begin
      plan_state <= PLAN_FETCH;
    end else begin
      case (plan_state)
        PLAN_FETCH: begin
          if (op_valid) begin
            if (op.save && !saved) begin
              plan_state <= PLAN_SAVE;
            end else if (op.resumed && op_fork && !op_accumulators && !reread_done) begin
              plan_state <= PLAN_REREAD;
            end else if (op.kind == OP_END) begin
              plan_state <= PLAN_DONE;
            end else begin
              plan_state <= PLAN_APPLY;
            end
          end
        end
        PLAN_SAVE: begin
          plan_state <= PLAN_SAVE_APPLY;
        end
        PLAN_SAVE_APPLY, PLAN_REREAD: begin
          plan_state <= PLAN_FETCH;
        end
        PLAN_APPLY: begin
          if (!(step_push && step_full) && !(feed_push && feed_full) && !(metric_push && metric_full)) begin
            plan_state <= PLAN_FETCH;
          end
        end
        PLAN_DONE: begin
          if (state == STATE_GAP) begin
            plan_state <= PLAN_IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  time_t unit_free;
  time_t fork_span;
  time_t fork_free_span;
  logic  read_child16;
  logic  read_child32;

  logic fetch_clock;

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (rst || (plan_state == PLAN_FETCH && op_valid)),
    .test_enable (test_enable),
    .gated_clock (fetch_clock)
  );

  always_ff @(posedge fetch_clock) begin
    plan_time <= latest(term);
    unit_free <= later(op.child_acc ? acc_early + 12'd3 : '0,
                       (op.child_sel || op.right_sel) ? sel_early + 12'd3 : '0);
    // from the first compare to the last information-bit write, which is never before
    // the cycle after the last clone
    fork_span <= 12'(2 * int'(op.forks)) + 12'(op_chunks);
    fork_free_span <= 12'(2 * int'(op.forks)) + ((op_chunks > 3'd2) ? 12'(op_chunks - 3'd2) : 12'd0);
    read_child16 <= op_memory && op.stage == 4'd4;
    read_child32 <= op_memory && op.stage == 4'd5;
  end

  assign op_pop = (plan_state == PLAN_APPLY && !(step_push && step_full) && !(feed_push && feed_full)
                   && !(metric_push && metric_full))
                  || (plan_state == PLAN_FETCH && op_valid && op.kind == OP_END);

  // a stage is read from region B once it has been written there since the checkpoint
  function automatic logic stage_region(input logic [3:0] stage);
    stage_region = 1'b0;
    for (int s = 4; s <= 8; s++) begin
      if (stage == 4'(s) && stage != log2n) begin
        stage_region = stage_b[s];
      end
    end
  endfunction

  // start of the operation at the head, after the hazard rules that bump it by a cycle
  time_t      start;
  logic       forward;
  time_t      ready;
  time_t      last_compare;
  logic [2:0] register_source;

  // A child of 16 read right after its parent's step waits for the read that forwards the
  // high half (ban4 less 1), and a child of 16 or 32 skips the cycle in which a read would
  // meet its parent's write of the same word. A register step skips the f/g cycles of the
  // memory step before it. The operation's class is registered in the fetch cycle, since
  // the start then feeds the queue entries through adders and compares.
  always_comb begin
    start = plan_time;
    if (read_child16 && (plan_time == ban4 || plan_time + 12'd2 == ban4)) begin
      start = plan_time + 12'd1;
    end
    if (read_child32 && plan_time == ban5) begin
      start = plan_time + 12'd1;
    end
    if (op_register && plan_time == fg_memory_last) begin
      start = plan_time + 12'd1;
    end
    if (op_register && plan_time + 12'd1 == fg_memory_last) begin
      start = plan_time + 12'd2;
    end
    forward = read_child16 && start + 12'd1 == ban4;
    ready = start + 12'd1;
    last_compare = start + 12'(2 * (int'(op.forks) - 1));
    // the node registers of a child of stage s are llr1, llr2, llr4 or llr8
    register_source = 3'(op.stage);
  end

  always_comb begin
    step_record = '0;
    step_record.start = start;
    step_record.kind = op_memory ? STEP_MEMORY : STEP_REGISTER;
    step_record.stage = op.stage;
    step_record.g = (op.kind == OP_G);
    step_record.merged = op.merged;
    step_record.beta_zero = (op.kind == OP_G) && op.left_rate0;
    step_record.read_region = stage_region(op.stage);
    step_record.write_region = region_b;
    step_record.forward = forward;
    step_record.acc = op.child_acc;
    step_record.sel = op.child_sel || op.right_sel;
    step_record.beta_base = op.position[7:4];
    if (plan_state == PLAN_REREAD) begin
      step_record.start = issue_free;
      step_record.kind = STEP_REREAD;
      step_record.stage = op.stage;
      step_record.g = 1'b0;
      step_record.merged = 1'b0;
      step_record.beta_zero = 1'b0;
      step_record.read_region = 1'b0;
      step_record.forward = 1'b0;
      step_record.acc = 1'b0;
      step_record.sel = 1'b1;
    end
    feed_record.start = later(ready, unit_free);
    feed_record.acc = op.child_acc;
    feed_record.source = (op_register && op.merged) ? SOURCE_HELD : register_source;
    feed_record.stage = 3'(op.stage - 4'd1);
    if (op_folded) begin
      feed_record.start = later(plan_time, unit_free);
    end
    metric_record.start = start;
    metric_record.update = op_rate0;
    metric_record.kind = op.node_kind;
    metric_record.stage = op.stage[2:0];
    metric_record.position = op.position;
    metric_record.forks = op.forks;
    metric_record.info_base = op.info_base;
    metric_record.info_bits = op.info_bits;
    metric_record.fold = op.fold;
  end

  assign step_push = (plan_state == PLAN_APPLY && op_memory && !op.root)
                     || (plan_state == PLAN_APPLY && op_register)
                     || (plan_state == PLAN_REREAD);
  assign feed_push = plan_state == PLAN_APPLY && (op.child_acc || op.child_sel)
                     && (op_register || (op_folded && op.stage <= 4'd4));
  assign metric_push = plan_state == PLAN_APPLY && (op_rate0 || op_fork);

  logic apply;

  assign apply = plan_state == PLAN_APPLY && !(step_push && step_full) && !(feed_push && feed_full)
                 && !(metric_push && metric_full);

  // The plan registers start with each decode, and with the reset too, because the save
  // fires from save_planned and save_time without a look at the state.
  always_ff @(posedge clk) begin
    if (rst || root_start || first_end) begin
      issue_free <= BIAS + 12'd1;
      select_early <= BIAS - 12'd3;
      fg_memory_last <= '0;
      ban4 <= '0;
      ban5 <= '0;
      for (int s = 0; s < 4; s++) begin
        register_ready[s] <= BIAS;
      end
      feed_late2 <= BIAS + 12'd2;
      feed_late3 <= BIAS + 12'd3;
      hold <= BIAS;
      pass_feed <= BIAS;
      last_select <= BIAS;
      last_late <= BIAS + 12'd2;
      last_select_valid <= 1'b0;
      beta_ready <= BIAS;
      beta_early <= BIAS - 12'd2;
      fork_free <= later(BIAS + 12'd1, BIAS - 12'd1 + (first_end ? 12'(restore_cycles) : 12'd0));
      update_free <= BIAS + 12'd1;
      metrics_ready <= BIAS;
      acc_early <= BIAS - 12'd4;
      sel_early <= BIAS - 12'd4;
      plan_end <= BIAS + 12'd1;
      plan_done <= 1'b0;
      saved <= 1'b0;
      reread_done <= 1'b0;
      region_b <= first_end;
      stage_b <= '0;
      save_planned <= 1'b0;
      totals_planned <= 1'b0;
    end else if (plan_state == PLAN_FETCH && op_valid && op.kind == OP_END) begin
      plan_done <= 1'b1;
    end else if (plan_state == PLAN_SAVE) begin
      // the save rotates the rows that a G step takes beta from, so it follows every
      // select stage, and the metrics it keeps are final
      saved <= 1'b1;
      save_time <= save_start;
      save_stall <= stall_cycles;
      region_b <= 1'b1;
    end else if (plan_state == PLAN_SAVE_APPLY) begin
      save_planned <= 1'b1;
      if (save_stall != 6'd0) begin
        issue_free <= save_time + 12'(save_stall);
        fork_free <= later(fork_free, save_time + 12'(save_stall));
        update_free <= later(update_free, save_time + 12'(save_stall));
      end
    end else if (plan_state == PLAN_REREAD) begin
      // a rate-1 or SPC checkpoint node of the smaller set: its words read twice from region A
      reread_done <= 1'b1;
      fg_memory_last <= issue_free + (op_words << 1) + 12'd1;
      issue_free <= issue_free + (op_words << 1);
      select_early <= issue_free + (op_words << 1);
      feed_late2 <= issue_free + (op_words << 1) + 12'd4;
      feed_late3 <= issue_free + (op_words << 1) + 12'd5;
    end else if (apply) begin
      if (op_memory) begin
        issue_free <= start + op_words;
        select_early <= start + op_words;
        fg_memory_last <= start + op_words + 12'd1;
        feed_late2 <= start + op_words + 12'd4;
        feed_late3 <= start + op_words + 12'd5;
        if (op.stage >= 4'd5) begin
          if (op.stage == 4'd5) begin
            ban4 <= start + 12'd6;
          end
          if (op.stage == 4'd6) begin
            ban5 <= start + 12'd8;
          end
          if (region_b) begin
            stage_b[op.stage - 4'd1] <= 1'b1;
          end
        end else begin
          register_ready[3] <= start + op_words + 12'd3;
        end
        if (op.merged) begin
          hold <= start + op_words + 12'd3;
          pass_feed <= start + op_words + 12'd2;
        end
        if (op.c_acc) begin
          totals_time <= start + op_words + 12'd4;
          totals_planned <= 1'b1;
        end
      end
      if (op_register) begin
        issue_free <= ready;
        register_ready[op.stage[1:0] - 2'd1] <= ready;
        feed_late2 <= later(ready + 12'd2, unit_free + 12'd2);
        feed_late3 <= later(ready + 12'd3, unit_free + 12'd3);
        if (op.merged) begin
          hold <= ready;
        end
      end
      if (op_folded) begin
        if (op.stage >= 4'd5) begin
          feed_late2 <= pass_feed + 12'd2;
          feed_late3 <= pass_feed + 12'd3;
        end else begin
          register_ready[op.stage[1:0] - 2'd1] <= plan_time;
          feed_late2 <= later(plan_time + 12'd2, unit_free + 12'd2);
          feed_late3 <= later(plan_time + 12'd3, unit_free + 12'd3);
        end
      end
      if (op_rate0) begin
        acc_early <= start - 12'd4;
        update_free <= start + 12'd3;
        metrics_ready <= start + 12'd3;
        plan_end <= later(plan_end, start + 12'd3);
      end
      if (op_fork) begin
        last_select <= last_compare + 12'd1;
        last_late <= last_compare + 12'd3;
        last_select_valid <= 1'b1;
        fork_free <= start + fork_free_span;
        beta_ready <= last_compare + 12'd3;
        beta_early <= last_compare + 12'd1;
        plan_end <= later(plan_end, start + fork_span);
        if (op_accumulators) begin
          acc_early <= start - 12'd4;
        end else begin
          sel_early <= last_compare - 12'd5;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && apply && op.root) begin
      root_at_cycle_1: assert (start == BIAS + 12'd1);
    end
    if (!rst && step_push) begin
      step_in_time: assert (step_record.start > now + 12'd1 || state != STATE_DECODE);
    end
    if (!rst && feed_push) begin
      feed_in_time: assert (feed_record.start > now + 12'd1 || state != STATE_DECODE);
    end
    if (!rst && metric_push) begin
      metric_in_time: assert (metric_record.start > now + 12'd2 || state != STATE_DECODE);
    end
    if (!rst && state == STATE_DECODE && plan_state == PLAN_FETCH && op_valid && op.kind == OP_END) begin
      planned_before_end: assert (now < plan_end);
    end
  end

  // timed queues
  step_t      step_head;
  logic       step_valid;
  logic       step_pop;
  metric_op_t metric_head;
  logic       metric_valid;
  logic       metric_pop;

  plan_queue #(
    .WIDTH ($bits(step_t)),
    .DEPTH (4)
  ) u_steps (
    .clk        (clk),
    .rst        (rst || root_start || first_end),
    .test_enable (test_enable),
    .push       (step_push && apply || (plan_state == PLAN_REREAD)),
    .push_data  (step_record),
    .pop        (step_pop),
    .head_valid (step_valid),
    .head_data  (step_head),
    .full       (step_full)
  );

  // register streams of the accumulators and of the selection, one queue each, since a
  // folded pass can feed both units in one cycle
  feed_t acc_feed_head;
  logic  acc_feed_valid;
  logic  acc_feed_full;
  logic  acc_feed_pop;
  feed_t sel_feed_head;
  logic  sel_feed_valid;
  logic  sel_feed_full;
  logic  sel_feed_pop;

  plan_queue #(
    .WIDTH ($bits(feed_t)),
    .DEPTH (2)
  ) u_acc_feeds (
    .clk        (clk),
    .rst        (rst || root_start || first_end),
    .test_enable (test_enable),
    .push       (feed_push && apply && feed_record.acc),
    .push_data  (feed_record),
    .pop        (acc_feed_pop),
    .head_valid (acc_feed_valid),
    .head_data  (acc_feed_head),
    .full       (acc_feed_full)
  );

  plan_queue #(
    .WIDTH ($bits(feed_t)),
    .DEPTH (2)
  ) u_sel_feeds (
    .clk        (clk),
    .rst        (rst || root_start || first_end),
    .test_enable (test_enable),
    .push       (feed_push && apply && !feed_record.acc),
    .push_data  (feed_record),
    .pop        (sel_feed_pop),
    .head_valid (sel_feed_valid),
    .head_data  (sel_feed_head),
    .full       (sel_feed_full)
  );

  assign feed_full = feed_record.acc ? acc_feed_full : sel_feed_full;

  plan_queue #(
    .WIDTH ($bits(metric_op_t)),
    .DEPTH (4)
  ) u_metrics (
    .clk        (clk),
    .rst        (rst || root_start || first_end),
    .test_enable (test_enable),
    .push       (metric_push && apply),
    .push_data  (metric_record),
    .pop        (metric_pop),
    .head_valid (metric_valid),
    .head_data  (metric_head),
    .full       (metric_full)
  );

  // step pipeline: read (issue), data, f/g, select and write stages
  logic       fire_step;
  logic       fire_root;
  logic       issue_valid;
  logic [5:0] issue_word;
  logic [5:0] issue_last;
  logic [3:0] issue_stage;
  logic       issue_channel;
  logic       issue_g;
  logic       issue_merged;
  logic       issue_beta_zero;
  logic       issue_read_region;
  logic       issue_write_region;
  logic       issue_forward;
  logic       issue_acc;
  logic       issue_sel;
  logic       issue_reread;
  logic [3:0] issue_beta_base;

  assign fire_step = step_valid && step_head.start == next_cycle;
  assign fire_root = (state == STATE_DECODE) && !second_pass && now == BIAS;
  assign step_pop = fire_step;

  function automatic logic [5:0] word_mask(input logic [3:0] stage);
    case (stage)
      4'd9: word_mask = 6'd63;
      4'd8: word_mask = 6'd31;
      4'd7: word_mask = 6'd15;
      4'd6: word_mask = 6'd7;
      4'd5: word_mask = 6'd3;
      4'd4: word_mask = 6'd1;
      default: word_mask = 6'd0;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_word <= 6'd0;
      issue_last <= 6'd0;
      issue_stage <= 4'd0;
      issue_channel <= 1'b0;
      issue_g <= 1'b0;
      issue_merged <= 1'b0;
      issue_beta_zero <= 1'b0;
      issue_read_region <= 1'b0;
      issue_write_region <= 1'b0;
      issue_forward <= 1'b0;
      issue_acc <= 1'b0;
      issue_sel <= 1'b0;
      issue_reread <= 1'b0;
      issue_beta_base <= 4'd0;
    end else if (fire_root) begin
      issue_valid <= 1'b1;
      issue_word <= 6'd0;
      issue_last <= word_mask(log2n);
      issue_stage <= log2n;
      issue_channel <= 1'b1;
      issue_g <= 1'b0;
      issue_merged <= 1'b0;
      issue_beta_zero <= 1'b0;
      issue_read_region <= 1'b0;
      issue_write_region <= 1'b0;
      issue_forward <= 1'b0;
      issue_acc <= 1'b1;
      issue_sel <= 1'b0;
      issue_reread <= 1'b0;
      issue_beta_base <= 4'd0;
    end else if (fire_step && step_head.kind != STEP_REGISTER) begin
      issue_valid <= 1'b1;
      issue_word <= 6'd0;
      issue_last <= (step_head.kind == STEP_REREAD) ? {word_mask(step_head.stage)[4:0], 1'b1}
                                                    : word_mask(step_head.stage);
      issue_stage <= step_head.stage;
      issue_channel <= (step_head.stage == log2n);
      issue_g <= step_head.g;
      issue_merged <= step_head.merged;
      issue_beta_zero <= step_head.beta_zero;
      issue_read_region <= step_head.read_region;
      issue_write_region <= step_head.write_region;
      issue_forward <= step_head.forward;
      issue_acc <= step_head.acc;
      issue_sel <= step_head.sel;
      issue_reread <= (step_head.kind == STEP_REREAD);
      issue_beta_base <= step_head.beta_base;
    end else if (issue_valid && issue_word != issue_last) begin
      issue_word <= issue_word + 6'd1;
    end else begin
      issue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && fire_step && step_head.kind != STEP_REGISTER) begin
      one_step_at_a_time: assert (!(issue_valid && issue_word != issue_last) && !fire_root);
    end
  end

  assign decoder_read_enable = issue_valid && issue_channel;
  assign decoder_read_address = {slot, issue_word};
  assign stage_read_enable = issue_valid && !issue_channel;
  assign stage_read_address = {issue_read_region, stage_base(issue_stage) | (issue_word & word_mask(issue_stage))};
  assign pointer_read_stage = issue_stage;

  // register step
  assign step_next = fire_step && step_head.kind == STEP_REGISTER;
  assign step_next_size = step_head.stage[1:0];
  assign step_next_g = step_head.g;
  assign step_next_merged = step_head.merged;

  // data stage: the memories' read data pass the crossbar into its register
  logic       data_valid;
  logic [5:0] data_word;
  logic [5:0] data_beta_word;
  logic [3:0] data_stage;
  logic       data_channel;
  logic       data_g;
  logic       data_merged;
  logic       data_beta_zero;
  logic       data_write_region;
  logic       data_forward;
  logic       data_acc;
  logic       data_sel;
  logic       data_reread;
  logic       data_upper;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= issue_valid;
    end
    data_word <= issue_word;
    data_beta_word <= {issue_beta_base, 2'd0} | issue_word;
    data_stage <= issue_stage;
    data_channel <= issue_channel;
    data_g <= issue_g;
    data_merged <= issue_merged;
    data_beta_zero <= issue_beta_zero;
    data_write_region <= issue_write_region;
    data_forward <= issue_forward;
    data_acc <= issue_acc;
    data_sel <= issue_sel;
    data_reread <= issue_reread;
    data_upper <= issue_reread && (issue_word > (issue_last >> 1));
  end

  assign crossbar_channel = data_channel;
  assign crossbar_enable = data_valid && !data_channel;
  assign crossbar_forward = data_valid && data_forward;

  // f/g stage
  logic       fg_valid;
  logic [5:0] fg_word;
  logic [3:0] fg_stage;
  logic       fg_g;
  logic       fg_merged;
  logic       fg_beta_zero;
  logic       fg_write_region;
  logic       fg_acc;
  logic       fg_sel;
  logic       fg_reread;

  always_ff @(posedge clk) begin
    if (rst) begin
      fg_valid <= 1'b0;
    end else begin
      fg_valid <= data_valid;
    end
    fg_word <= data_word;
    fg_stage <= data_stage;
    fg_g <= data_g;
    fg_merged <= data_merged;
    fg_beta_zero <= data_beta_zero;
    fg_write_region <= data_write_region;
    fg_acc <= data_acc;
    fg_sel <= data_sel;
    fg_reread <= data_reread;
  end

  assign data_next = data_valid;
  assign data_next_reread = data_reread;
  assign data_next_upper = data_upper;
  assign beta_next_slot = data_stage;
  // A slot of the partial sums lies at its node's position modulo 256. The node of a g step
  // is aligned to twice the slot, so its position bits and the word index do not overlap.
  assign beta_next_group = data_beta_word;

  assign select_next = fg_valid;
  assign select_next_g = fg_g;
  assign select_next_beta_zero = fg_beta_zero;
  assign select_next_merged = fg_merged;
  assign select_next_wide = fg_stage >= 4'd5;
  assign select_next_load = (fg_stage == 4'd4) && !fg_reread;
  assign select_next_high = fg_word[0];

  // streams: the select stage of a step, or a node register at its feed cycle
  logic fire_acc_feed;
  logic fire_sel_feed;

  assign fire_acc_feed = acc_feed_valid && acc_feed_head.start == next_cycle;
  assign fire_sel_feed = sel_feed_valid && sel_feed_head.start == next_cycle;
  assign acc_feed_pop = fire_acc_feed;
  assign sel_feed_pop = fire_sel_feed;

  always_comb begin
    acc_next = fg_valid && fg_acc;
    acc_next_source = SOURCE_SELECT;
    acc_next_first = (fg_word == 6'd0);
    sel_next = fg_valid && fg_sel;
    sel_next_source = SOURCE_SELECT;
    sel_next_first = (fg_word == 6'd0);
    sel_next_word = fg_word[2:0];
    sel_next_stage = fg_reread ? fg_stage[2:0] : 3'(fg_stage - 4'd1);
    if (fire_acc_feed) begin
      acc_next = 1'b1;
      acc_next_source = acc_feed_head.source;
      acc_next_first = 1'b1;
    end
    if (fire_sel_feed) begin
      sel_next = 1'b1;
      sel_next_source = sel_feed_head.source;
      sel_next_first = 1'b1;
      sel_next_word = 3'd0;
      sel_next_stage = sel_feed_head.stage;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      one_stream_a_unit: assert (!(fire_acc_feed && fg_valid && fg_acc)
                                 && !(fire_sel_feed && fg_valid && fg_sel));
      feeds_in_time: assert (!(acc_feed_valid && acc_feed_head.start < next_cycle && state == STATE_DECODE)
                             && !(sel_feed_valid && sel_feed_head.start < next_cycle && state == STATE_DECODE));
      steps_in_time: assert (!(step_valid && step_head.start < next_cycle && state == STATE_DECODE));
      metrics_in_time: assert (!(metric_valid && metric_head.start < next_cycle + 12'd1 && state == STATE_DECODE));
    end
  end

  // select and write stages
  logic       select_valid;
  logic [5:0] select_word;
  logic [3:0] select_stage;
  logic       select_region;
  logic       write_valid;
  logic [5:0] write_word;
  logic [3:0] write_stage;
  logic       write_high;
  logic       write_region;
  logic       write_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      select_valid <= fg_valid && fg_stage >= 4'd5 && !fg_reread;
      write_valid <= select_valid;
    end
    select_word <= fg_word;
    select_stage <= fg_stage;
    select_region <= fg_write_region;
    write_word <= select_word & (word_mask(select_stage) >> 1);
    write_stage <= select_stage - 4'd1;
    write_high <= (select_word & ~(word_mask(select_stage) >> 1)) != 6'd0;
    write_region <= select_region;
    write_first <= (select_word == 6'd0);
  end

  assign stage_write_enable = write_valid;
  assign stage_write_address = {write_region, stage_base(write_stage) | write_word};
  assign stage_write_mask = {{32{write_high}}, {32{!write_high}}};
  assign pointer_set_enable = write_valid && write_first;
  assign pointer_set_stage = write_stage;

  // metric operations: forks (compare, select, clone) and rate-0 updates, prepared in the
  // cycle before their first compare or update
  metric_op_t active;
  logic       active_valid;
  logic [4:0] metric_count;
  logic [4:0] last_select_count;
  logic       metric_room;
  logic       fire_metric;

  assign last_select_count = {1'b0, active.forks, 1'b0};
  assign metric_room = !active_valid || (active.update && metric_count >= 5'd1)
                       || (!active.update && metric_count >= last_select_count);
  assign fire_metric = metric_valid && metric_head.start == next_cycle + 12'd1 && metric_room;
  assign metric_pop = fire_metric;

  always_ff @(posedge clk) begin
    if (!rst && metric_valid && metric_head.start == next_cycle + 12'd1) begin
      metric_in_order: assert (metric_room);
    end
  end

  logic active_clock;

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (rst || fire_metric),
    .test_enable (test_enable),
    .gated_clock (active_clock)
  );

  always_ff @(posedge active_clock) begin
    active <= metric_head;
  end

  always_ff @(posedge clk) begin
    if (rst || root_start || first_end) begin
      active_valid <= 1'b0;
      metric_count <= 5'd0;
    end else if (fire_metric) begin
      active_valid <= 1'b1;
      metric_count <= 5'd0;
    end else if (active_valid) begin
      metric_count <= metric_count + 5'd1;
      if ((active.update && metric_count >= 5'd1) || (!active.update && metric_count >= last_select_count)) begin
        active_valid <= 1'b0;
      end
    end
  end

  assign prepare_next = fire_metric;
  assign prepare_next_kind = metric_head.update ? KIND_RATE0 : metric_head.kind;
  assign prepare_next_stage = metric_head.stage;

  logic last_fork_select;

  assign last_fork_select = active_valid && !active.update && metric_count == last_select_count;

  always_ff @(posedge clk) begin
    if (rst || root_start || first_end) begin
      metric_select <= 1'b0;
      metric_last <= 1'b0;
      metric_update <= 1'b0;
      node_clone <= 1'b0;
    end else begin
      metric_select <= active_valid && !active.update && metric_count[0]
                       && metric_count < last_select_count;
      metric_last <= active_valid && !active.update && metric_count + 5'd1 == last_select_count;
      metric_update <= active_valid && active.update && metric_count == 5'd0;
      node_clone <= last_fork_select;
    end
  end

  assign fold_next = last_fork_select && active.fold;
  assign fold_next_size = active.stage[1:0];
  assign node_clone_next = last_fork_select;
  assign merge_next = last_fork_select || (active_valid && active.update && metric_count == 5'd0);
  assign merge_stage = active.stage;
  assign merge_position = active.position;
  assign merge_log2n = log2n;

  // information bits of a node, a byte a cycle from its last clone on
  logic       info_active;
  logic [7:0] info_position;
  logic [5:0] info_remaining;
  logic [1:0] info_index;

  always_ff @(posedge clk) begin
    if (rst || root_start || first_end) begin
      info_active <= 1'b0;
      info_position <= 8'd0;
      info_remaining <= 6'd0;
      info_index <= 2'd0;
      info_chunk <= 2'd0;
    end else begin
      info_chunk <= info_index;
      if (last_fork_select) begin
        info_active <= 1'b1;
        info_position <= active.info_base;
        info_remaining <= active.info_bits;
        info_index <= 2'd0;
      end else if (info_active) begin
        info_position <= info_position + 8'd8;
        info_remaining <= info_remaining - 6'd8;
        info_index <= info_index + 2'd1;
        if (info_remaining <= 6'd8) begin
          info_active <= 1'b0;
        end
      end
    end
  end

  assign info_next = info_active;
  assign info_base = info_position;
  assign info_count = (info_remaining >= 6'd8) ? 4'd8 : info_remaining[3:0];

  // a clone never meets a write of the information bits, which the store takes a cycle after
  // info_next
  logic info_writing;

  always_ff @(posedge clk) begin
    info_writing <= !rst && info_next;
    if (!rst && info_writing) begin
      no_clone_while_writing: assert (!node_clone);
    end
  end

  // every fork of one node follows the previous one within three cycles
  logic [1:0] fork_gap;
  logic       fork_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      fork_gap <= 2'd0;
      fork_pending <= 1'b0;
    end else if (metric_select) begin
      fork_gap <= 2'd0;
      fork_pending <= !metric_last;
    end else if (fork_pending && fork_gap != 2'd3) begin
      fork_gap <= fork_gap + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && fork_pending && !metric_select) begin
      decision_spacing: assert (fork_gap < 2'd2);
    end
  end

  // decode end
  assign decode_end = plan_done && now == plan_end;

  // first cycles of a decode, from registers as they reach every path unit and metric
  always_ff @(posedge clk) begin
    if (rst) begin
      metric_init <= 1'b0;
      resume_restore <= 1'b0;
    end else begin
      metric_init <= (state == STATE_IDLE) && cand_valid && !cand_error;
      resume_restore <= resume_start;
    end
  end

  // checkpoint: metrics and pointers kept when the save begins, the checkpoint node's
  // totals two cycles after the select stage of its last LLRs
  logic save_fire;

  assign save_fire = save_planned && !second_pass && next_cycle == save_time && save_stall != 6'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checkpoint_save <= 1'b0;
      totals_save <= 1'b0;
    end else begin
      checkpoint_save <= save_planned && !second_pass && state == STATE_DECODE && next_cycle == save_time;
      totals_save <= totals_planned && !second_pass && state == STATE_DECODE && next_cycle == totals_time;
    end
  end

  // partial-sum slot the resume needs: the highest ancestor whose left child holds the
  // checkpoint node and starts before it, which holds every lower one, and the first word of
  // the array that it covers (only the low half of it for slot 6)
  logic [2:0] sum_words;
  logic [1:0] info_words;
  logic       resume_half;
  logic [1:0] resume_word;

  assign sum_words = kept_words;
  assign info_words = kept_info_words;
  assign rotate_span = 3'((4'd1 << resume_alive) - 4'd1);

  always_comb begin
    case (top_stage)
      4'd9, 4'd8: begin
        resume_half = 1'b0;
        resume_word = 2'd0;
      end
      4'd7: begin
        resume_half = 1'b0;
        resume_word = {resume_position[7], 1'b0};
      end
      default: begin
        resume_half = 1'b1;
        resume_word = resume_position[7:6];
      end
    endcase
  end

  // checkpoint transfers, one word a cycle through row 0 of the partial sums and the
  // information bits: the paths rotate by one after each path's last word, so that every
  // path passes row 0 and the rows end in their own order
  // The last word of a path is registered with the count, because the copy controls
  // below reach every bit of the partial sums and the information bits.
  logic       move_active;
  move_t      move_kind;
  logic [2:0] move_path;
  logic [2:0] move_word;
  logic [2:0] move_words;
  logic       move_path_end;
  logic       move_end;

  assign move_end = move_path_end && (move_path == rotate_span);

  always_ff @(posedge clk) begin
    if (rst) begin
      move_active <= 1'b0;
      move_kind <= MOVE_SAVE;
      move_path <= 3'd0;
      move_word <= 3'd0;
      move_words <= 3'd0;
      move_path_end <= 1'b0;
    end else if (save_fire) begin
      move_active <= 1'b1;
      move_kind <= MOVE_SAVE;
      move_path <= 3'd0;
      move_word <= 3'd0;
      move_words <= kept_words + {1'b0, kept_info_words};
      move_path_end <= (kept_words + {1'b0, kept_info_words} == 3'd1);
    end else if (first_end && sum_words != 3'd0) begin
      move_active <= 1'b1;
      move_kind <= MOVE_SUMS;
      move_path <= 3'd0;
      move_word <= 3'd0;
      move_words <= sum_words;
      move_path_end <= (sum_words == 3'd1);
    end else if (resume_start && info_words != 2'd0) begin
      move_active <= 1'b1;
      move_kind <= MOVE_INFO;
      move_path <= 3'd0;
      move_word <= 3'd0;
      move_words <= {1'b0, info_words};
      move_path_end <= (info_words == 2'd1);
    end else if (move_active) begin
      if (move_end) begin
        move_active <= 1'b0;
      end else if (move_path_end) begin
        move_word <= 3'd0;
        move_path <= move_path + 3'd1;
        move_path_end <= (move_words == 3'd1);
      end else begin
        move_word <= move_word + 3'd1;
        move_path_end <= (move_word + 3'd2 == move_words);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      last_word_of_path: assert (move_path_end == (move_word == move_words - 3'd1));
    end
  end

  // save: partial-sum words of the highest kept slot, then the information-bit words. The
  // selects are registered, so row 0 is read, and the rows rotate, one cycle after the count.
  logic       save_valid;
  logic       save_info;
  logic [2:0] save_info_word;
  logic [1:0] save_array_word;
  logic [5:0] write_address_next;
  logic       save_write;
  logic [5:0] save_address;

  assign save_valid = move_active && move_kind == MOVE_SAVE;
  assign save_info = (move_word >= sum_words);
  assign save_info_word = move_word - sum_words;
  assign save_array_word = resume_word + move_word[1:0];
  assign write_address_next = {move_path, save_info,
                               save_info ? save_info_word[1:0] : move_word[1:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_save_select <= 8'd0;
      info_save_select <= 3'd0;
      save_write <= 1'b0;
      save_address <= 6'd0;
      checkpoint_write_enable <= 1'b0;
      checkpoint_write_address <= 6'd0;
    end else begin
      sum_save_select <= (save_valid && !save_info) ? (8'd1 << {resume_half, save_array_word}) : 8'd0;
      info_save_select <= (save_valid && save_info) ? (3'd1 << save_info_word[1:0]) : 3'd0;
      save_write <= save_valid;
      save_address <= write_address_next;
      checkpoint_write_enable <= save_write;
      checkpoint_write_address <= save_address;
    end
  end

  always_ff @(posedge clk) begin
    checkpoint_write_data <= sum_save_word | info_save_word;
  end

  // restore: read, then load the word into row 0 in the cycle its data leaves the memory
  logic       restore_valid;
  logic       load_valid;
  logic       load_last;
  logic       load_info;
  logic [2:0] load_word;
  logic [1:0] load_array_word;

  assign restore_valid = move_active && move_kind != MOVE_SAVE;
  assign checkpoint_read_enable = restore_valid;
  assign checkpoint_read_address = {move_path, move_kind == MOVE_INFO, move_word[1:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid <= 1'b0;
      load_last <= 1'b0;
      load_info <= 1'b0;
      load_word <= 3'd0;
    end else begin
      load_valid <= restore_valid;
      load_last <= move_end;
      load_info <= (move_kind == MOVE_INFO);
      load_word <= move_word;
    end
  end

  // each saved partial-sum word goes back to its place in the array
  assign load_array_word = resume_word + load_word[1:0];

  assign restore_word = checkpoint_read_data;
  assign sum_load = (load_valid && !load_info) ? (4'd1 << load_array_word) : 4'd0;
  assign info_load = (load_valid && load_info) ? (3'd1 << load_word[1:0]) : 3'd0;

  // copy controls of the next cycle, which the units register: the rotation after a path's
  // last saved word, the clear of row 0 with each path's first restored word, and the
  // rotation after the last restored word
  logic final_shift;

  assign final_shift = load_valid && load_last;
  assign sum_copy_next = (save_valid && move_path_end) || (restore_valid && move_kind == MOVE_SUMS)
                         || (final_shift && !load_info);
  assign info_copy_next = (save_valid && move_path_end) || (restore_valid && move_kind == MOVE_INFO)
                          || (final_shift && load_info);
  assign copy_shift_next = (save_valid && move_path_end) || (restore_valid && move_word == 3'd0)
                           || final_shift;
  assign copy_clear_next = restore_valid && move_word == 3'd0;

  // the partial sums are back in place before the resumed decode starts, and its first
  // clone follows the information-bit restore
  always_ff @(posedge clk) begin
    if (!rst && resume_start) begin
      restored_in_time: assert (!move_active && !load_valid);
    end
    if (!rst && (node_clone || metric_select)) begin
      clone_after_restore: assert (!(move_active && move_kind == MOVE_INFO) && !load_valid);
    end
  end

endmodule
