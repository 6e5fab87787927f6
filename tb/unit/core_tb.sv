`timescale 1ns / 1ps

module core_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = !clk;

  // candidate hand-off
  logic        cand_valid;
  logic [3:0]  cand_log2n;
  logic [7:0]  cand_first_k;
  logic [7:0]  cand_second_k;
  logic        cand_first_index;
  logic        cand_equal;
  logic        cand_done;

  logic        lookup_second;
  logic [3:0]  lookup_stage;
  logic [8:0]  lookup_position;
  logic [2:0]  lookup_type;
  logic        lookup_differs;
  logic        decoder_read_enable;
  logic [6:0]  decoder_read_address;
  logic [63:0] channel_read_data;
  logic        channel_write_enable;
  logic [6:0]  channel_write_address;
  logic [63:0] channel_write_data;

  // tree sequencer
  logic        stage_read_enable;
  logic [6:0]  stage_read_address;
  logic        stage_write_enable;
  logic [6:0]  stage_write_address;
  logic [63:0] stage_write_mask;
  logic [3:0]  pointer_read_stage;
  logic        pointer_set_enable;
  logic [3:0]  pointer_set_stage;
  logic        crossbar_channel;
  logic        crossbar_enable;
  logic        data_next;
  logic        crossbar_forward;
  logic        data_next_reread;
  logic        data_next_upper;
  logic        step_next;
  logic [1:0]  step_next_size;
  logic        step_next_g;
  logic        step_next_merged;
  logic        select_next;
  logic        select_next_g;
  logic        select_next_beta_zero;
  logic        select_next_merged;
  logic        select_next_wide;
  logic        select_next_load;
  logic        select_next_high;
  logic        acc_next;
  logic [2:0]  acc_next_source;
  logic        acc_next_first;
  logic        sel_next;
  logic [2:0]  sel_next_source;
  logic        sel_next_first;
  logic [2:0]  sel_next_word;
  logic [2:0]  sel_next_stage;
  logic        prepare_next;
  logic [1:0]  prepare_next_kind;
  logic [2:0]  prepare_next_stage;
  logic        metric_init;
  logic        metric_select;
  logic        metric_last;
  logic        metric_update;
  logic        fold_next;
  logic [1:0]  fold_next_size;
  logic        node_clone_next;
  logic        node_clone;
  logic [3:0]  beta_next_slot;
  logic [5:0]  beta_next_group;
  logic        merge_next;
  logic [2:0]  merge_stage;
  logic [8:0]  merge_position;
  logic [3:0]  merge_log2n;
  logic        info_next;
  logic [7:0]  info_base;
  logic [3:0]  info_count;
  logic [1:0]  info_chunk;
  logic        checkpoint_save;
  logic        totals_save;
  logic        resume_restore;
  logic        sum_copy_next;
  logic        info_copy_next;
  logic        copy_shift_next;
  logic        copy_clear_next;
  logic [2:0]  rotate_span;
  logic [7:0]  sum_save_select;
  logic [2:0]  info_save_select;
  logic [3:0]  sum_load;
  logic [2:0]  info_load;
  logic [63:0] restore_word;
  logic [63:0] sum_save_word;
  logic [63:0] info_save_word;
  logic        checkpoint_read_enable;
  logic [5:0]  checkpoint_read_address;
  logic [63:0] checkpoint_read_data;
  logic        checkpoint_write_enable;
  logic [5:0]  checkpoint_write_address;
  logic [63:0] checkpoint_write_data;
  logic [7:0]  path_alive;
  logic        crc_start;
  logic        crc_error;
  logic [7:0]  crc_k;
  logic [7:0]  crc_a;
  logic [15:0] crc_rnti;
  logic [7:0]  crc_tag;
  logic        crc_index;
  logic        crc_repeat;
  logic        crc_done;
  logic        event_candidate;
  logic        event_error;
  logic [15:0] decode_cycles_first;
  logic [15:0] decode_cycles_second;
  logic        status_busy;

  tree_sequencer u_tree_sequencer (
    .clk                      (clk),
    .rst                      (rst),
    .test_enable              (1'b0),
    .cand_valid               (cand_valid),
    .cand_slot                (1'b0),
    .cand_log2n               (cand_log2n),
    .cand_first_k             (cand_first_k),
    .cand_second_k            (cand_second_k),
    .cand_first_a             (cand_first_k - 8'd24),
    .cand_second_a            (cand_second_k - 8'd24),
    .cand_first_index         (cand_first_index),
    .cand_equal               (cand_equal),
    .cand_error               (1'b0),
    .cand_tag                 (8'd0),
    .cand_rnti                (16'd0),
    .cand_done                (cand_done),
    .lookup_second            (lookup_second),
    .lookup_stage             (lookup_stage),
    .lookup_position          (lookup_position),
    .lookup_type              (lookup_type),
    .lookup_differs           (lookup_differs),
    .decoder_read_enable      (decoder_read_enable),
    .decoder_read_address     (decoder_read_address),
    .stage_read_enable        (stage_read_enable),
    .stage_read_address       (stage_read_address),
    .stage_write_enable       (stage_write_enable),
    .stage_write_address      (stage_write_address),
    .stage_write_mask         (stage_write_mask),
    .pointer_read_stage       (pointer_read_stage),
    .pointer_set_enable       (pointer_set_enable),
    .pointer_set_stage        (pointer_set_stage),
    .crossbar_channel         (crossbar_channel),
    .crossbar_enable          (crossbar_enable),
    .crossbar_forward         (crossbar_forward),
    .data_next                (data_next),
    .data_next_reread         (data_next_reread),
    .data_next_upper          (data_next_upper),
    .step_next                (step_next),
    .step_next_size           (step_next_size),
    .step_next_g              (step_next_g),
    .step_next_merged         (step_next_merged),
    .select_next              (select_next),
    .select_next_g            (select_next_g),
    .select_next_beta_zero    (select_next_beta_zero),
    .select_next_merged       (select_next_merged),
    .select_next_wide         (select_next_wide),
    .select_next_load         (select_next_load),
    .select_next_high         (select_next_high),
    .acc_next                 (acc_next),
    .acc_next_source          (acc_next_source),
    .acc_next_first           (acc_next_first),
    .sel_next                 (sel_next),
    .sel_next_source          (sel_next_source),
    .sel_next_first           (sel_next_first),
    .sel_next_word            (sel_next_word),
    .sel_next_stage           (sel_next_stage),
    .prepare_next             (prepare_next),
    .prepare_next_kind        (prepare_next_kind),
    .prepare_next_stage       (prepare_next_stage),
    .metric_init              (metric_init),
    .metric_select            (metric_select),
    .metric_last              (metric_last),
    .metric_update            (metric_update),
    .fold_next                (fold_next),
    .fold_next_size           (fold_next_size),
    .node_clone_next          (node_clone_next),
    .node_clone               (node_clone),
    .beta_next_slot           (beta_next_slot),
    .beta_next_group          (beta_next_group),
    .merge_next               (merge_next),
    .merge_stage              (merge_stage),
    .merge_position           (merge_position),
    .merge_log2n              (merge_log2n),
    .info_next                (info_next),
    .info_base                (info_base),
    .info_count               (info_count),
    .info_chunk               (info_chunk),
    .checkpoint_save          (checkpoint_save),
    .totals_save              (totals_save),
    .resume_restore           (resume_restore),
    .sum_copy_next            (sum_copy_next),
    .info_copy_next           (info_copy_next),
    .copy_shift_next          (copy_shift_next),
    .copy_clear_next          (copy_clear_next),
    .rotate_span              (rotate_span),
    .sum_save_select          (sum_save_select),
    .info_save_select         (info_save_select),
    .sum_load                 (sum_load),
    .info_load                (info_load),
    .restore_word             (restore_word),
    .sum_save_word            (sum_save_word),
    .info_save_word           (info_save_word),
    .checkpoint_read_enable   (checkpoint_read_enable),
    .checkpoint_read_address  (checkpoint_read_address),
    .checkpoint_read_data     (checkpoint_read_data),
    .checkpoint_write_enable  (checkpoint_write_enable),
    .checkpoint_write_address (checkpoint_write_address),
    .checkpoint_write_data    (checkpoint_write_data),
    .crc_start                (crc_start),
    .crc_error                (crc_error),
    .crc_k                    (crc_k),
    .crc_a                    (crc_a),
    .crc_rnti                 (crc_rnti),
    .crc_tag                  (crc_tag),
    .crc_index                (crc_index),
    .crc_repeat               (crc_repeat),
    .crc_done                 (crc_done),
    .event_candidate          (event_candidate),
    .event_error              (event_error),
    .decode_cycles_first      (decode_cycles_first),
    .decode_cycles_second     (decode_cycles_second),
    .status_busy              (status_busy)
  );

  // list state shared by the paths
  localparam int NODE_BITS = 184;
  localparam int FORK_BITS = 84;
  localparam int LIST_BITS = 26;

  logic [8*64-1:0]        stage_read_data;
  logic [8*64-1:0]        stage_write_data;
  logic [8*64-1:0]        path_word;
  logic [8*8-1:0]         read_select;
  logic [8*8-1:0]         clone_select;
  logic [8*8-1:0]         origin_select;
  logic [8*8-1:0]         pointer_origin;
  logic [8*8-1:0]         path_origin;
  logic [7:0]             clone_bit;
  logic [8*12-1:0]        penalty_zero;
  logic [8*12-1:0]        penalty_one;
  logic [8*18-1:0]        next_cost;
  logic [7:0]             next_keep;
  logic [8*12-1:0]        path_metric;
  logic [8*NODE_BITS-1:0] node_state_all;
  logic [8*FORK_BITS-1:0] fork_state_all;
  logic [8*LIST_BITS-1:0] list_state_all;
  logic [8*32-1:0]        beta_pattern;
  logic [8*4-1:0]         beta_word;
  logic [8*7-1:0]         beta_small;
  logic [6:0]             small_merge;
  logic [8*8-1:0]         info_bits;
  logic [8*164-1:0]       path_bits;

  read_crossbar u_read_crossbar (
    .clk               (clk),
    .stage_read_data   (stage_read_data),
    .channel_read_data (channel_read_data),
    .read_channel      (crossbar_channel),
    .read_enable       (crossbar_enable),
    .read_forward      (crossbar_forward),
    .read_select       (read_select),
    .write_data        (stage_write_data),
    .path_word         (path_word)
  );

  pointer_table u_pointer_table (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (1'b0),
    .set_enable     (pointer_set_enable),
    .set_stage      (pointer_set_stage),
    .clone_enable   (node_clone),
    .origin_select  (pointer_origin),
    .save_enable    (checkpoint_save),
    .restore_enable (resume_restore),
    .read_stage     (pointer_read_stage),
    .read_select    (read_select)
  );

  metric_sorter u_metric_sorter (
    .clk                 (clk),
    .rst                 (rst),
    .test_enable         (1'b0),
    .metric_init         (metric_init),
    .metric_select       (metric_select),
    .metric_last         (metric_last),
    .metric_update       (metric_update),
    .metric_save         (checkpoint_save),
    .metric_restore      (resume_restore),
    .penalty_zero        (penalty_zero),
    .penalty_one         (penalty_one),
    .next_cost           (next_cost),
    .next_keep           (next_keep),
    .clone_select        (clone_select),
    .origin_select       (origin_select),
    .pointer_origin      (pointer_origin),
    .path_origin         (path_origin),
    .clone_bit           (clone_bit),
    .path_metric         (path_metric),
    .path_alive          (path_alive)
  );

  partial_sum_array u_partial_sum_array (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (1'b0),
    .clone_next      (node_clone_next),
    .clone_select    (origin_select),
    .copy_next       (sum_copy_next),
    .copy_shift_next (copy_shift_next),
    .copy_clear_next (copy_clear_next),
    .rotate_span     (rotate_span),
    .save_select     (sum_save_select),
    .save_word       (sum_save_word),
    .load_enable     (sum_load),
    .load_word       (restore_word),
    .merge_next      (merge_next),
    .merge_stage     (merge_stage),
    .merge_position  (merge_position),
    .merge_log2n     (merge_log2n),
    .beta_pattern    (beta_pattern),
    .beta_next_slot  (beta_next_slot),
    .beta_next_group (beta_next_group),
    .beta_word       (beta_word),
    .beta_small      (beta_small),
    .small_merge     (small_merge)
  );

  info_bit_store u_info_bit_store (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (1'b0),
    .clone_next       (node_clone_next),
    .clone_select     (origin_select),
    .copy_next        (info_copy_next),
    .copy_shift_next  (copy_shift_next),
    .copy_clear_next  (copy_clear_next),
    .rotate_span      (rotate_span),
    .save_select      (info_save_select),
    .save_word        (info_save_word),
    .load_enable      (info_load),
    .load_word        (restore_word),
    .merge_next       (info_next),
    .merge_info_base  (info_base),
    .merge_info_count (info_count),
    .info_bits        (info_bits),
    .path_bits        (path_bits)
  );

  // path units and their stage memories
  for (genvar p = 0; p < 8; p++) begin : u_path_unit
    path_unit #(
      .NODE_BITS (NODE_BITS),
      .FORK_BITS (FORK_BITS),
      .LIST_BITS (LIST_BITS)
    ) u_unit (
      .clk                   (clk),
      .rst                   (rst),
      .test_enable           (1'b0),
      .data_next             (data_next),
      .data_next_forward     (1'b0),
      .data_next_reread      (data_next_reread),
      .data_next_upper       (data_next_upper),
      .read_word             (path_word[64*p +: 64]),
      .step_next             (step_next),
      .step_next_size        (step_next_size),
      .step_next_g           (step_next_g),
      .step_next_merged      (step_next_merged),
      .beta_small            (beta_small[7*p +: 7]),
      .small_merge           (small_merge),
      .select_next           (select_next),
      .select_next_g         (select_next_g),
      .select_next_beta_zero (select_next_beta_zero),
      .select_next_merged    (select_next_merged),
      .select_next_wide      (select_next_wide),
      .select_next_load      (select_next_load),
      .select_next_high      (select_next_high),
      .beta_word             (beta_word[4*p +: 4]),
      .write_data            (stage_write_data[64*p +: 64]),
      .acc_next              (acc_next),
      .acc_next_source       (acc_next_source),
      .acc_next_first        (acc_next_first),
      .sel_next              (sel_next),
      .sel_next_source       (sel_next_source),
      .sel_next_first        (sel_next_first),
      .sel_next_word         (sel_next_word),
      .sel_next_stage        (sel_next_stage),
      .prepare_next          (prepare_next),
      .prepare_next_kind     (prepare_next_kind),
      .prepare_next_stage    (prepare_next_stage),
      .penalty_zero          (penalty_zero[12*p +: 12]),
      .penalty_one           (penalty_one[12*p +: 12]),
      .next_cost             (next_cost[18*p +: 18]),
      .next_keep             (next_keep[p]),
      .metric_select         (metric_select),
      .metric_last           (metric_last),
      .fold_next             (fold_next),
      .fold_next_size        (fold_next_size),
      .totals_save           (totals_save),
      .totals_restore        (resume_restore),
      .clone_select          (clone_select[8*p +: 8]),
      .origin_select         (origin_select[8*p +: 8]),
      .path_origin           (path_origin[8*p +: 8]),
      .clone_bit             (clone_bit[p]),
      .node_state_all        (node_state_all),
      .node_state            (node_state_all[NODE_BITS*p +: NODE_BITS]),
      .fork_state_all        (fork_state_all),
      .fork_state            (fork_state_all[FORK_BITS*p +: FORK_BITS]),
      .list_state_all        (list_state_all),
      .list_state            (list_state_all[LIST_BITS*p +: LIST_BITS]),
      .node_codeword         (beta_pattern[32*p +: 32]),
      .info_chunk            (info_chunk),
      .info_bits             (info_bits[8*p +: 8])
    );
  end

  for (genvar p = 0; p < 8; p++) begin : u_stage_memory
    sram_1r1w_128x64 u_memory (
      .clk           (clk),
      .read_enable   (stage_read_enable),
      .read_address  (stage_read_address),
      .read_data     (stage_read_data[64*p +: 64]),
      .write_enable  (stage_write_enable),
      .write_address (stage_write_address),
      .write_mask    (stage_write_mask),
      .write_data    (stage_write_data[64*p +: 64])
    );
  end

  sram_1r1w_128x64 u_channel_buffer (
    .clk           (clk),
    .read_enable   (decoder_read_enable),
    .read_address  (decoder_read_address),
    .read_data     (channel_read_data),
    .write_enable  (channel_write_enable),
    .write_address (channel_write_address),
    .write_mask    ({64{1'b1}}),
    .write_data    (channel_write_data)
  );

  sram_1r1w_64x64 u_psum_checkpoint (
    .clk           (clk),
    .read_enable   (checkpoint_read_enable),
    .read_address  (checkpoint_read_address),
    .read_data     (checkpoint_read_data),
    .write_enable  (checkpoint_write_enable),
    .write_address (checkpoint_write_address),
    .write_mask    ({64{1'b1}}),
    .write_data    (checkpoint_write_data)
  );

  // node types from the two masks
  logic [511:0] mask_first;
  logic [511:0] mask_second;

  always_ff @(posedge clk) begin
    logic [511:0] mask;
    int size;
    int information;
    mask = lookup_second ? mask_second : mask_first;
    size = 1 << lookup_stage;
    information = 0;
    for (int i = 0; i < size; i++) begin
      information += int'(mask[lookup_position + 9'(i)]);
    end
    if (information == 0) begin
      lookup_type <= 3'd1;
    end else if (information == size) begin
      lookup_type <= 3'd2;
    end else if (information == 1 && mask[lookup_position + 9'(size - 1)]) begin
      lookup_type <= 3'd3;
    end else if (size >= 4 && information == size - 1 && !mask[lookup_position]) begin
      lookup_type <= 3'd4;
    end else begin
      lookup_type <= 3'd0;
    end
    lookup_differs <= 1'b0;
    for (int i = 0; i < size; i++) begin
      if (mask_first[lookup_position + 9'(i)] != mask_second[lookup_position + 9'(i)]) begin
        lookup_differs <= 1'b1;
      end
    end
  end

  // expected forks and rate-0 updates of both decodes: kind, cycle, metrics after
  localparam int MAX_EVENTS = 256;
  int          event_total [2];
  int          event_kind [2][MAX_EVENTS];
  int          event_cycle [2][MAX_EVENTS];
  logic [11:0] event_metric [2][MAX_EVENTS][8];
  int          event_next;
  int          decode_cycle;
  int          check_at;
  int          check_event;

  // debug trace of the decoder's controls, +debug
  bit debug = 1'b0;

  always @(posedge clk) begin
    if (debug && u_tree_sequencer.state == 3'd1) begin
      if (step_next || data_next || select_next || acc_next || sel_next || prepare_next || metric_select
          || metric_update || u_tree_sequencer.info_next) begin
        $display("%5d%s%s%s%s%s%s%s%s%s", decode_cycle + 1,
                 data_next ? $sformatf(" data(st%0d w%0d)", u_tree_sequencer.issue_stage, u_tree_sequencer.issue_word) : "",
                 step_next ? $sformatf(" step(sz%0d g%0d m%0d)", step_next_size, step_next_g, step_next_merged) : "",
                 select_next ? $sformatf(" select(g%0d m%0d)", select_next_g, select_next_merged) : "",
                 acc_next ? $sformatf(" acc(src%0d f%0d)", acc_next_source, acc_next_first) : "",
                 sel_next ? $sformatf(" sel(src%0d f%0d w%0d st%0d)", sel_next_source, sel_next_first, sel_next_word, sel_next_stage) : "",
                 prepare_next ? $sformatf(" prepare(k%0d st%0d)", prepare_next_kind, prepare_next_stage) : "",
                 metric_select ? $sformatf(" B%s", metric_last ? "-last" : "") : "",
                 metric_update ? " update" : "",
                 u_tree_sequencer.info_next ? $sformatf(" info(%0d+%0d)", u_tree_sequencer.info_base, u_tree_sequencer.info_count) : "");
      end
      if (u_tree_sequencer.feed_push && u_tree_sequencer.apply) begin
        $display("      feed push start %0d acc %0d source %0d stage %0d", int'(u_tree_sequencer.feed_record.start) - 4,
                 u_tree_sequencer.feed_record.acc, u_tree_sequencer.feed_record.source, u_tree_sequencer.feed_record.stage);
      end
      if (u_tree_sequencer.op_push) begin
        $display("      op %s st%0d @%0d merged %0d acc %0d sel %0d rsel %0d node %0d", u_tree_sequencer.op_record.kind.name(),
                 u_tree_sequencer.op_record.stage, u_tree_sequencer.op_record.position, u_tree_sequencer.op_record.merged,
                 u_tree_sequencer.op_record.child_acc, u_tree_sequencer.op_record.child_sel,
                 u_tree_sequencer.op_record.right_sel, u_tree_sequencer.op_record.node_kind);
      end
      if (u_path_unit[0].u_unit.prepare) begin
        string entries;
        entries = "";
        for (int i = 0; i < 8; i++) begin
          entries = {entries, $sformatf(" %0d@%0d", u_path_unit[0].u_unit.list_magnitude[i],
                                        u_path_unit[0].u_unit.list_position[i])};
        end
        $display("      path0 list%s valid %b hard %b pen %0d %0d", entries, u_path_unit[0].u_unit.list_valid,
                 u_path_unit[0].u_unit.list_hard, u_path_unit[0].u_unit.first_zero, u_path_unit[0].u_unit.first_one);
      end
    end
  end

  // expected results of both decodes
  int          expected_alive [2];
  int          expected_cycles [2];
  logic [11:0] expected_metric [2][8];
  logic [163:0] expected_bits [2][8];
  int          decode_number;
  int          failures;
  int          checked_paths;

  // decode cycle, and each fork (its select) and rate-0 update against the model's
  always @(posedge clk) begin
    int d;
    d = decode_number;
    decode_cycle <= int'(u_tree_sequencer.now) - 4;
    if (cand_valid && d < 2 && u_tree_sequencer.state == 3'd1) begin
      if (metric_select || metric_update) begin
        if (event_next >= event_total[d]) begin
          $display("FAIL decode %0d cycle %0d: a %s beyond the model's %0d", d, decode_cycle + 1,
                   metric_select ? "fork" : "update", event_total[d]);
          failures++;
        end else begin
          int expected;
          expected = event_cycle[d][event_next] + (metric_select ? 1 : 0);
          if (event_kind[d][event_next] != (metric_select ? 0 : 1) || expected != decode_cycle + 1) begin
            $display("FAIL decode %0d event %0d: %s in cycle %0d, model %s in cycle %0d", d, event_next,
                     metric_select ? "fork select" : "update", decode_cycle + 1,
                     event_kind[d][event_next] == 0 ? "fork select" : "update", expected);
            failures++;
          end
          check_at <= decode_cycle + (metric_select ? 2 : 3);
          check_event <= event_next;
        end
        event_next <= event_next + 1;
      end
      if (check_at == decode_cycle + 1 && check_event >= 0) begin
        for (int p = 0; p < 8; p++) begin
          if (path_alive[p] && path_metric[12*p +: 12] != event_metric[d][check_event][p]) begin
            $display("FAIL decode %0d event %0d cycle %0d: path %0d metric %0d, model %0d", d, check_event,
                     decode_cycle + 1, p, path_metric[12*p +: 12], event_metric[d][check_event][p]);
            failures++;
          end
        end
        check_event <= -1;
      end
    end
  end

  always @(posedge clk) begin
    if (crc_start) begin
      int d;
      int k;
      d = decode_number;
      k = int'(crc_k);
      for (int p = 0; p < 8; p++) begin
        logic [163:0] mask;
        mask = (164'd1 << k) - 164'd1;
        if (p < expected_alive[d]) begin
          checked_paths++;
          if (!path_alive[p]) begin
            $display("FAIL decode %0d path %0d not alive", d, p);
            failures++;
          end
          if (path_metric[12*p +: 12] != expected_metric[d][p]) begin
            $display("FAIL decode %0d path %0d metric %0d expected %0d", d, p,
                     path_metric[12*p +: 12], expected_metric[d][p]);
            failures++;
          end
          if ((path_bits[164*p +: 164] & mask) != expected_bits[d][p]) begin
            $display("FAIL decode %0d path %0d bits %h expected %h", d, p,
                     path_bits[164*p +: 164] & mask, expected_bits[d][p]);
            failures++;
          end
        end else if (path_alive[p]) begin
          $display("FAIL decode %0d path %0d alive", d, p);
          failures++;
        end
      end
      decode_number <= decode_number + 1;
      if (event_next != event_total[d]) begin
        $display("FAIL decode %0d: %0d forks and updates, model %0d", d, event_next, event_total[d]);
        failures++;
      end
      event_next <= 0;
    end
  end

  initial begin
    int file;
    int count;
    int code;
    int log2n;
    int first_k;
    int second_k;
    int equal;
    int first_index;
    int mode;
    int e;
    int cycles;
    int waited;
    logic [63:0] word;
    logic [511:0] mask;
    string vectors;

    failures = 0;
    checked_paths = 0;
    cand_valid = 1'b0;
    crc_done = 1'b0;
    channel_write_enable = 1'b0;
    channel_write_address = 7'd0;
    channel_write_data = 64'd0;
    debug = $test$plusargs("debug");
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors");
    end
    file = $fopen(vectors, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", vectors);
    end
    code = $fscanf(file, "%h", count);
    repeat (4) @(posedge clk);
    rst = 1'b0;

    for (int c = 0; c < count; c++) begin
      code = $fscanf(file, "%h %h %h %h %h %h %h", log2n, first_k, second_k, equal, first_index, mode, e);
      if (code != 7) begin
        $fatal(1, "bad header of candidate %0d", c);
      end
      for (int j = 0; j < 64; j++) begin
        code = $fscanf(file, "%h", word);
        @(negedge clk);
        channel_write_enable = 1'b1;
        channel_write_address = 7'(j);
        channel_write_data = word;
      end
      @(negedge clk);
      channel_write_enable = 1'b0;
      code = $fscanf(file, "%h", mask);
      mask_first = mask;
      code = $fscanf(file, "%h", mask);
      mask_second = mask;
      for (int d = 0; d < 2; d++) begin
        code = $fscanf(file, "%h %h", expected_alive[d], expected_cycles[d]);
        for (int p = 0; p < 8; p++) begin
          code = $fscanf(file, "%h %h", expected_metric[d][p], expected_bits[d][p]);
          if (code != 2) begin
            $fatal(1, "bad result line of candidate %0d", c);
          end
        end
        code = $fscanf(file, "%h", event_total[d]);
        for (int e = 0; e < event_total[d]; e++) begin
          code = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h", event_kind[d][e], event_cycle[d][e],
                         event_metric[d][e][0], event_metric[d][e][1], event_metric[d][e][2],
                         event_metric[d][e][3], event_metric[d][e][4], event_metric[d][e][5],
                         event_metric[d][e][6], event_metric[d][e][7]);
          if (code != 10) begin
            $fatal(1, "bad event line of candidate %0d", c);
          end
        end
      end
      event_next = 0;
      check_event = -1;
      decode_number = 0;
      cand_log2n = 4'(log2n);
      cand_first_k = 8'(first_k);
      cand_second_k = 8'(second_k);
      cand_equal = equal[0];
      cand_first_index = first_index[0];
      cand_valid = 1'b1;
      waited = 0;
      forever begin
        @(posedge clk);
        waited++;
        if (waited > 20000) begin
          $fatal(1, "candidate %0d not done", c);
        end
        if (crc_start) begin
          fork
            begin
              repeat (85) @(negedge clk);
              crc_done = 1'b1;
              @(negedge clk);
              crc_done = 1'b0;
            end
          join_none
        end
        if (cand_done) begin
          break;
        end
      end
      @(negedge clk);
      cand_valid = 1'b0;
      cycles = int'(decode_cycles_first);
      if (cycles != expected_cycles[0]) begin
        $display("FAIL candidate %0d first decode %0d cycles, model %0d", c, cycles, expected_cycles[0]);
        failures++;
      end
      if (!equal[0] && int'(decode_cycles_second) != expected_cycles[1]) begin
        $display("FAIL candidate %0d second decode %0d cycles, model %0d", c, decode_cycles_second,
                 expected_cycles[1]);
        failures++;
      end
      $display("candidate %0d N %0d E %0d mode %0d K %0d/%0d cycles %0d/%0d failures so far %0d", c,
               1 << log2n, e, mode, first_k, second_k, decode_cycles_first, decode_cycles_second, failures);
      repeat (3) @(posedge clk);
    end
    $display("paths checked %0d, failures %0d", checked_paths, failures);
    if (failures != 0 || checked_paths == 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
