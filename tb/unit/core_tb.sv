`timescale 1ns / 1ps

module core_tb;

  localparam int CLONE_BITS = 169;
  localparam int LOOKAHEAD_BITS = 20;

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
  logic        fg_next_enable;
  logic        fg_next_g;
  logic [3:0]  fg_next_stage;
  logic        fg_next_high;
  logic        fg_next_first;
  logic        sort_compare;
  logic [1:0]  node_kind;
  logic [2:0]  node_stage;
  logic        metric_init;
  logic        metric_select;
  logic        metric_single;
  logic        clone_enable;
  logic [3:0]  beta_next_slot;
  logic [5:0]  beta_next_group;
  logic        merge_next;
  logic [2:0]  merge_stage;
  logic [8:0]  merge_position;
  logic [7:0]  merge_info_base;
  logic [3:0]  merge_info_count;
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
  logic [7:0]  sum_load;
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

  logic [8*64-1:0]         stage_read_data;
  logic [63:0]             channel_read_data;
  logic [8*8-1:0]          read_select;
  logic [8*64-1:0]         path_word;
  logic [8*12-1:0]         penalty_zero;
  logic [8*12-1:0]         penalty_one;
  logic [8*18-1:0]         next_cost;
  logic [7:0]              next_keep;
  logic [8*8-1:0]          clone_select;
  logic [7:0]              clone_bit;
  logic [8*12-1:0]         path_metric;
  logic [7:0]              path_alive;
  logic [8*CLONE_BITS-1:0] clone_state;
  logic [8*LOOKAHEAD_BITS-1:0] lookahead;
  logic [8*8-1:0]          beta_pattern;
  logic [8*8-1:0]          info_bits;
  logic [8*4-1:0]          beta_word;
  logic [8*7-1:0]          beta_small;
  logic [8*164-1:0]        path_bits;
  logic [8*64-1:0]         write_data;

  logic        channel_write_enable;
  logic [6:0]  channel_write_address;
  logic [63:0] channel_write_data;

  tree_sequencer u_tree_sequencer (
    .clk                  (clk),
    .rst                  (rst),
    .cand_valid           (cand_valid),
    .cand_slot            (1'b0),
    .cand_log2n           (cand_log2n),
    .cand_first_k         (cand_first_k),
    .cand_second_k        (cand_second_k),
    .cand_first_a         (cand_first_k - 8'd24),
    .cand_second_a        (cand_second_k - 8'd24),
    .cand_first_index     (cand_first_index),
    .cand_equal           (cand_equal),
    .cand_error           (1'b0),
    .cand_tag             (8'd0),
    .cand_rnti            (16'd0),
    .cand_done            (cand_done),
    .lookup_second        (lookup_second),
    .lookup_stage         (lookup_stage),
    .lookup_position      (lookup_position),
    .lookup_type          (lookup_type),
    .lookup_differs       (lookup_differs),
    .decoder_read_enable  (decoder_read_enable),
    .decoder_read_address (decoder_read_address),
    .stage_read_enable    (stage_read_enable),
    .stage_read_address   (stage_read_address),
    .stage_write_enable   (stage_write_enable),
    .stage_write_address  (stage_write_address),
    .stage_write_mask     (stage_write_mask),
    .pointer_read_stage   (pointer_read_stage),
    .pointer_set_enable   (pointer_set_enable),
    .pointer_set_stage    (pointer_set_stage),
    .crossbar_channel     (crossbar_channel),
    .crossbar_enable      (crossbar_enable),
    .fg_next_enable       (fg_next_enable),
    .fg_next_g            (fg_next_g),
    .fg_next_stage        (fg_next_stage),
    .fg_next_high         (fg_next_high),
    .fg_next_first        (fg_next_first),
    .sort_compare         (sort_compare),
    .node_kind            (node_kind),
    .node_stage           (node_stage),
    .metric_init          (metric_init),
    .metric_select        (metric_select),
    .metric_single        (metric_single),
    .clone_enable         (clone_enable),
    .beta_next_slot       (beta_next_slot),
    .beta_next_group      (beta_next_group),
    .merge_next           (merge_next),
    .merge_stage          (merge_stage),
    .merge_position       (merge_position),
    .merge_info_base      (merge_info_base),
    .merge_info_count     (merge_info_count),
    .path_alive           (path_alive),
    .checkpoint_save      (checkpoint_save),
    .totals_save          (totals_save),
    .resume_restore       (resume_restore),
    .sum_copy_next        (sum_copy_next),
    .info_copy_next       (info_copy_next),
    .copy_shift_next      (copy_shift_next),
    .copy_clear_next      (copy_clear_next),
    .rotate_span          (rotate_span),
    .sum_save_select      (sum_save_select),
    .info_save_select     (info_save_select),
    .sum_load             (sum_load),
    .info_load            (info_load),
    .restore_word         (restore_word),
    .sum_save_word        (sum_save_word),
    .info_save_word       (info_save_word),
    .checkpoint_read_enable   (checkpoint_read_enable),
    .checkpoint_read_address  (checkpoint_read_address),
    .checkpoint_read_data     (checkpoint_read_data),
    .checkpoint_write_enable  (checkpoint_write_enable),
    .checkpoint_write_address (checkpoint_write_address),
    .checkpoint_write_data    (checkpoint_write_data),
    .crc_start            (crc_start),
    .crc_error            (crc_error),
    .crc_k                (crc_k),
    .crc_a                (crc_a),
    .crc_rnti             (crc_rnti),
    .crc_tag              (crc_tag),
    .crc_index            (crc_index),
    .crc_repeat           (crc_repeat),
    .crc_done             (crc_done),
    .event_candidate      (event_candidate),
    .event_error          (event_error),
    .decode_cycles_first  (decode_cycles_first),
    .decode_cycles_second (decode_cycles_second),
    .status_busy          (status_busy)
  );

  for (genvar p = 0; p < 8; p++) begin : u_path_unit
    path_unit u_unit (
      .clk               (clk),
      .rst               (rst),
      .test_enable       (1'b0),
      .fg_next_enable    (fg_next_enable),
      .fg_next_g         (fg_next_g),
      .fg_next_stage     (fg_next_stage),
      .fg_next_high      (fg_next_high),
      .read_word         (path_word[64*p +: 64]),
      .beta_word         (beta_word[4*p +: 4]),
      .beta_small        (beta_small[7*p +: 7]),
      .write_data        (write_data[64*p +: 64]),
      .fg_next_first     (fg_next_first),
      .sort_compare      (sort_compare),
      .node_kind         (node_kind),
      .node_stage        (node_stage),
      .penalty_zero      (penalty_zero[12*p +: 12]),
      .penalty_one       (penalty_one[12*p +: 12]),
      .next_cost         (next_cost[18*p +: 18]),
      .next_keep         (next_keep[p]),
      .metric_select     (metric_select),
      .totals_save       (totals_save),
      .totals_restore    (resume_restore),
      .clone_select      (clone_select[8*p +: 8]),
      .clone_bit         (clone_bit[p]),
      .clone_state_all   (clone_state),
      .clone_state       (clone_state[CLONE_BITS*p +: CLONE_BITS]),
      .lookahead_all     (lookahead),
      .lookahead         (lookahead[LOOKAHEAD_BITS*p +: LOOKAHEAD_BITS]),
      .beta_pattern      (beta_pattern[8*p +: 8]),
      .info_bits         (info_bits[8*p +: 8])
    );

    sram_1r1w_128x64 u_stage_memory (
      .clk           (clk),
      .read_enable   (stage_read_enable),
      .read_address  (stage_read_address),
      .read_data     (stage_read_data[64*p +: 64]),
      .write_enable  (stage_write_enable),
      .write_address (stage_write_address),
      .write_mask    (stage_write_mask),
      .write_data    (write_data[64*p +: 64])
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

  read_crossbar u_read_crossbar (
    .clk               (clk),
    .stage_read_data   (stage_read_data),
    .channel_read_data (channel_read_data),
    .read_channel      (crossbar_channel),
    .read_enable       (crossbar_enable),
    .read_select       (read_select),
    .path_word         (path_word)
  );

  pointer_table u_pointer_table (
    .clk          (clk),
    .rst          (rst),
    .set_enable   (pointer_set_enable),
    .set_stage    (pointer_set_stage),
    .clone_enable (clone_enable),
    .clone_select (clone_select),
    .save_enable  (checkpoint_save),
    .restore_enable (resume_restore),
    .read_stage   (pointer_read_stage),
    .read_select  (read_select)
  );

  metric_sorter u_metric_sorter (
    .clk            (clk),
    .rst            (rst),
    .metric_init    (metric_init),
    .metric_select  (metric_select),
    .metric_single  (metric_single),
    .metric_save    (checkpoint_save),
    .metric_restore (resume_restore),
    .penalty_zero   (penalty_zero),
    .penalty_one    (penalty_one),
    .next_cost      (next_cost),
    .next_keep      (next_keep),
    .clone_select   (clone_select),
    .clone_bit      (clone_bit),
    .path_metric    (path_metric),
    .path_alive     (path_alive)
  );

  partial_sum_array u_partial_sum_array (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (1'b0),
    .clone_next      (metric_select),
    .clone_select    (clone_select),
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
    .beta_pattern    (beta_pattern),
    .beta_next_slot  (beta_next_slot),
    .beta_next_group (beta_next_group),
    .beta_word       (beta_word),
    .beta_small      (beta_small)
  );

  info_bit_store u_info_bit_store (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (1'b0),
    .clone_next       (metric_select),
    .clone_select     (clone_select),
    .copy_next        (info_copy_next),
    .copy_shift_next  (copy_shift_next),
    .copy_clear_next  (copy_clear_next),
    .rotate_span      (rotate_span),
    .save_select      (info_save_select),
    .save_word        (info_save_word),
    .load_enable      (info_load),
    .load_word        (restore_word),
    .merge_next       (merge_next),
    .merge_info_base  (merge_info_base),
    .merge_info_count (merge_info_count),
    .info_bits        (info_bits),
    .path_bits        (path_bits)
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

  // expected results of both decodes
  int          expected_alive [2];
  int          expected_cycles [2];
  logic [11:0] expected_metric [2][8];
  logic [163:0] expected_bits [2][8];
  int          decode_number;
  int          failures;
  int          checked_paths;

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
      end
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
