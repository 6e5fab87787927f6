module tree_sequencer (
  input  logic        clk,
  input  logic        rst,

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

  output logic        fg_next_enable,
  output logic        fg_next_g,
  output logic [3:0]  fg_next_stage,
  output logic        fg_next_high,
  output logic        fg_next_first,
  output logic        sort_compare,
  output logic [1:0]  node_kind,
  output logic [2:0]  node_stage,

  output logic        metric_init,
  output logic        metric_select,
  output logic        metric_single,
  output logic        clone_enable,

  output logic [3:0]  beta_next_slot,
  output logic [5:0]  beta_next_group,
  output logic        merge_next,
  output logic [2:0]  merge_stage,
  output logic [8:0]  merge_position,
  output logic [7:0]  merge_info_base,
  output logic [3:0]  merge_info_count,

  input  logic [7:0]  path_alive,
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
  output logic [7:0]  sum_load,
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

  localparam logic [1:0] KIND_RATE0 = 2'd0;
  localparam logic [1:0] KIND_REPETITION = 2'd1;
  localparam logic [1:0] KIND_RATE1 = 2'd2;
  localparam logic [1:0] KIND_SPC = 2'd3;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_CRC_WAIT,
    STATE_ERROR_WAIT,
    STATE_GAP
  } state_t;

  typedef enum logic [2:0] {
    OP_START,
    OP_STEP,
    OP_LEAF,
    OP_END,
    OP_SAVE,
    OP_RESTORE
  } op_t;

  typedef enum logic [1:0] {
    MOVE_SAVE,
    MOVE_SUMS,
    MOVE_INFO
  } move_t;

  state_t      state;
  logic        second_pass;
  logic        slot;
  logic [3:0]  log2n;
  logic        equal_sizes;
  logic [7:0]  second_k;
  logic [7:0]  second_a;
  logic        second_index;

  op_t         op;
  logic [6:0]  op_cycle;
  logic [6:0]  step_last_cycle;
  logic [3:0]  op_stage;
  logic [8:0]  op_position;
  logic        op_g;
  logic [3:0]  forks_left;
  logic [7:0]  info_count;
  logic [15:0] cycle_count;
  logic        op_end;

  logic [3:0]  child_stage;
  logic [8:0]  child_position;
  logic        child_special;
  logic [1:0]  child_kind;
  logic [9:0]  leaf_next;
  logic        leaf_last;
  logic [3:0]  up_stage;
  logic [8:0]  up_position;
  logic [3:0]  next_stage;
  logic [8:0]  next_position;
  logic        next_g;
  logic        start_step;
  logic        start_leaf;
  logic        start_decode;
  logic        resume_start;
  logic [3:0]  leaf_info;

  logic        sort_rank;
  logic        penalty_prepare;
  logic        metric_compare;
  logic        fg_valid;
  logic        fg_g;
  logic [3:0]  fg_stage;

  logic        issue_valid;
  logic [5:0]  issue_word;
  logic [5:0]  issue_last;
  logic [3:0]  issue_stage;
  logic        issue_channel;
  logic        issue_g;
  logic        data_valid;
  logic [5:0]  data_word;
  logic [3:0]  data_stage;
  logic        data_channel;
  logic        data_g;
  logic [5:0]  fg_word;
  logic        write_valid;
  logic [5:0]  write_word;
  logic [3:0]  write_stage;
  logic        write_high;

  logic [1:0]  leaf_wait;
  logic        leaf_done;

  logic        checkpoint_armed;
  logic        region_b;
  logic [8:4]  stage_b;
  logic        issue_region;
  logic        data_region;
  logic        fg_region;
  logic        write_region;
  logic        read_region;
  logic        checkpoint_step;
  logic        checkpoint_child16;
  logic        child_special_second;
  logic        take_checkpoint;
  logic        save_needed;
  logic        type_second_first;
  logic        first_end;
  logic        checkpoint_saves;
  logic [2:0]  checkpoint_delay;

  logic [9:6]  kept;
  logic [3:0]  top_stage;
  logic [7:0]  kept_bits;
  logic [2:0]  kept_words;
  logic [1:0]  kept_info_words;
  logic [3:0]  resume_stage;
  logic [8:0]  resume_position;
  logic [7:0]  resume_info;
  logic [9:6]  resume_kept;
  logic [2:0]  resume_base;
  logic [2:0]  resume_block;
  logic [2:0]  sum_words;
  logic [1:0]  info_words;

  logic        move_active;
  move_t       move_kind;
  logic [2:0]  move_path;
  logic [2:0]  move_word;
  logic [2:0]  move_words;
  logic        move_path_end;
  logic        move_end;
  logic [2:0]  save_row;
  logic [2:0]  save_info_word;
  logic        save_info;
  logic [5:0]  write_address_next;
  logic        save_valid;
  logic        save_write;
  logic [5:0]  save_address;
  logic        load_valid;
  logic        load_first;
  logic        load_last;
  logic        load_info;
  logic [2:0]  load_word;
  logic        loaded;
  logic        loaded_first;
  logic        loaded_last;
  logic        loaded_info;
  logic [7:0]  sum_targets;
  logic [2:0]  block;
  logic        final_shift;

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
      TYPE_RATE1: special_node = (stage <= 4'd3);
      TYPE_SPC: special_node = (stage <= 4'd3) && (stage >= 4'd2);
      default: special_node = 1'b0;
    endcase
    if (stage == 4'd0) begin
      special_node = 1'b1;
    end
  endfunction

  function automatic logic [5:0] word_count_mask(input logic [3:0] stage);
    case (stage)
      4'd9: word_count_mask = 6'd63;
      4'd8: word_count_mask = 6'd31;
      4'd7: word_count_mask = 6'd15;
      4'd6: word_count_mask = 6'd7;
      4'd5: word_count_mask = 6'd3;
      4'd4: word_count_mask = 6'd1;
      default: word_count_mask = 6'd0;
    endcase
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
          if (op == OP_END && op_end) begin
            crc_start <= 1'b1;
            state <= STATE_CRC_WAIT;
            if (second_pass) begin
              decode_cycles_second <= cycle_count + 16'd1;
            end else begin
              decode_cycles_first <= cycle_count + 16'd1;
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

  assign start_decode = (state == STATE_IDLE && cand_valid && !cand_error) || resume_start;
  assign resume_start = (state == STATE_CRC_WAIT && crc_done && !second_pass && !equal_sizes);
  assign event_candidate = cand_done;
  assign status_busy = (state != STATE_IDLE);

  // next node after a step: the child, or the child's left child
  assign child_stage = op_stage - 4'd1;
  assign child_position = op_position | (op_g ? (9'd1 << child_stage) : 9'd0);
  assign child_special = special_node(lookup_type, child_stage);

  always_comb begin
    case (lookup_type)
      TYPE_REPETITION: child_kind = KIND_REPETITION;
      TYPE_RATE1: child_kind = KIND_RATE1;
      TYPE_SPC: child_kind = KIND_SPC;
      default: child_kind = KIND_RATE0;
    endcase
    if (child_stage == 4'd0) begin
      child_kind = (lookup_type == TYPE_RATE1) ? KIND_RATE1 : KIND_RATE0;
    end
  end

  // next node after a leaf: right child of the lowest ancestor whose left child holds it
  assign leaf_next = {1'b0, op_position} + (10'd1 << op_stage);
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

  always_comb begin
    case (node_kind)
      KIND_REPETITION: leaf_info = 4'd1;
      KIND_RATE1: leaf_info = 4'd1 << node_stage;
      KIND_SPC: leaf_info = (4'd1 << node_stage) - 4'd1;
      default: leaf_info = 4'd0;
    endcase
  end

  assign leaf_done = clone_enable && !metric_compare;

  always_comb begin
    case (op)
      OP_START: op_end = 1'b1;
      OP_STEP: op_end = (op_cycle == step_last_cycle);
      OP_LEAF: op_end = leaf_done;
      OP_SAVE: op_end = move_end;
      OP_RESTORE: op_end = loaded && loaded_last;
      default: op_end = 1'b1;
    endcase
  end

  // checkpoint: the first node of 16 or more that the first decode enters, whose two masks
  // differ and which has size 16 or is special in either set
  assign type_second_first = checkpoint_armed && !take_checkpoint && next_stage >= 4'd5;
  assign first_end = (state == STATE_DECODE) && (op == OP_END) && !second_pass && !equal_sizes;
  assign take_checkpoint = (state == STATE_DECODE) && checkpoint_step && (op == OP_STEP) && op_end
                           && lookup_differs
                           && (checkpoint_child16 || child_special || child_special_second);

  // partial-sum slots the resume needs, from the child's lookup address: ancestors whose
  // left child holds the child and starts before it, every lower one a part of the highest
  always_comb begin
    top_stage = 4'd0;
    for (int s = 6; s <= 9; s++) begin
      kept[s] = (4'(s) > lookup_stage) && (4'(s) <= log2n) && !lookup_position[s-1]
                && ((lookup_position & 9'((1 << (s - 1)) - 1)) != 9'd0);
      if (kept[s]) begin
        top_stage = 4'(s);
      end
    end
    case (top_stage)
      4'd9: kept_bits = lookup_position[7:0];
      4'd8: kept_bits = {1'b0, lookup_position[6:0]};
      4'd7: kept_bits = {2'd0, lookup_position[5:0]};
      4'd6: kept_bits = {3'd0, lookup_position[4:0]};
      default: kept_bits = 8'd0;
    endcase
    kept_words = {1'b0, kept_bits[7:6]} + {2'd0, kept_bits[5:0] != 6'd0};
    kept_info_words = info_count[7:6] + {1'b0, info_count[5:0] != 6'd0};
    save_needed = (kept != 4'd0) || (info_count != 8'd0);
  end

  always_comb begin
    start_step = 1'b0;
    start_leaf = 1'b0;
    next_stage = op_stage;
    next_position = op_position;
    next_g = 1'b0;
    if (state == STATE_DECODE && op_end) begin
      case (op)
        OP_START: begin
          if (!second_pass) begin
            start_step = 1'b1;
            next_stage = log2n;
            next_position = 9'd0;
          end else if (info_words == 2'd0) begin
            next_stage = child_stage;
            next_position = child_position;
            start_leaf = child_special;
            start_step = !child_special;
          end
        end
        OP_STEP, OP_SAVE, OP_RESTORE: begin
          next_stage = child_stage;
          next_position = child_position;
          if (!(take_checkpoint && checkpoint_saves)) begin
            start_leaf = child_special;
            start_step = !child_special;
          end
        end
        OP_LEAF: begin
          start_step = !leaf_last;
          next_stage = up_stage;
          next_position = up_position;
          next_g = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // operation sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      op <= OP_START;
      op_cycle <= 7'd0;
      step_last_cycle <= 7'd0;
      op_stage <= 4'd0;
      op_position <= 9'd0;
      op_g <= 1'b0;
      info_count <= 8'd0;
      cycle_count <= 16'd0;
      lookup_second <= 1'b0;
      lookup_stage <= 4'd0;
      lookup_position <= 9'd0;
      child_special_second <= 1'b0;
      checkpoint_step <= 1'b0;
      checkpoint_child16 <= 1'b0;
      checkpoint_saves <= 1'b0;
      node_kind <= KIND_RATE0;
      node_stage <= 3'd0;
      merge_next <= 1'b0;
      merge_stage <= 3'd0;
      merge_position <= 9'd0;
      merge_info_base <= 8'd0;
      merge_info_count <= 4'd0;
      pointer_set_enable <= 1'b0;
      pointer_set_stage <= 4'd0;
    end else begin
      op_cycle <= op_cycle + 7'd1;
      pointer_set_enable <= 1'b0;
      if (state == STATE_DECODE) begin
        cycle_count <= cycle_count + 16'd1;
      end
      if (op == OP_STEP && op_cycle == 7'd0) begin
        lookup_second <= second_pass;
      end
      if (op == OP_STEP && op_cycle == 7'd1) begin
        child_special_second <= special_node(lookup_type, lookup_stage);
      end
      checkpoint_saves <= save_needed;
      if (start_decode) begin
        op <= OP_START;
        op_cycle <= 7'd0;
        checkpoint_step <= 1'b0;
        info_count <= resume_start ? resume_info : 8'd0;
        cycle_count <= 16'd1;
        if (!resume_start) begin
          lookup_second <= 1'b0;
        end
      end
      if (state == STATE_DECODE && op == OP_START && second_pass && info_words != 2'd0) begin
        op <= OP_RESTORE;
      end
      if (take_checkpoint && checkpoint_saves) begin
        op <= OP_SAVE;
      end
      // the second set's type of a child of 16 or more is asked first, for the checkpoint
      if (start_step) begin
        op <= OP_STEP;
        op_cycle <= 7'd0;
        op_stage <= next_stage;
        op_position <= next_position;
        op_g <= next_g;
        lookup_second <= second_pass || type_second_first;
        checkpoint_step <= type_second_first;
        checkpoint_child16 <= (next_stage == 4'd5);
        lookup_stage <= next_stage - 4'd1;
        lookup_position <= next_position | (next_g ? (9'd1 << (next_stage - 4'd1)) : 9'd0);
        if (next_stage >= 4'd5) begin
          step_last_cycle <= 7'({1'b0, word_count_mask(next_stage)} + 7'd2);
          pointer_set_enable <= 1'b1;
          pointer_set_stage <= next_stage - 4'd1;
        end else if (next_stage == 4'd4) begin
          step_last_cycle <= 7'd3;
        end else begin
          step_last_cycle <= 7'd1;
        end
      end
      if (start_leaf) begin
        op <= OP_LEAF;
        op_cycle <= 7'd0;
        op_stage <= next_stage;
        op_position <= next_position;
        node_kind <= child_kind;
        node_stage <= next_stage[2:0];
      end
      // merge of the leaf, its address held from the leaf on so that the units can
      // decode it a cycle early, and its enable a cycle ahead (the last fork's cycle B)
      merge_next <= (state == STATE_DECODE) && (op == OP_LEAF) && metric_select
                    && (forks_left == 4'd0);
      if (op == OP_LEAF) begin
        merge_stage <= op_stage[2:0];
        merge_position <= op_position;
        merge_info_base <= info_count;
        merge_info_count <= leaf_info;
      end
      if (state == STATE_DECODE && op == OP_LEAF && op_end) begin
        info_count <= info_count + {4'd0, leaf_info};
        if (leaf_last) begin
          op <= OP_END;
          op_cycle <= 7'd0;
        end
      end
      // the resumed decode enters the checkpoint node as if its parent's step had ended
      if (first_end) begin
        op_stage <= resume_stage + 4'd1;
        op_position <= resume_position & ~(9'd1 << resume_stage);
        op_g <= resume_position[resume_stage];
        lookup_second <= 1'b1;
        lookup_stage <= resume_stage;
        lookup_position <= resume_position;
      end
    end
  end

  // checkpoint state and stage-memory regions
  always_ff @(posedge clk) begin
    if (rst) begin
      checkpoint_armed <= 1'b0;
      region_b <= 1'b0;
      stage_b <= '0;
      checkpoint_delay <= 3'd0;
      resume_stage <= 4'd4;
      resume_position <= 9'd0;
      resume_info <= 8'd0;
      resume_kept <= '0;
      resume_base <= 3'd0;
      resume_block <= 3'd0;
      sum_words <= 3'd0;
      info_words <= 2'd0;
      rotate_span <= 3'd0;
    end else begin
      checkpoint_delay <= {checkpoint_delay[1:0], take_checkpoint};
      if (start_decode) begin
        checkpoint_armed <= !resume_start && !cand_equal;
        region_b <= resume_start;
        stage_b <= '0;
      end
      if (take_checkpoint) begin
        checkpoint_armed <= 1'b0;
        region_b <= 1'b1;
        resume_stage <= lookup_stage;
        resume_position <= lookup_position;
        resume_info <= info_count;
        resume_kept <= kept;
        sum_words <= kept_words;
        info_words <= kept_info_words;
        rotate_span <= {path_alive[4], path_alive[2], path_alive[1]};
        case (top_stage)
          4'd9: begin
            resume_base <= 3'd4;
            resume_block <= 3'd0;
          end
          4'd8: begin
            resume_base <= 3'd2;
            resume_block <= {lookup_position[8], 2'd0};
          end
          4'd7: begin
            resume_base <= 3'd1;
            resume_block <= {lookup_position[8:7], 1'b0};
          end
          default: begin
            resume_base <= 3'd0;
            resume_block <= lookup_position[8:6];
          end
        endcase
      end
      if (start_step && next_stage >= 4'd5 && (region_b || take_checkpoint)) begin
        stage_b[next_stage - 4'd1] <= 1'b1;
      end
    end
  end

  assign checkpoint_save = checkpoint_delay[0];
  assign totals_save = checkpoint_delay[2];

  // first cycle of the resumed decode, from a register as it reaches every path unit
  always_ff @(posedge clk) begin
    if (rst) begin
      resume_restore <= 1'b0;
    end else begin
      resume_restore <= resume_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      restore_at_start: assert (resume_restore
                                == ((state == STATE_DECODE) && (op == OP_START) && second_pass));
    end
  end

  // checkpoint transfers, one word a cycle through row 0 of the partial sums and the
  // information bits: the paths rotate by one after each path's last word, so that every
  // path passes row 0 and the rows end in their own order
  // The last word of a path is registered with the count, because the copy controls
  // below reach every bit of the partial sums and the information bits.
  assign move_end = move_path_end && (move_path == rotate_span);

  always_ff @(posedge clk) begin
    if (rst) begin
      move_active <= 1'b0;
      move_kind <= MOVE_SAVE;
      move_path <= 3'd0;
      move_word <= 3'd0;
      move_words <= 3'd0;
      move_path_end <= 1'b0;
    end else if (take_checkpoint && checkpoint_saves) begin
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
  assign save_valid = move_active && move_kind == MOVE_SAVE;
  assign save_info = (move_word >= sum_words);
  assign save_info_word = move_word - sum_words;
  assign save_row = resume_base + move_word;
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
      sum_save_select <= (save_valid && !save_info) ? (8'd1 << save_row) : 8'd0;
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

  // restore: read, register the word, load it into row 0
  assign checkpoint_read_enable = move_active && move_kind != MOVE_SAVE;
  assign checkpoint_read_address = {move_path, move_kind == MOVE_INFO, move_word[1:0]};

  // each saved partial-sum word also fills the lower kept slots that cover its positions
  assign block = resume_block + load_word;

  always_comb begin
    sum_targets = 8'd0;
    sum_targets[0] = resume_kept[6] && (block == resume_position[8:6]);
    sum_targets[1] = resume_kept[7] && (block[2:1] == resume_position[8:7]);
    sum_targets[2 + int'(block[0])] = resume_kept[8] && (block[2] == resume_position[8]);
    sum_targets[4 + int'(block[1:0])] = resume_kept[9];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid <= 1'b0;
      load_first <= 1'b0;
      load_last <= 1'b0;
      load_info <= 1'b0;
      load_word <= 3'd0;
      loaded <= 1'b0;
      loaded_first <= 1'b0;
      loaded_last <= 1'b0;
      loaded_info <= 1'b0;
      sum_load <= 8'd0;
      info_load <= 3'd0;
      final_shift <= 1'b0;
    end else begin
      load_valid <= checkpoint_read_enable;
      load_first <= (move_word == 3'd0);
      load_last <= move_end;
      load_info <= (move_kind == MOVE_INFO);
      load_word <= move_word;
      loaded <= load_valid;
      loaded_first <= load_first;
      loaded_last <= load_last;
      loaded_info <= load_info;
      sum_load <= (load_valid && !load_info) ? sum_targets : 8'd0;
      info_load <= (load_valid && load_info) ? (3'd1 << load_word[1:0]) : 3'd0;
      final_shift <= loaded && loaded_last;
    end
  end

  always_ff @(posedge clk) begin
    restore_word <= checkpoint_read_data;
  end

  // copy controls of the next cycle, which the units register
  assign sum_copy_next = (save_valid && move_path_end) || (load_valid && !load_info)
                         || (loaded && loaded_last && !loaded_info);
  assign info_copy_next = (save_valid && move_path_end) || (load_valid && load_info)
                          || (loaded && loaded_last && loaded_info);
  assign copy_shift_next = (save_valid && move_path_end) || (load_valid && load_first)
                           || (loaded && loaded_last);
  assign copy_clear_next = load_valid && load_first;

  // read issue, one word a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_word <= 6'd0;
      issue_last <= 6'd0;
      issue_stage <= 4'd0;
      issue_channel <= 1'b0;
      issue_g <= 1'b0;
      issue_region <= 1'b0;
    end else if (start_step && next_stage >= 4'd4) begin
      issue_valid <= 1'b1;
      issue_word <= 6'd0;
      issue_last <= word_count_mask(next_stage);
      issue_stage <= next_stage;
      issue_channel <= (next_stage == log2n);
      issue_g <= next_g;
      issue_region <= region_b || take_checkpoint;
    end else if (issue_valid && issue_word != issue_last) begin
      issue_word <= issue_word + 6'd1;
    end else begin
      issue_valid <= 1'b0;
    end
  end

  assign decoder_read_enable = issue_valid && issue_channel;
  assign decoder_read_address = {slot, issue_word};
  assign stage_read_enable = issue_valid && !issue_channel;
  assign stage_read_address = {read_region, stage_base(issue_stage) | issue_word};
  assign pointer_read_stage = issue_stage;

  // a stage is read from region B once it has been written since the checkpoint
  always_comb begin
    case (issue_stage)
      4'd4, 4'd5, 4'd6, 4'd7, 4'd8: read_region = stage_b[issue_stage];
      default: read_region = 1'b0;
    endcase
  end

  // data, f/g and write stages
  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
      data_word <= 6'd0;
      data_stage <= 4'd0;
      data_channel <= 1'b0;
      data_g <= 1'b0;
      data_region <= 1'b0;
      fg_valid <= 1'b0;
      fg_word <= 6'd0;
      fg_stage <= 4'd0;
      fg_g <= 1'b0;
      fg_region <= 1'b0;
      write_valid <= 1'b0;
      write_word <= 6'd0;
      write_stage <= 4'd0;
      write_high <= 1'b0;
      write_region <= 1'b0;
    end else begin
      if (start_step && next_stage <= 4'd3) begin
        data_valid <= 1'b1;
        data_word <= 6'd0;
        data_stage <= next_stage;
        data_channel <= 1'b0;
        data_g <= next_g;
      end else begin
        data_valid <= issue_valid;
        data_word <= issue_word;
        data_stage <= issue_stage;
        data_channel <= issue_channel;
        data_g <= issue_g;
      end
      data_region <= issue_region;
      fg_valid <= data_valid;
      fg_word <= data_word;
      fg_stage <= data_stage;
      fg_g <= data_g;
      fg_region <= data_region;
      write_valid <= fg_valid && (fg_stage >= 4'd5);
      write_word <= fg_word & (word_count_mask(fg_stage) >> 1);
      write_stage <= fg_stage - 4'd1;
      write_high <= (fg_word & ~(word_count_mask(fg_stage) >> 1)) != 6'd0;
      write_region <= fg_region;
    end
  end

  assign crossbar_channel = data_channel;
  assign crossbar_enable = (data_stage >= 4'd4);
  assign beta_next_slot = issue_stage;
  assign beta_next_group = issue_word;
  assign fg_next_enable = data_valid;
  assign fg_next_g = data_g;
  assign fg_next_stage = data_stage;
  assign fg_next_high = data_word[0];
  assign fg_next_first = (data_word == 6'd0);
  assign stage_write_enable = write_valid;
  assign stage_write_address = {write_region, stage_base(write_stage) | write_word};
  assign stage_write_mask = {{32{write_high}}, {32{!write_high}}};

  // leaf schedule
  always_ff @(posedge clk) begin
    if (rst) begin
      leaf_wait <= 2'd0;
      sort_compare <= 1'b0;
      sort_rank <= 1'b0;
      penalty_prepare <= 1'b0;
      metric_compare <= 1'b0;
      metric_select <= 1'b0;
      metric_single <= 1'b0;
      clone_enable <= 1'b0;
      forks_left <= 4'd0;
    end else begin
      leaf_wait <= {leaf_wait[0], 1'b0};
      sort_compare <= 1'b0;
      sort_rank <= sort_compare;
      penalty_prepare <= sort_rank;
      metric_select <= metric_compare;
      clone_enable <= metric_select;
      metric_compare <= leaf_wait[1] || penalty_prepare || (metric_select && forks_left != 4'd0);
      if (metric_select && forks_left != 4'd0) begin
        forks_left <= forks_left - 4'd1;
      end
      // rate-0 and repetition wait two cycles for the child's penalty totals
      if (start_leaf) begin
        metric_single <= (child_kind == KIND_RATE0);
        case (child_kind)
          KIND_RATE0, KIND_REPETITION: begin
            leaf_wait <= 2'b01;
            forks_left <= 4'd0;
          end
          KIND_RATE1: begin
            sort_compare <= 1'b1;
            forks_left <= (next_stage == 4'd3) ? 4'd6 : ((4'd1 << next_stage) - 4'd1);
          end
          default: begin
            sort_compare <= 1'b1;
            forks_left <= (4'd1 << next_stage) - 4'd2;
          end
        endcase
      end
    end
  end

  // first cycle of a first decode, from a register as it reaches every metric
  always_ff @(posedge clk) begin
    if (rst) begin
      metric_init <= 1'b0;
    end else begin
      metric_init <= (state == STATE_IDLE) && cand_valid && !cand_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      init_at_start: assert (metric_init
                             == ((op == OP_START) && (state == STATE_DECODE) && !second_pass));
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
      fork_pending <= (forks_left != 4'd0);
    end else if (fork_pending && fork_gap != 2'd3) begin
      fork_gap <= fork_gap + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && fork_pending && !metric_select) begin
      decision_spacing: assert (fork_gap < 2'd2);
    end
  end

  // the partial sums are back in place before the resumed decode starts
  always_ff @(posedge clk) begin
    if (!rst && resume_start) begin
      restored_in_time: assert (!move_active && !load_valid && !loaded && !final_shift);
    end
  end

endmodule
