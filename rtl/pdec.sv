module pdec (
  input  logic         dclk,
  input  logic         dclk_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         llr_valid,
  output logic         llr_ready,
  input  logic         llr_sop,
  input  logic [63:0]  llr_desc,
  input  logic [95:0]  llr_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [159:0] res_data,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets
  logic rst;
  logic cfg_rst;

  reset_sync u_dclk_reset (
    .clk       (dclk),
    .reset_n   (dclk_rst_n),
    .test_mode (test_mode),
    .reset     (rst)
  );

  reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .reset_n   (cfg_rst_n),
    .test_mode (test_mode),
    .reset     (cfg_rst)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

  // llr ingress
  logic        decoder_enable;
  logic        beat_valid;
  logic        beat_ready;
  logic        beat_first;
  logic [95:0] beat_data;
  logic        beat_slot;
  logic        beat_write;
  logic [3:0]  beat_log2n;
  logic [8:0]  beat_quarter_e;
  logic [1:0]  beat_mode;
  logic        head_valid;
  logic        head_slot;
  logic        head_expired;
  logic        head_error;
  logic [7:0]  head_tag;
  logic [15:0] head_rnti;
  logic [3:0]  head_log2n;
  logic [7:0]  head_first_a;
  logic [7:0]  head_second_a;
  logic        head_first_index;
  logic        head_equal;
  logic        cand_done;
  logic        target_valid;
  logic        target_slot;
  logic [3:0]  target_log2n;
  logic [1:0]  target_mode;
  logic [8:0]  target_first_k;
  logic [8:0]  target_second_k;
  logic        status_busy;
  logic        event_dropped;
  logic        status_queued;

  llr_ingress u_llr_ingress (
    .clk              (dclk),
    .rst              (rst),
    .test_enable      (scan_en),
    .decoder_enable   (decoder_enable),
    .llr_valid        (llr_valid),
    .llr_ready        (llr_ready),
    .llr_sop          (llr_sop),
    .llr_desc         (llr_desc),
    .llr_data         (llr_data),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_first       (beat_first),
    .beat_data        (beat_data),
    .beat_slot        (beat_slot),
    .beat_write       (beat_write),
    .beat_log2n       (beat_log2n),
    .beat_quarter_e   (beat_quarter_e),
    .beat_mode        (beat_mode),
    .head_valid       (head_valid),
    .head_slot        (head_slot),
    .head_expired     (head_expired),
    .head_error       (head_error),
    .head_tag         (head_tag),
    .head_rnti        (head_rnti),
    .head_log2n       (head_log2n),
    .head_first_a     (head_first_a),
    .head_second_a    (head_second_a),
    .head_first_index (head_first_index),
    .head_equal       (head_equal),
    .cand_done        (cand_done),
    .target_valid     (target_valid),
    .target_slot      (target_slot),
    .target_log2n     (target_log2n),
    .target_mode      (target_mode),
    .target_first_k   (target_first_k),
    .target_second_k  (target_second_k),
    .decoder_busy     (status_busy),
    .event_dropped    (event_dropped),
    .status_queued    (status_queued)
  );

  // information sets
  logic       infoset_ready;
  logic       lookup_second;
  logic [3:0] lookup_stage;
  logic [8:0] lookup_position;
  logic [2:0] lookup_type;
  logic       lookup_differs;

  infoset_gen u_infoset_gen (
    .clk             (dclk),
    .rst             (rst),
    .test_enable     (scan_en),
    .target_valid    (target_valid),
    .target_slot     (target_slot),
    .target_log2n    (target_log2n),
    .target_mode     (target_mode),
    .target_first_k  (target_first_k),
    .target_second_k (target_second_k),
    .head_slot       (head_slot),
    .infoset_ready   (infoset_ready),
    .lookup_second   (lookup_second),
    .lookup_stage    (lookup_stage),
    .lookup_position (lookup_position),
    .lookup_type     (lookup_type),
    .lookup_differs  (lookup_differs)
  );

  // de-rate-matcher and channel buffer
  logic        cand_valid;
  logic        cand_slot;
  logic [3:0]  cand_log2n;
  logic [7:0]  cand_first_k;
  logic [7:0]  cand_second_k;
  logic [7:0]  cand_first_a;
  logic [7:0]  cand_second_a;
  logic        cand_first_index;
  logic        cand_equal;
  logic        cand_error;
  logic [7:0]  cand_tag;
  logic [15:0] cand_rnti;
  logic        decoder_read_enable;
  logic [6:0]  decoder_read_address;
  logic        channel_read_enable;
  logic [6:0]  channel_read_address;
  logic [63:0] channel_read_data;
  logic        channel_write_enable;
  logic [6:0]  channel_write_address;
  logic [63:0] channel_write_mask;
  logic [63:0] channel_write_data;

  derate_matcher u_derate_matcher (
    .clk                   (dclk),
    .rst                   (rst),
    .test_enable           (scan_en),
    .beat_valid            (beat_valid),
    .beat_ready            (beat_ready),
    .beat_first            (beat_first),
    .beat_data             (beat_data),
    .beat_slot             (beat_slot),
    .beat_write            (beat_write),
    .beat_log2n            (beat_log2n),
    .beat_quarter_e        (beat_quarter_e),
    .beat_mode             (beat_mode),
    .head_valid            (head_valid),
    .head_slot             (head_slot),
    .head_expired          (head_expired),
    .head_error            (head_error),
    .head_tag              (head_tag),
    .head_rnti             (head_rnti),
    .head_log2n            (head_log2n),
    .head_first_a          (head_first_a),
    .head_second_a         (head_second_a),
    .head_first_index      (head_first_index),
    .head_equal            (head_equal),
    .infoset_ready         (infoset_ready),
    .cand_valid            (cand_valid),
    .cand_slot             (cand_slot),
    .cand_log2n            (cand_log2n),
    .cand_first_k          (cand_first_k),
    .cand_second_k         (cand_second_k),
    .cand_first_a          (cand_first_a),
    .cand_second_a         (cand_second_a),
    .cand_first_index      (cand_first_index),
    .cand_equal            (cand_equal),
    .cand_error            (cand_error),
    .cand_tag              (cand_tag),
    .cand_rnti             (cand_rnti),
    .cand_done             (cand_done),
    .decoder_read_enable   (decoder_read_enable),
    .decoder_read_address  (decoder_read_address),
    .channel_read_enable   (channel_read_enable),
    .channel_read_address  (channel_read_address),
    .channel_read_data     (channel_read_data),
    .channel_write_enable  (channel_write_enable),
    .channel_write_address (channel_write_address),
    .channel_write_mask    (channel_write_mask),
    .channel_write_data    (channel_write_data)
  );

  sram_1r1w_128x64 u_channel_buffer (
    .clk           (dclk),
    .read_enable   (channel_read_enable),
    .read_address  (channel_read_address),
    .read_data     (channel_read_data),
    .write_enable  (channel_write_enable),
    .write_address (channel_write_address),
    .write_mask    (channel_write_mask),
    .write_data    (channel_write_data)
  );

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

  tree_sequencer u_tree_sequencer (
    .clk                      (dclk),
    .rst                      (rst),
    .test_enable              (scan_en),
    .cand_valid               (cand_valid),
    .cand_slot                (cand_slot),
    .cand_log2n               (cand_log2n),
    .cand_first_k             (cand_first_k),
    .cand_second_k            (cand_second_k),
    .cand_first_a             (cand_first_a),
    .cand_second_a            (cand_second_a),
    .cand_first_index         (cand_first_index),
    .cand_equal               (cand_equal),
    .cand_error               (cand_error),
    .cand_tag                 (cand_tag),
    .cand_rnti                (cand_rnti),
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
  localparam int NODE_BITS = 128;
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
    .clk               (dclk),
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
    .clk            (dclk),
    .rst            (rst),
    .test_enable    (scan_en),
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
    .clk                 (dclk),
    .rst                 (rst),
    .test_enable         (scan_en),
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
    .clk             (dclk),
    .rst             (rst),
    .test_enable     (scan_en),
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
    .clk              (dclk),
    .rst              (rst),
    .test_enable      (scan_en),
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
      .clk                   (dclk),
      .rst                   (rst),
      .test_enable           (scan_en),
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
      .clk           (dclk),
      .read_enable   (stage_read_enable),
      .read_address  (stage_read_address),
      .read_data     (stage_read_data[64*p +: 64]),
      .write_enable  (stage_write_enable),
      .write_address (stage_write_address),
      .write_mask    (stage_write_mask),
      .write_data    (stage_write_data[64*p +: 64])
    );
  end

  sram_1r1w_64x64 u_psum_checkpoint (
    .clk           (dclk),
    .read_enable   (checkpoint_read_enable),
    .read_address  (checkpoint_read_address),
    .read_data     (checkpoint_read_data),
    .write_enable  (checkpoint_write_enable),
    .write_address (checkpoint_write_address),
    .write_mask    ({64{1'b1}}),
    .write_data    (checkpoint_write_data)
  );

  // crc check and result port
  crc_check u_crc_check (
    .clk         (dclk),
    .rst         (rst),
    .test_enable (scan_en),
    .crc_start   (crc_start),
    .crc_error   (crc_error),
    .crc_k       (crc_k),
    .crc_a       (crc_a),
    .crc_rnti    (crc_rnti),
    .crc_tag     (crc_tag),
    .crc_index   (crc_index),
    .crc_repeat  (crc_repeat),
    .path_bits   (path_bits),
    .path_metric (path_metric),
    .path_alive  (path_alive),
    .crc_done    (crc_done),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data)
  );

  // register port and status
  cfg_regs u_cfg_regs (
    .cfg_clk              (cfg_clk),
    .cfg_rst              (cfg_rst),
    .reg_req              (reg_req),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .dclk                 (dclk),
    .dclk_rst             (rst),
    .event_candidate      (event_candidate),
    .event_dropped        (event_dropped),
    .event_error          (event_error),
    .decode_cycles_first  (decode_cycles_first),
    .decode_cycles_second (decode_cycles_second),
    .status_busy          (status_busy),
    .status_queued        (status_queued),
    .decoder_enable       (decoder_enable)
  );

endmodule
