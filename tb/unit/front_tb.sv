module front_tb;

  parameter int K_IN = 24;
  parameter int K_SETS = 39;
  parameter int MAX_BEATS = 20000;
  parameter int MAX_CANDIDATES = 400;
  parameter int ENABLE_GAPS = 1;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #1 clk = !clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // vectors
  logic [175:0] beats [MAX_BEATS];
  logic [79:0]  cands [MAX_CANDIDATES];
  logic [63:0]  chans [MAX_CANDIDATES * 64];
  logic [3:0]   types [MAX_CANDIDATES * 2048];
  logic [31:0]  counts [3];
  int beat_total;
  int cand_total;
  int drop_total;
  int errors = 0;

  // front
  logic        decoder_enable = 1'b1;
  logic        llr_valid = 1'b0;
  logic        llr_ready;
  logic        llr_sop = 1'b0;
  logic [63:0] llr_desc = '0;
  logic [95:0] llr_data = '0;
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
  logic        target_valid;
  logic        target_slot;
  logic [3:0]  target_log2n;
  logic [1:0]  target_mode;
  logic [8:0]  target_first_k;
  logic [8:0]  target_second_k;
  logic        infoset_ready;
  logic        decoder_busy = 1'b0;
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
  logic        cand_done = 1'b0;
  logic        event_dropped;
  logic        status_queued;
  logic        decoder_read_enable = 1'b0;
  logic [6:0]  decoder_read_address = '0;
  logic        channel_read_enable;
  logic [6:0]  channel_read_address;
  logic [63:0] channel_read_data;
  logic        channel_write_enable;
  logic [6:0]  channel_write_address;
  logic [63:0] channel_write_mask;
  logic [63:0] channel_write_data;
  logic        lookup_second = 1'b0;
  logic [3:0]  lookup_stage = '0;
  logic [8:0]  lookup_position = '0;
  logic [2:0]  lookup_type;
  logic        lookup_differs;

  llr_ingress #(.K_IN(K_IN)) u_llr_ingress (
    .clk(clk),
    .rst(rst),
    .test_enable(1'b0),
    .decoder_enable(decoder_enable),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready),
    .llr_sop(llr_sop),
    .llr_desc(llr_desc),
    .llr_data(llr_data),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_first(beat_first),
    .beat_data(beat_data),
    .beat_slot(beat_slot),
    .beat_write(beat_write),
    .beat_log2n(beat_log2n),
    .beat_quarter_e(beat_quarter_e),
    .beat_mode(beat_mode),
    .head_valid(head_valid),
    .head_slot(head_slot),
    .head_expired(head_expired),
    .head_error(head_error),
    .head_tag(head_tag),
    .head_rnti(head_rnti),
    .head_log2n(head_log2n),
    .head_first_a(head_first_a),
    .head_second_a(head_second_a),
    .head_first_index(head_first_index),
    .head_equal(head_equal),
    .cand_done(cand_done),
    .target_valid(target_valid),
    .target_slot(target_slot),
    .target_log2n(target_log2n),
    .target_mode(target_mode),
    .target_first_k(target_first_k),
    .target_second_k(target_second_k),
    .decoder_busy(decoder_busy),
    .event_dropped(event_dropped),
    .status_queued(status_queued)
  );

  derate_matcher u_derate_matcher (
    .clk(clk),
    .rst(rst),
    .test_enable(1'b0),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_first(beat_first),
    .beat_data(beat_data),
    .beat_slot(beat_slot),
    .beat_write(beat_write),
    .beat_log2n(beat_log2n),
    .beat_quarter_e(beat_quarter_e),
    .beat_mode(beat_mode),
    .head_valid(head_valid),
    .head_slot(head_slot),
    .head_expired(head_expired),
    .head_error(head_error),
    .head_tag(head_tag),
    .head_rnti(head_rnti),
    .head_log2n(head_log2n),
    .head_first_a(head_first_a),
    .head_second_a(head_second_a),
    .head_first_index(head_first_index),
    .head_equal(head_equal),
    .infoset_ready(infoset_ready),
    .cand_valid(cand_valid),
    .cand_slot(cand_slot),
    .cand_log2n(cand_log2n),
    .cand_first_k(cand_first_k),
    .cand_second_k(cand_second_k),
    .cand_first_a(cand_first_a),
    .cand_second_a(cand_second_a),
    .cand_first_index(cand_first_index),
    .cand_equal(cand_equal),
    .cand_error(cand_error),
    .cand_tag(cand_tag),
    .cand_rnti(cand_rnti),
    .cand_done(cand_done),
    .decoder_read_enable(decoder_read_enable),
    .decoder_read_address(decoder_read_address),
    .channel_read_enable(channel_read_enable),
    .channel_read_address(channel_read_address),
    .channel_read_data(channel_read_data),
    .channel_write_enable(channel_write_enable),
    .channel_write_address(channel_write_address),
    .channel_write_mask(channel_write_mask),
    .channel_write_data(channel_write_data)
  );

  infoset_gen u_infoset_gen (
    .clk(clk),
    .rst(rst),
    .test_enable(1'b0),
    .target_valid(target_valid),
    .target_slot(target_slot),
    .target_log2n(target_log2n),
    .target_mode(target_mode),
    .target_first_k(target_first_k),
    .target_second_k(target_second_k),
    .head_slot(head_slot),
    .infoset_ready(infoset_ready),
    .lookup_second(lookup_second),
    .lookup_stage(lookup_stage),
    .lookup_position(lookup_position),
    .lookup_type(lookup_type),
    .lookup_differs(lookup_differs)
  );

  // channel buffer
  logic [63:0] channel [128];

  always @(posedge clk) begin
    if (channel_read_enable && channel_write_enable && channel_read_address == channel_write_address) begin
      $display("ERROR cycle %0d: read and write of word %0d in one cycle", cycle, channel_read_address);
      errors++;
    end
    if (channel_read_enable) begin
      channel_read_data <= channel[channel_read_address];
    end
    if (channel_write_enable) begin
      channel[channel_write_address] <= (channel[channel_write_address] & ~channel_write_mask) | (channel_write_data & channel_write_mask);
    end
  end

  int last_done = -100000;
  int stalls = 0;

  always @(posedge clk) begin
    if (u_derate_matcher.stall) begin
      stalls++;
    end
  end

  // enable and ready
  logic enable_seen = 1'b0;
  int   dropped_seen = 0;

  always @(posedge clk) begin
    if (rst && llr_ready) begin
      $display("ERROR cycle %0d: llr_ready high in reset", cycle);
      errors++;
    end
    if (!rst && !enable_seen && llr_ready) begin
      $display("ERROR cycle %0d: llr_ready high after enable was low", cycle);
      errors++;
    end
    enable_seen <= decoder_enable;
    if (event_dropped) begin
      dropped_seen++;
    end
  end

  // beat source; close times are the edges that accept a candidate's closing beat
  int close_times [$];

  // edges at which a candidate's first beat leaves the ingress and its descriptor is queued
  int push_times [$];

  always @(posedge clk) begin
    if (!rst && beat_valid && beat_ready && beat_first) begin
      push_times.push_back(cycle);
    end
  end

  string vectors;

  initial begin
    int gap;
    counts[0] = '0;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $display("FAIL front: no +vectors=PREFIX given");
      $finish;
    end
    $readmemh({vectors, ".beats.hex"}, beats);
    $readmemh({vectors, ".cand.hex"}, cands);
    $readmemh({vectors, ".chan.hex"}, chans);
    $readmemh({vectors, ".types.hex"}, types);
    $readmemh({vectors, ".count.hex"}, counts);
    beat_total = int'(counts[0]);
    cand_total = int'(counts[1]);
    drop_total = int'(counts[2]);
    if (beat_total == 0 || cand_total == 0) begin
      $display("FAIL front: no vectors read from %s", vectors);
      $finish;
    end
    repeat (5) @(negedge clk);
    rst = 1'b0;
    for (int b = 0; b < beat_total; b++) begin
      gap = int'(beats[b][169:162]);
      llr_valid = 1'b0;
      repeat (gap) @(negedge clk);
      llr_valid = 1'b1;
      llr_sop = beats[b][160];
      llr_desc = beats[b][159:96];
      llr_data = beats[b][95:0];
      @(posedge clk);
      while (!llr_ready) @(posedge clk);
      if (beats[b][171]) begin
        close_times.push_back(cycle);
      end
      @(negedge clk);
    end
    llr_valid = 1'b0;
  end

  initial begin
    if (ENABLE_GAPS != 0) begin
      repeat (40) @(negedge clk);
      forever begin
        repeat ($urandom_range(1500, 300)) @(negedge clk);
        decoder_enable = 1'b0;
        repeat ($urandom_range(60, 1)) @(negedge clk);
        decoder_enable = 1'b1;
      end
    end
  end

  // one pass over the candidate's channel words, as the root steps of a decode read them
  task automatic read_channel(int c, int words, ref int mismatches);
    logic [63:0] expected_word;
    for (int w = 0; w <= words; w++) begin
      decoder_read_enable = w < words;
      decoder_read_address = {cand_slot, 6'(w)};
      if (w > 0) begin
        expected_word = chans[c * 64 + w - 1];
        if (channel_read_data !== expected_word) begin
          if (mismatches < 4) begin
            $display("ERROR candidate %0d: channel word %0d is %h, expected %h", c, w - 1, channel_read_data, expected_word);
          end
          mismatches++;
        end
      end
      @(negedge clk);
    end
    decoder_read_enable = 1'b0;
  endtask

  // decoder stand-in
  int input_limited = 0;
  int checked = 0;

  // The information sets of a valid candidate are formed from the later of its push and the
  // end of the valid candidate before it. Error candidates have none.
  int sets_free = -100000;

  task automatic check_candidate(int index, int rise);
    logic [79:0] expect_fields;
    int close;
    int push;
    int sets_start;
    int expected_rise;
    bit error;
    expect_fields = cands[index];
    close = close_times.pop_front();
    push = push_times.pop_front();
    error = expect_fields[75];
    sets_start = (push > sets_free) ? push : sets_free;
    expected_rise = (close + K_IN > last_done + 1) ? close + K_IN : last_done + 1;
    if (!error && sets_start + K_SETS > expected_rise) begin
      expected_rise = sets_start + K_SETS;
    end
    if (expected_rise == close + K_IN) begin
      input_limited++;
    end
    if ($test$plusargs("trace")) begin
      $display("candidate %0d: push %0d close %0d done %0d sets %0d rise %0d error %0d", index, push, close, last_done,
               sets_start, rise, cand_error);
    end
    if (rise != expected_rise) begin
      $display("ERROR candidate %0d: hand-off at %0d, expected %0d (close %0d, done %0d)", index, rise, expected_rise, close, last_done);
      errors++;
    end
    if (cand_error != expect_fields[75] || cand_tag != expect_fields[23:16] || cand_rnti != expect_fields[15:0]) begin
      $display("ERROR candidate %0d: error %0d tag %0d rnti %h, expected %0d %0d %h", index, cand_error, cand_tag, cand_rnti, expect_fields[75], expect_fields[23:16], expect_fields[15:0]);
      errors++;
    end
    if (!expect_fields[75]) begin
      if (cand_equal != expect_fields[74] || cand_first_index != expect_fields[73] || cand_log2n != expect_fields[71:68]
          || cand_first_k != expect_fields[67:60] || cand_second_k != expect_fields[59:52]
          || cand_first_a != expect_fields[51:44] || cand_second_a != expect_fields[43:36]) begin
        $display("ERROR candidate %0d: fields differ", index);
        errors++;
      end
    end
  endtask

  initial begin
    int rise;
    int log2n;
    int words;
    int stage_positions;
    int mismatches;
    logic [3:0] expected_type;
    @(negedge rst);
    for (int c = 0; c < cand_total; c++) begin
      @(negedge clk);
      while (!cand_valid) @(negedge clk);
      rise = cycle - 1;
      check_candidate(c, rise);
      mismatches = 0;
      if (!cands[c][75]) begin
        log2n = int'(cands[c][71:68]);
        words = (1 << log2n) / 8;
        read_channel(c, words, mismatches);
        for (int second = 0; second < (($urandom_range(2, 0) == 0) ? 2 : 0); second++) begin
          for (int stage = 0; stage <= log2n; stage++) begin
            stage_positions = 1 << (log2n - stage);
            for (int p = 0; p <= stage_positions; p++) begin
              if (p > 0) begin
                expected_type = types[c * 2048 + second * 1024 + (512 >> stage) + p - 1];
                if ({lookup_differs && stage >= 4, lookup_type} != expected_type) begin
                  if (mismatches < 8) begin
                    $display("ERROR candidate %0d: type of (%0d, %0d, %0d) is %0d, expected %0d", c, second, stage, (p - 1) << stage,
                             {lookup_differs && stage >= 4, lookup_type}, expected_type);
                  end
                  mismatches++;
                end
              end
              lookup_second = 1'(second);
              lookup_stage = 4'(stage);
              lookup_position = 9'((p < stage_positions ? p : 0) << stage);
              @(negedge clk);
            end
          end
        end
      end
      repeat ($urandom_range(300, 0)) @(negedge clk);
      if (!cands[c][75]) begin
        read_channel(c, words, mismatches);
      end
      if (mismatches != 0) begin
        errors++;
      end
      repeat ($urandom_range(40, 0)) @(negedge clk);
      if ($urandom_range(7, 0) == 0) begin
        repeat ($urandom_range(600, 100)) @(negedge clk);
      end
      cand_done = 1'b1;
      @(posedge clk);
      last_done = cycle;
      if (!cands[c][75]) begin
        sets_free = last_done;
      end
      @(negedge clk);
      cand_done = 1'b0;
      checked++;
    end
    repeat (50) @(negedge clk);
    if (dropped_seen != drop_total) begin
      $display("ERROR dropped beats %0d, expected %0d", dropped_seen, drop_total);
      errors++;
    end
    if (cand_valid) begin
      $display("ERROR hand-off of a candidate that was not sent");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS front: %0d candidates (%0d handed off K_IN after their last beat), %0d beats, %0d dropped, %0d repetition stalls", checked, input_limited, beat_total, dropped_seen, stalls);
    end else begin
      $display("FAIL front: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #4000000;
    $display("FAIL front: timeout");
    $finish;
  end

endmodule
