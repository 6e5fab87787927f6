module pdec_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_BEATS = 16384;
  localparam int MAX_RESULTS = 2048;
  localparam int MAX_CANDIDATES = 1024;
  localparam int ACK_TIMEOUT_CFG_CYCLES = 200;
  localparam int STALL_LIMIT_CYCLES = 30000;
  localparam int ENABLE_HOLD_CYCLES = 600;

  // interface constants
  localparam int REG_ACK_MAX = 4;
  localparam int CLEAR_ACK_MAX = 10;
  localparam int SNAPSHOT_AGE = 16;
  localparam int ENABLE_DELAY = 4;
  localparam int RESET_READY = 8;
  localparam int RESET_MIN_CYCLES = 16;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CTRL = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_CANDIDATES = 16'h000C;
  localparam logic [15:0] ADDRESS_DROPPED = 16'h0010;
  localparam logic [15:0] ADDRESS_ERRORS = 16'h0014;
  localparam logic [15:0] ADDRESS_DECODE_CYCLES = 16'h0018;
  localparam logic [15:0] ADDRESS_CLEAR = 16'h001C;
  localparam logic [15:0] ADDRESS_SCRATCH = 16'h0020;
  localparam logic [31:0] ID_VALUE = 32'h5044_4543;

  // clocks, resets and ports
  real dclk_period = 1.0172526;
  real cfg_period = 10.0;

  logic dclk = 1'b0;
  logic dclk_rst_n = 1'b1;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b1;

  logic llr_valid = 1'b0;
  logic llr_ready;
  logic llr_sop = 1'b0;
  logic [63:0] llr_desc = '0;
  logic [95:0] llr_data = '0;

  logic res_valid;
  logic res_ready = 1'b0;
  logic [159:0] res_data;

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  pdec dut (
    .dclk(dclk),
    .dclk_rst_n(dclk_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready),
    .llr_sop(llr_sop),
    .llr_desc(llr_desc),
    .llr_data(llr_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test = "workload";
  string case_name = "";
  string case_dir = "tests/cases";
  int seed = 1;
  int max_cycles = 400000;
  logic [31:0] random_state = 32'h1234_5678;
  int max_failures = 1;
  int failures = 0;
  bit finished = 1'b0;
  int cycle = 0;

  function automatic void fail(string reason);
    if (!finished) begin
      failures++;
      $display("BENCH FAIL %s (test %s, case %s, dclk cycle %0d)", reason, test, case_name, cycle);
      if (failures >= max_failures) begin
        finished = 1'b1;
        $finish;
      end
    end
  endfunction

  function automatic logic [31:0] random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // vectors
  logic [163:0] beat_vectors [MAX_BEATS];
  logic [159:0] result_vectors [MAX_RESULTS];
  logic [63:0] timing_vectors [MAX_CANDIDATES];
  logic [31:0] count_vectors [4];

  int beat_total = 0;
  int result_total = 0;
  int candidate_total = 0;
  int expected_vector_drops = 0;

  int candidate_first_beat [MAX_CANDIDATES];
  int candidate_segment_end [MAX_CANDIDATES];
  bit candidate_interrupted [MAX_CANDIDATES];
  int beat_owner [MAX_BEATS];
  int beat_closes_first [MAX_BEATS];
  int beat_closes_second [MAX_BEATS];

  function automatic logic [63:0] candidate_descriptor(int c);
    return beat_vectors[candidate_first_beat[c]][159:96];
  endfunction

  function automatic int descriptor_log2n(int c);
    logic [63:0] descriptor = candidate_descriptor(c);
    return int'(descriptor[38:35]);
  endfunction

  function automatic bit candidate_equal(int c);
    logic [63:0] descriptor = candidate_descriptor(c);
    return descriptor[46:39] == descriptor[54:47];
  endfunction

  function automatic bit candidate_error(int c);
    return result_vectors[2 * c][151];
  endfunction

  function automatic int latency_first(int c);
    return int'(timing_vectors[c][63:48]);
  endfunction

  function automatic int latency_second(int c);
    return int'(timing_vectors[c][47:32]);
  endfunction

  function automatic int decode_first(int c);
    return int'(timing_vectors[c][31:16]);
  endfunction

  function automatic int decode_second(int c);
    return int'(timing_vectors[c][15:0]);
  endfunction

  function automatic int segment_start(int c);
    return (c == 0) ? 0 : candidate_first_beat[c];
  endfunction

  function automatic int group_end(int c);
    int last = c;
    while (candidate_interrupted[last] && last + 1 < candidate_total) last++;
    return last;
  endfunction

  // a candidate takes ceil(E/16) beats of its own E, valid or not, and at least one
  function automatic int descriptor_beats(logic [63:0] descriptor);
    int length = int'(descriptor[34:24]);
    return (length == 0) ? 1 : (length + 15) / 16;
  endfunction

  function automatic void close_at(int b, int c);
    if (beat_closes_first[b] < 0) beat_closes_first[b] = c;
    else beat_closes_second[b] = c;
  endfunction

  task automatic load_case(string name);
    string prefix = {case_dir, "/", name};
    int remaining = 0;
    int current = -1;

    foreach (count_vectors[i]) count_vectors[i] = '1;
    foreach (beat_vectors[i]) beat_vectors[i] = '1;
    foreach (result_vectors[i]) result_vectors[i] = '1;
    foreach (timing_vectors[i]) timing_vectors[i] = '1;
    $readmemh({prefix, ".count.hex"}, count_vectors);
    $readmemh({prefix, ".beats.hex"}, beat_vectors);
    $readmemh({prefix, ".results.hex"}, result_vectors);
    $readmemh({prefix, ".timing.hex"}, timing_vectors);

    if (count_vectors[0] == '1 || count_vectors[1] == '1) fail({"cannot read ", prefix, ".count.hex"});
    if (count_vectors[0] == 0 || count_vectors[0] >= MAX_BEATS) fail("beat count out of range");
    if (count_vectors[1] == 0 || count_vectors[1] >= MAX_RESULTS) fail("result count out of range");
    beat_total = int'(count_vectors[0]);
    result_total = int'(count_vectors[1]);
    for (int b = 0; b < beat_total; b++) begin
      if (beat_vectors[b][163:161] != 0) fail($sformatf("%s.beats.hex has no valid line %0d", prefix, b));
    end
    if (beat_vectors[beat_total] != '1) fail({prefix, ".beats.hex is longer than its count"});
    for (int r = 0; r < result_total; r++) begin
      if (result_vectors[r][159:152] != 0) fail($sformatf("%s.results.hex has no valid line %0d", prefix, r));
    end
    if (result_vectors[result_total] != '1) fail({prefix, ".results.hex is longer than its count"});
    if (finished) return;

    // framing, as the ingress sees it
    foreach (beat_owner[i]) beat_owner[i] = -1;
    foreach (beat_closes_first[i]) beat_closes_first[i] = -1;
    foreach (beat_closes_second[i]) beat_closes_second[i] = -1;
    expected_vector_drops = 0;
    for (int b = 0; b < beat_total; b++) begin
      if (beat_vectors[b][160]) begin
        if (remaining > 0) begin
          candidate_interrupted[current] = 1'b1;
          close_at(b, current);
        end
        current++;
        if (current >= MAX_CANDIDATES) begin
          fail("too many candidates in the vectors");
          return;
        end
        candidate_first_beat[current] = b;
        candidate_interrupted[current] = 1'b0;
        if (current > 0) candidate_segment_end[current - 1] = b;
        remaining = descriptor_beats(beat_vectors[b][159:96]) - 1;
        beat_owner[b] = current;
        if (remaining == 0) close_at(b, current);
      end else if (remaining > 0) begin
        remaining--;
        beat_owner[b] = current;
        if (remaining == 0) close_at(b, current);
      end else begin
        expected_vector_drops++;
      end
    end
    if (remaining > 0) fail("the vectors end inside a candidate");
    candidate_total = current + 1;
    if (candidate_total == 0) fail("the vectors hold no candidate");
    if (finished) return;
    candidate_segment_end[current] = beat_total;

    if (result_total != 2 * candidate_total) begin
      fail($sformatf("%0d results for %0d candidates in the vectors", result_total, candidate_total));
    end
    for (int c = 0; c < candidate_total; c++) begin
      logic [7:0] tag = candidate_descriptor(c)[7:0];
      if (timing_vectors[c] == '1) fail($sformatf("%s.timing.hex has no line %0d", prefix, c));
      if (result_vectors[2 * c][147:140] != tag || result_vectors[2 * c + 1][147:140] != tag) begin
        fail($sformatf("results of candidate %0d do not carry its tag", c));
      end
    end
    if (timing_vectors[candidate_total] != '1) fail({prefix, ".timing.hex is longer than its candidates"});
    $display("case %s: %0d beats, %0d candidates, %0d results, %0d stray beats", name, beat_total,
             candidate_total, result_total, expected_vector_drops);
  endtask

  // reset tracking and watchdog
  int progress_cycle = 0;
  int dclk_reset_edges = 0;
  int cfg_reset_edges = 0;
  bit dclk_reset_at_edge = 1'b0;
  bit monitors_on = 1'b0;
  realtime dclk_release_time = 0.0;

  always @(posedge dclk) begin
    cycle <= cycle + 1;
    dclk_reset_at_edge <= !dclk_rst_n;
    if (!dclk_rst_n) dclk_reset_edges <= dclk_reset_edges + 1;
    else dclk_reset_edges <= 0;
    if (monitors_on && cycle - progress_cycle > STALL_LIMIT_CYCLES) fail("watchdog: no transfer for too long");
    if (cycle > max_cycles) fail("watchdog: run too long");
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) cfg_reset_edges <= cfg_reset_edges + 1;
    else cfg_reset_edges <= 0;
  end

  // a domain is in reset from the first or second edge after its pin falls
  function automatic bit dclk_in_reset();
    return !dclk_rst_n && dclk_reset_edges >= 2;
  endfunction

  // events seen at the ports since the last clear or dclk reset
  int count_candidates = 0;
  int count_dropped = 0;
  int count_errors = 0;
  logic [31:0] decode_cycles_expected = '0;

  // the plan: candidates in the order they are offered, with what was seen of each
  localparam int MAX_PLAN = 4096;
  int plan [MAX_PLAN];
  int plan_total = 0;
  int accept_cycle [MAX_PLAN];
  bit accept_idle [MAX_PLAN];
  int accept_ready_lows [MAX_PLAN];
  bit end_accepted [MAX_PLAN];
  int first_appear [MAX_PLAN];
  int second_appear [MAX_PLAN];
  int seen_latency_first [MAX_PLAN];
  int seen_latency_second [MAX_PLAN];
  int latency_checks = 0;

  function automatic int append(int c);
    for (int k = c; k <= group_end(c); k++) begin
      if (plan_total >= MAX_PLAN) fail("plan too long");
      plan[plan_total] = k;
      accept_cycle[plan_total] = -1;
      accept_idle[plan_total] = 1'b0;
      end_accepted[plan_total] = 1'b0;
      first_appear[plan_total] = -1;
      second_appear[plan_total] = -1;
      seen_latency_first[plan_total] = -1;
      seen_latency_second[plan_total] = -1;
      plan_total++;
    end
    return plan_total - 1;
  endfunction

  // result port
  int result_position = 0;
  int result_restart = -1;
  int ready_percent = 100;
  int ready_low_count = 0;
  bit result_previous_valid = 1'b0;
  bit result_previous_ready = 1'b0;
  logic [159:0] result_previous_data = '0;
  int result_appear_cycle = 0;
  int result_appear_lows = 0;

  function automatic string result_fields(logic [159:0] value);
    return $sformatf("tag %0d index %0d crc_ok %0d rnti_ok %0d error %0d payload %h", value[147:140], value[148],
                     value[149], value[150], value[151], value[139:0]);
  endfunction

  function automatic void take_result();
    int e = result_position / 2;
    bit second = result_position % 2 == 1;
    int c;
    int r;
    int measured;
    int expected;

    if (e >= plan_total) begin
      fail("a result beyond the expected ones was transferred");
      return;
    end
    c = plan[e];
    r = 2 * c + int'(second);
    if (res_data !== result_vectors[r]) begin
      $display("got      %s", result_fields(res_data));
      $display("expected %s", result_fields(result_vectors[r]));
      fail($sformatf("result %0d of candidate %0d differs from the model", second, c));
    end
    if (!end_accepted[e]) fail($sformatf("a result of candidate %0d left before its last beat", c));

    measured = result_appear_cycle - accept_cycle[e];
    if (second) second_appear[e] = result_appear_cycle;
    else first_appear[e] = result_appear_cycle;
    if (accept_idle[e] && result_appear_lows == accept_ready_lows[e]) begin
      expected = second ? latency_second(c) : latency_first(c);
      if (measured != expected) begin
        fail($sformatf("candidate %0d result %0d latency %0d cycles, table %0d", c, second, measured, expected));
      end
      if (second) seen_latency_second[e] = measured;
      else seen_latency_first[e] = measured;
      latency_checks++;
    end

    if (second) begin
      count_candidates++;
      if (res_data[151]) count_errors++;
      else decode_cycles_expected = {candidate_equal(c) ? 16'h0 : 16'(decode_second(c)), 16'(decode_first(c))};
    end
    result_position++;
    progress_cycle = cycle;
  endfunction

  function automatic void result_port();
    if (result_restart >= 0) begin
      result_position = result_restart;
      result_restart = -1;
    end

    res_ready = monitors_on && (ready_percent >= 100 || chance(ready_percent));
    if (!res_ready) ready_low_count++;

    if (dclk_in_reset() && res_valid) fail("res_valid high while dclk reset is asserted");
    if (monitors_on && !dclk_reset_at_edge && result_previous_valid && !result_previous_ready) begin
      if (!res_valid) fail("res_valid withdrawn before a transfer");
      if (res_data !== result_previous_data) fail("res_data changed while waiting for res_ready");
    end
    if (res_valid && (!result_previous_valid || result_previous_ready || dclk_reset_at_edge)) begin
      result_appear_cycle = cycle;
      result_appear_lows = ready_low_count;
    end

    if (monitors_on && res_valid && res_ready) take_result();
    result_previous_valid = res_valid;
    result_previous_ready = res_ready;
    result_previous_data = res_data;
  endfunction

  // llr port
  int send_entry = 0;
  int send_beat = 0;
  bit send_beat_set = 1'b0;
  int send_restart = -1;
  int abandoned_entry = -1;
  int llr_stray_count = 0;
  int llr_gap_percent = 0;
  int llr_gap_before_last = 0;
  int llr_gap_left = 0;
  bit llr_presenting = 1'b0;
  bit llr_presenting_stray = 1'b0;
  bit llr_pending = 1'b0;
  int beats_accepted = 0;
  realtime last_accept_time = 0.0;

  function automatic void start_entry(int e);
    send_entry = e;
    send_beat_set = e < plan_total;
    if (send_beat_set) send_beat = segment_start(plan[e]);
  endfunction

  function automatic void mark_end(int e, int accepted_at);
    accept_cycle[e] = accepted_at;
    accept_idle[e] = result_position == 2 * e;
    accept_ready_lows[e] = ready_low_count;
    end_accepted[e] = 1'b1;
  endfunction

  // a beat closes its own candidate, or the one before it in the plan when that was interrupted
  function automatic void close_candidate(int k, int accepted_at);
    if (k < 0) return;
    if (k == plan[send_entry]) mark_end(send_entry, accepted_at);
    else if (send_entry > 0 && plan[send_entry - 1] == k) mark_end(send_entry - 1, accepted_at);
  endfunction

  function automatic bit next_closes();
    return send_beat_set && beat_closes_first[send_beat] >= 0;
  endfunction

  function automatic void llr_port();
    if (send_restart >= 0) begin
      start_entry(send_restart);
      send_restart = -1;
      llr_presenting = 1'b0;
      llr_pending = 1'b0;
      llr_gap_left = 0;
    end

    if (llr_pending) begin
      llr_pending = 1'b0;
      llr_presenting = 1'b0;
      if (llr_presenting_stray) begin
        llr_stray_count--;
      end else begin
        send_beat++;
        if (send_beat >= candidate_segment_end[plan[send_entry]]) start_entry(send_entry + 1);
        if (next_closes()) llr_gap_left = llr_gap_before_last;
      end
    end

    if (!send_beat_set && send_entry < plan_total) start_entry(send_entry);

    // nothing new is offered from the assertion of reset until it has taken effect
    if (!llr_presenting && (dclk_rst_n || dclk_in_reset())) begin
      if (llr_gap_left > 0) begin
        llr_gap_left--;
      end else if (llr_stray_count > 0 && !chance(llr_gap_percent)) begin
        llr_presenting = 1'b1;
        llr_presenting_stray = 1'b1;
        llr_sop = 1'b0;
        llr_desc = {random_next(), random_next()};
        llr_data = {random_next(), random_next(), random_next()};
      end else if (send_entry < plan_total && !chance(llr_gap_percent)) begin
        llr_presenting = 1'b1;
        llr_presenting_stray = 1'b0;
        llr_sop = beat_vectors[send_beat][160];
        llr_desc = beat_vectors[send_beat][159:96];
        llr_data = beat_vectors[send_beat][95:0];
      end
    end

    llr_valid = llr_presenting;
    if (!llr_presenting) begin
      llr_sop = random_next() % 2 == 1;
      llr_desc = {random_next(), random_next()};
      llr_data = {random_next(), random_next(), random_next()};
    end

    if (dclk_in_reset() && llr_ready) fail("llr_ready high while dclk reset is asserted");
    if (monitors_on && llr_valid && llr_ready) begin
      llr_pending = 1'b1;
      beats_accepted++;
      last_accept_time = $realtime + dclk_period / 2.0;
      progress_cycle = cycle;
      if (llr_presenting_stray || send_entry == abandoned_entry) begin
        count_dropped++;
      end else begin
        if (beat_owner[send_beat] < 0) count_dropped++;
        close_candidate(beat_closes_first[send_beat], cycle + 1);
        close_candidate(beat_closes_second[send_beat], cycle + 1);
      end
    end
  endfunction

  // both ports are driven and sampled at the falling edge, result side first
  always @(negedge dclk) begin
    if (!finished) begin
      result_port();
      llr_port();
    end
  end

  // register port
  bit register_busy = 1'b0;
  bit clear_waits_for_dclk = 1'b0;
  realtime ack_rise_time = 0.0;

  always @(negedge cfg_clk) begin
    if (!cfg_rst_n && cfg_reset_edges >= 2 && reg_ack) fail("reg_ack high while cfg reset is asserted");
    if (monitors_on && !register_busy && reg_ack) fail("reg_ack without a request");
    if (clear_waits_for_dclk && !dclk_rst_n && reg_ack) begin
      clear_waits_for_dclk = 1'b0;
      fail("CLEAR acknowledged while dclk reset is asserted");
    end
  end

  task automatic register_start(bit write, logic [15:0] address, logic [31:0] data);
    @(negedge cfg_clk);
    register_busy = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
  endtask

  // bound: cfg_clk cycles within which reg_ack must rise, 0 for none
  task automatic register_finish(output logic [31:0] data, input int bound);
    int waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (!reg_ack && waited < ACK_TIMEOUT_CFG_CYCLES);
    if (!reg_ack) fail($sformatf("no reg_ack for address %h", reg_addr));
    if (bound > 0 && waited > bound) fail($sformatf("reg_ack for address %h after %0d cfg_clk cycles", reg_addr, waited));
    ack_rise_time = $realtime - cfg_period / 2.0;
    data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (reg_ack && waited < ACK_TIMEOUT_CFG_CYCLES);
    if (reg_ack) fail($sformatf("reg_ack stays high after the request for %h", reg_addr));
    if (waited > REG_ACK_MAX) fail($sformatf("reg_ack for %h falls %0d cfg_clk cycles after the request", reg_addr, waited));
    register_busy = 1'b0;
    reg_write = random_next() % 2 == 1;
    reg_addr = 16'(random_next());
    reg_wdata = random_next();
    progress_cycle = cycle;
  endtask

  task automatic register_read(logic [15:0] address, output logic [31:0] data);
    register_start(1'b0, address, 32'h0);
    register_finish(data, REG_ACK_MAX);
  endtask

  task automatic register_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    register_start(1'b1, address, data);
    register_finish(ignored, address == ADDRESS_CLEAR && data[0] ? CLEAR_ACK_MAX : REG_ACK_MAX);
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected) fail($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  // after this, a read returns a snapshot taken after everything before it
  task automatic settle();
    repeat (SNAPSHOT_AGE + 2) @(negedge cfg_clk);
  endtask

  task automatic check_counters();
    settle();
    expect_register(ADDRESS_CANDIDATES, count_candidates, "CANDIDATES");
    expect_register(ADDRESS_DROPPED, count_dropped, "DROPPED");
    expect_register(ADDRESS_ERRORS, count_errors, "ERRORS");
  endtask

  function automatic void clear_counts();
    count_candidates = 0;
    count_dropped = 0;
    count_errors = 0;
  endfunction

  // against the model, and against the latencies seen at the ports for plan entry e, the last one decoded
  task automatic check_decode_cycles(int e, output logic [31:0] value);
    int c = plan[e];
    logic [63:0] descriptor = candidate_descriptor(c);
    settle();
    register_read(ADDRESS_DECODE_CYCLES, value);

    // descriptor and measured cycles for the latency table check
    $display("CANDIDATE n %0d e %0d a1 %0d a2 %0d mode %0d error %0d decode %0d %0d latency %0d %0d",
             1 << descriptor[38:35], descriptor[34:24], descriptor[46:39], descriptor[54:47], descriptor[56:55],
             candidate_error(c), value[15:0], value[31:16], seen_latency_first[e], seen_latency_second[e]);

    if (value !== decode_cycles_expected) begin
      fail($sformatf("DECODE_CYCLES reads %0d/%0d after candidate %0d, model %0d/%0d", value[15:0], value[31:16], c,
                     decode_cycles_expected[15:0], decode_cycles_expected[31:16]));
    end
    if (candidate_error(c)) return;
    if (seen_latency_first[e] >= 0
        && seen_latency_first[e] - int'(value[15:0]) != latency_first(c) - decode_first(c)) begin
      fail($sformatf("candidate %0d: first latency %0d less DECODE_CYCLES %0d is not the model's %0d", c,
                     seen_latency_first[e], value[15:0], latency_first(c) - decode_first(c)));
    end
    if (!candidate_equal(c) && seen_latency_first[e] >= 0 && seen_latency_second[e] >= 0
        && seen_latency_second[e] - seen_latency_first[e] - int'(value[31:16])
           != latency_second(c) - latency_first(c) - decode_second(c)) begin
      fail($sformatf("candidate %0d: interval between its results less DECODE_CYCLES is not the model's", c));
    end
  endtask

  // traffic control
  task automatic wait_dclk(int count);
    repeat (count) @(negedge dclk);
  endtask

  task automatic wait_sent();
    while (send_entry < plan_total || llr_stray_count > 0 || llr_presenting) @(negedge dclk);
  endtask

  task automatic wait_results(int position);
    while (result_position < position) @(negedge dclk);
  endtask

  task automatic wait_all();
    wait_sent();
    wait_results(2 * plan_total);
  endtask

  task automatic inject_strays(int count);
    llr_stray_count = llr_stray_count + count;
  endtask

  // candidate c, and those that close it, alone in the decoder
  task automatic run_alone(int c, output int last_entry);
    last_entry = append(c);
    wait_all();
  endtask

  task automatic run_burst(int first, int last, output int first_entry, output int last_entry);
    first_entry = plan_total;
    for (int c = first; c <= last; c = group_end(c) + 1) last_entry = append(c);
    wait_all();
  endtask

  function automatic bit plain_candidate(int c);
    return !candidate_error(c) && !candidate_interrupted[c] && (c == 0 || !candidate_interrupted[c - 1]);
  endfunction

  function automatic int longest_candidate(int skip_first, int skip_second);
    int best = -1;
    for (int c = 0; c < candidate_total; c++) begin
      if (c != skip_first && c != skip_second && plain_candidate(c)
          && (best < 0 || latency_first(c) > latency_first(best))) best = c;
    end
    if (best < 0) fail("the vectors hold too few valid candidates");
    return best;
  endfunction

  // resets, each held longer than the minimum
  task automatic power_on_reset();
    #(dclk_period * 0.3);
    dclk_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(cfg_period * (RESET_MIN_CYCLES + 2.37));
    cfg_rst_n = 1'b1;
    #(dclk_period * 7.61);
    dclk_rst_n = 1'b1;
    wait_dclk(RESET_READY + 4);
    monitors_on = 1'b1;
    progress_cycle = cycle;
    repeat (4) @(negedge cfg_clk);
  endtask

  // asserted a quarter cycle after an edge; beats go on at plan entry restart (if any) and results at entry next
  task automatic assert_dclk_reset(int restart, int next);
    @(posedge dclk);
    #(dclk_period * 0.25);
    dclk_rst_n = 1'b0;
    if (restart >= 0) send_restart = restart;
    wait_dclk(3);
    result_restart = 2 * next;
    clear_counts();
    decode_cycles_expected = '0;
  endtask

  task automatic release_dclk_reset();
    @(posedge dclk);
    #(dclk_period * (0.05 + 0.9 * real'(random_below(1000)) / 1000.0));
    dclk_rst_n = 1'b1;
    dclk_release_time = $realtime;
  endtask

  task automatic assert_cfg_reset();
    @(posedge cfg_clk);
    #(cfg_period * (0.1 + 0.3 * real'(random_below(1000)) / 1000.0));
    cfg_rst_n = 1'b0;
    repeat (2) @(posedge cfg_clk);
  endtask

  task automatic release_cfg_reset();
    @(posedge cfg_clk);
    #(cfg_period * (0.1 + 0.8 * real'(random_below(1000)) / 1000.0));
    cfg_rst_n = 1'b1;
  endtask

  // the beat held through a dclk reset is taken once llr_ready may rise
  task automatic expect_held_beat_taken(int taken_before);
    while (beats_accepted == taken_before) begin
      @(negedge dclk);
      if ($realtime - dclk_release_time > dclk_period * (RESET_READY + 2)) fail("the beat held through the dclk reset was not taken");
    end
    if (last_accept_time - dclk_release_time > dclk_period * (RESET_READY + 1) + 0.001) begin
      fail("the beat held through the dclk reset was taken late");
    end
  endtask

  // dclk edges from the release of a reset in idle to llr_ready high
  task automatic release_to_ready(output int edges);
    assert_dclk_reset(-1, plan_total);
    wait_dclk(RESET_MIN_CYCLES + random_below(8));
    release_dclk_reset();
    edges = 0;
    do begin
      @(posedge dclk);
      edges++;
      @(negedge dclk);
    end while (!llr_ready && edges <= RESET_READY + 1);
    if (!llr_ready) fail("llr_ready stays low after the dclk reset");
  endtask

  // counters and DECODE_CYCLES read 0 after a dclk reset, while the next candidate is still in the decoder
  task automatic expect_cleared_by_reset(int entry);
    settle();
    expect_register(ADDRESS_CANDIDATES, 32'h0, "CANDIDATES after dclk reset");
    expect_register(ADDRESS_DROPPED, count_dropped, "DROPPED after dclk reset");
    expect_register(ADDRESS_ERRORS, 32'h0, "ERRORS after dclk reset");
    expect_register(ADDRESS_DECODE_CYCLES, 32'h0, "DECODE_CYCLES after dclk reset");
    if (result_position > 2 * entry) fail("the candidate after the dclk reset ended before the counters were read");
  endtask

  // runs
  task automatic run_workload();
    int full = -1;
    int resume = -1;
    int full_entry;
    int resume_entry;
    int first_entry;
    int last_entry;
    int first_valid = -1;
    int last_valid = -1;
    int valid_count = 0;
    logic [31:0] cycles_full;
    logic [31:0] cycles_resume;
    logic [31:0] cycles_last;
    real pair;

    // worst full and resumed decodes at n = 512, each alone
    for (int c = 0; c < candidate_total; c++) begin
      if (descriptor_log2n(c) == 9 && plain_candidate(c)) begin
        if (full < 0 || decode_first(c) > decode_first(full)) full = c;
        if (!candidate_equal(c) && (resume < 0 || decode_second(c) > decode_second(resume))) resume = c;
      end
    end
    if (full < 0 || resume < 0) fail("the workload holds no n = 512 candidate with two sizes");
    run_alone(full, full_entry);
    check_decode_cycles(full_entry, cycles_full);
    cycles_resume = cycles_full;
    if (resume != full) begin
      run_alone(resume, resume_entry);
      check_decode_cycles(resume_entry, cycles_resume);
    end
    if (seen_latency_first[full_entry] < 0) fail("the full decode's latency was not measured");

    // sustained traffic, ready high
    $display("FIGURE sustained_start_ns %0d", longint'($realtime));
    run_burst(0, candidate_total - 1, first_entry, last_entry);
    $display("FIGURE sustained_end_ns %0d", longint'($realtime));
    for (int e = first_entry; e <= last_entry; e++) begin
      if (!candidate_error(plan[e])) begin
        if (first_valid < 0) first_valid = e;
        last_valid = e;
        valid_count++;
      end
    end
    if (valid_count < 2) fail("the workload needs two valid candidates for the pair interval");
    pair = real'(first_appear[last_valid] - first_appear[first_valid]) / real'(valid_count - 1);
    check_decode_cycles(last_entry, cycles_last);
    check_counters();

    $display("FIGURE full_decode_cycles %0d", cycles_full[15:0]);
    $display("FIGURE resume_decode_cycles %0d", cycles_resume[31:16]);
    $display("FIGURE latency_cycles %0d", seen_latency_first[full_entry]);
    $display("FIGURE pair_cycles %0d", int'(pair + 0.5));
  endtask

  task automatic run_each_alone();
    int last_entry;
    logic [31:0] cycles;
    for (int c = 0; c < candidate_total; c = group_end(c) + 1) begin
      run_alone(c, last_entry);
      check_decode_cycles(last_entry, cycles);
    end
  endtask

  task automatic run_random();
    int first_entry;
    int last_entry;
    run_each_alone();
    check_counters();
    run_burst(0, candidate_total - 1, first_entry, last_entry);
    check_counters();
  endtask

  task automatic run_backpressure();
    int first_entry;
    int last_entry;
    logic [31:0] cycles;

    // everything back to back with input gaps and random res_ready
    ready_percent = 45;
    llr_gap_percent = 35;
    run_burst(0, candidate_total - 1, first_entry, last_entry);
    check_counters();
    check_decode_cycles(last_entry, cycles);

    // gaps before the last beat, decoder idle and ready high: the latency must not move
    ready_percent = 100;
    llr_gap_percent = 20;
    llr_gap_before_last = 23;
    for (int c = 0; c < candidate_total && c < 8; c = group_end(c) + 1) run_alone(c, last_entry);
    llr_gap_before_last = 0;
    llr_gap_percent = 0;
  endtask

  function automatic void expect_repeated(int c, string name, int first, int second);
    if (first != second) begin
      fail($sformatf("candidate %0d of the repeated burst: %s %0d cycles after the first beat, then %0d", c, name,
                     first, second));
    end
  endfunction

  // the same burst from idle, sent twice, gives its results at the same cycles; an odd number of
  // beats puts each candidate of the second burst into the other input buffer entry
  task automatic run_burst_twice(int first, int last);
    int first_entry [2];
    int last_entry [2];
    int base [2];
    int beats = 0;

    for (int c = first; c <= last; c++) beats += descriptor_beats(candidate_descriptor(c));
    if (beats % 2 == 0) fail("the repeated burst needs an odd number of beats");
    for (int k = 0; k < 2; k++) begin
      wait_dclk(200);
      run_burst(first, last, first_entry[k], last_entry[k]);
      base[k] = accept_cycle[first_entry[k]];
    end
    for (int e = 0; e <= last_entry[0] - first_entry[0]; e++) begin
      int one = first_entry[0] + e;
      int two = first_entry[1] + e;
      expect_repeated(plan[one], "last beat taken", accept_cycle[one] - base[0], accept_cycle[two] - base[1]);
      expect_repeated(plan[one], "first result", first_appear[one] - base[0], first_appear[two] - base[1]);
      expect_repeated(plan[one], "second result", second_appear[one] - base[0], second_appear[two] - base[1]);
    end
  endtask

  task automatic run_invalid();
    int first_entry;
    int last_entry;
    int first_short;
    logic [31:0] cycles;
    inject_strays(3);
    for (int c = 0; c < candidate_total; c = group_end(c) + 1) begin
      run_alone(c, last_entry);
      check_decode_cycles(last_entry, cycles);
      if (c % 3 == 0) inject_strays(1 + c % 2);
    end
    check_counters();
    run_burst(0, candidate_total - 1, first_entry, last_entry);
    check_counters();

    // one-beat candidates at the end, of which the third waits in a full input buffer until the
    // candidate queue has room
    first_short = candidate_total;
    while (first_short > 0 && descriptor_beats(candidate_descriptor(first_short - 1)) == 1) first_short--;
    if (candidate_total - first_short < 4) fail("the invalid run needs four one-beat candidates at the end");
    run_burst_twice(first_short, candidate_total - 1);
    check_counters();

    // payload sizes from 141 to 255, where A + 24 no longer fits in eight bits
    case_name = "sizes_beyond_range";
    load_case(case_name);
    run_each_alone();
    check_counters();
  endtask

  // a valid candidate whose last beat is taken before the error results ahead of it have left
  // starts as it would alone, K_IN cycles after its last beat
  task automatic run_after_error();
    int first_entry;
    int last_entry;
    int c;
    logic [31:0] cycles;
    for (int pair = 0; pair < candidate_total; pair = group_end(pair + 1) + 1) begin
      wait_dclk(200);
      run_burst(pair, group_end(pair + 1), first_entry, last_entry);
      c = plan[last_entry];
      if (!candidate_error(plan[first_entry]) || candidate_error(c) || accept_idle[last_entry]) begin
        fail($sformatf("candidate %0d is not a valid candidate taken before the error results ahead of it", c));
      end
      seen_latency_first[last_entry] = first_appear[last_entry] - accept_cycle[last_entry];
      seen_latency_second[last_entry] = second_appear[last_entry] - accept_cycle[last_entry];
      $display("candidate %0d: last beat %0d cycles after the end of candidate %0d, results %0d and %0d cycles after it",
               c, accept_cycle[last_entry] - accept_cycle[first_entry], plan[first_entry],
               seen_latency_first[last_entry], seen_latency_second[last_entry]);
      if (seen_latency_first[last_entry] != latency_first(c) || seen_latency_second[last_entry] != latency_second(c)) begin
        fail($sformatf("candidate %0d after an error candidate: results %0d and %0d cycles after its last beat, table %0d and %0d",
                       c, seen_latency_first[last_entry], seen_latency_second[last_entry], latency_first(c),
                       latency_second(c)));
      end
      check_decode_cycles(last_entry, cycles);
    end
    check_counters();
  endtask

  task automatic run_review();
    run_each_alone();
    check_counters();

    // SPC penalties of 128 and more, a set of its own, loaded once the decoder is idle
    case_name = "large_penalty";
    load_case(case_name);
    run_each_alone();
    check_counters();

    // first code half erased, the transmitted path at each list index in turn
    case_name = "erased_half";
    load_case(case_name);
    run_each_alone();
    check_counters();

    // two and three words of information bits kept at the checkpoint
    case_name = "checkpoint_bits";
    load_case(case_name);
    run_each_alone();
    check_counters();
  endtask

  // final metrics out of path order, each candidate alone and then back to back
  task automatic run_path_order();
    int first_entry;
    int last_entry;
    run_each_alone();
    check_counters();
    run_burst(0, candidate_total - 1, first_entry, last_entry);
    check_counters();
  endtask

  task automatic run_dclk_reset();
    int restart;
    int entry;
    int taken_before;
    int target;
    int functional_edges;
    int test_edges;
    logic [31:0] value;

    if (candidate_total < 6) fail("the dclk reset run needs six candidates");
    register_write(ADDRESS_SCRATCH, 32'h1234_abcd);

    // reset while one candidate decodes and the next is half received; the sender goes on with the
    // rest of that candidate, whose beats must now be dropped until the next llr_sop
    for (int c = 0; c < 3; c++) entry = append(c);
    target = 2 + random_below(4);
    while (!(send_entry >= 1 && send_entry < plan_total && !end_accepted[send_entry]
             && send_beat - segment_start(plan[send_entry]) >= target && end_accepted[send_entry - 1]
             && result_position < 2 * send_entry)) begin
      @(negedge dclk);
      if (result_position >= 2 * plan_total) fail("no point found for the dclk reset in mid-reception");
    end
    $display("dclk reset with candidate %0d decoding and %0d beats of candidate %0d received", plan[send_entry - 1],
             send_beat - segment_start(plan[send_entry]), plan[send_entry]);
    abandoned_entry = send_entry;
    taken_before = beats_accepted;
    assert_dclk_reset(-1, abandoned_entry + 1);
    wait_dclk(RESET_MIN_CYCLES + random_below(8));
    release_dclk_reset();
    expect_held_beat_taken(taken_before);
    while (send_entry == abandoned_entry) @(negedge dclk);
    expect_cleared_by_reset(abandoned_entry + 1);
    wait_all();
    if (seen_latency_first[abandoned_entry + 1] < 0) fail("no latency checked after the dclk reset");
    check_counters();

    // reset while one decodes and one waits, with a clear held through it and a new candidate's first beat
    entry = append(4);
    entry = append(5);
    while (!(end_accepted[entry] && result_position < 2 * entry - 1)) begin
      @(negedge dclk);
      if (result_position >= 2 * entry - 1) fail("no point found for the dclk reset with a candidate queued");
    end
    wait_dclk(random_below(20));
    $display("dclk reset with candidate %0d decoding and candidate %0d queued", plan[entry - 1], plan[entry]);
    restart = plan_total;
    entry = append(3);
    taken_before = beats_accepted;
    assert_dclk_reset(restart, restart);
    clear_waits_for_dclk = 1'b1;
    register_start(1'b1, ADDRESS_CLEAR, 32'h1);
    wait_dclk(300);
    release_dclk_reset();
    expect_held_beat_taken(taken_before);
    register_finish(value, 0);
    clear_waits_for_dclk = 1'b0;
    wait_all();
    if (seen_latency_first[restart] < 0) fail("no latency checked after the second dclk reset");
    check_counters();
    check_decode_cycles(entry, value);

    // a reset with the input disabled keeps it disabled
    register_write(ADDRESS_CTRL, 32'h0);
    restart = plan_total;
    entry = append(1);
    taken_before = beats_accepted;
    assert_dclk_reset(restart, restart);
    wait_dclk(RESET_MIN_CYCLES + random_below(8));
    release_dclk_reset();
    wait_dclk(100);
    if (beats_accepted != taken_before) fail("a beat was taken after the dclk reset with CTRL.enable at 0");
    expect_register(ADDRESS_CTRL, 32'h0, "CTRL after dclk reset");
    expect_register(ADDRESS_SCRATCH, 32'h1234_abcd, "SCRATCH after dclk reset");
    register_write(ADDRESS_CTRL, 32'h1);
    wait_all();
    check_counters();
    check_decode_cycles(entry, value);

    // in test mode the reset follows its pin, so the input is ready sooner after the release,
    // and a candidate decodes as in functional mode
    release_to_ready(functional_edges);
    test_mode = 1'b1;
    release_to_ready(test_edges);
    if (test_edges >= functional_edges) begin
      fail($sformatf("llr_ready rises %0d edges after the release in test mode, %0d in functional mode", test_edges,
                     functional_edges));
    end
    run_alone(2, entry);
    test_mode = 1'b0;
    check_counters();
    check_decode_cycles(entry, value);
  endtask

  task automatic run_cfg_reset();
    int first;
    int second;
    int third;
    int first_entry;
    int second_entry;
    int third_entry;
    logic [31:0] value;

    register_write(ADDRESS_SCRATCH, 32'hcafe_f00d);
    first = longest_candidate(-1, -1);
    run_alone(first, first_entry);
    check_counters();

    // two long candidates, one decoding and one queued, and the input disabled
    second = longest_candidate(first, -1);
    third = longest_candidate(first, second);
    second_entry = append(second);
    third_entry = append(third);
    wait_sent();
    register_write(ADDRESS_CTRL, 32'h0);

    // a read held through the reset is carried out when the domain leaves it
    assert_cfg_reset();
    register_start(1'b0, ADDRESS_SCRATCH, 32'h0);
    repeat (RESET_MIN_CYCLES + 2) @(negedge cfg_clk);
    release_cfg_reset();
    register_finish(value, 0);
    if (value !== 32'h0) fail($sformatf("SCRATCH reads %h in the first access after cfg reset", value));
    if (result_position > 2 * second_entry) fail("the decode ended before the first access after cfg reset");
    expect_register(ADDRESS_CTRL, 32'h1, "CTRL after cfg reset");
    expect_register(ADDRESS_ID, ID_VALUE, "ID after cfg reset");

    // the decodes in progress complete, and the reset cleared no counter
    wait_all();
    if (seen_latency_first[second_entry] < 0) fail("no latency checked across the cfg reset");
    check_counters();
    check_decode_cycles(third_entry, value);

    // a write held through a reset
    assert_cfg_reset();
    register_start(1'b1, ADDRESS_SCRATCH, 32'h0000_600d);
    repeat (RESET_MIN_CYCLES + 1) @(negedge cfg_clk);
    release_cfg_reset();
    register_finish(value, 0);
    expect_register(ADDRESS_SCRATCH, 32'h0000_600d, "SCRATCH written in the first access after cfg reset");

    // a clear held through a reset
    assert_cfg_reset();
    register_start(1'b1, ADDRESS_CLEAR, 32'h1);
    repeat (RESET_MIN_CYCLES + 3) @(negedge cfg_clk);
    release_cfg_reset();
    register_finish(value, 0);
    clear_counts();
    check_counters();

    // the input is enabled again by the reset
    run_alone(first, first_entry);
    check_counters();
  endtask

  task automatic run_registers();
    int first;
    int second;
    int first_entry;
    int second_entry;
    int taken_before;
    realtime disabled_at;
    logic [31:0] value;
    logic [31:0] cycles;
    logic [31:0] patterns [5] = '{32'hffff_ffff, 32'h0000_0000, 32'ha5a5_5a5a, 32'h5a5a_a5a5, 32'h1357_9bdf};

    // reset values
    expect_register(ADDRESS_ID, ID_VALUE, "ID");
    expect_register(ADDRESS_CTRL, 32'h1, "CTRL");
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS idle");
    expect_register(ADDRESS_CANDIDATES, 32'h0, "CANDIDATES");
    expect_register(ADDRESS_DROPPED, 32'h0, "DROPPED");
    expect_register(ADDRESS_ERRORS, 32'h0, "ERRORS");
    expect_register(ADDRESS_DECODE_CYCLES, 32'h0, "DECODE_CYCLES");
    expect_register(ADDRESS_CLEAR, 32'h0, "CLEAR");
    expect_register(ADDRESS_SCRATCH, 32'h0, "SCRATCH");

    // scratch, read-only, unmapped and unaligned addresses
    foreach (patterns[i]) begin
      register_write(ADDRESS_SCRATCH, patterns[i]);
      expect_register(ADDRESS_SCRATCH, patterns[i], "SCRATCH");
    end
    register_write(ADDRESS_ID, 32'h0);
    register_write(ADDRESS_STATUS, 32'hffff_ffff);
    register_write(ADDRESS_CANDIDATES, 32'hffff_ffff);
    register_write(ADDRESS_DROPPED, 32'hffff_ffff);
    register_write(ADDRESS_ERRORS, 32'hffff_ffff);
    register_write(ADDRESS_DECODE_CYCLES, 32'hffff_ffff);
    register_write(16'h0024, 32'hffff_ffff);
    register_write(16'h0120, 32'h0bad_0bad);
    register_write(16'h8020, 32'h0bad_0bad);
    register_write(16'h0021, 32'h0bad_0bad);
    register_write(16'h0005, 32'h0000_0000);
    expect_register(ADDRESS_ID, ID_VALUE, "ID after a write");
    expect_register(ADDRESS_SCRATCH, 32'h1357_9bdf, "SCRATCH after writes elsewhere");
    expect_register(ADDRESS_CTRL, 32'h1, "CTRL after writes elsewhere");
    expect_register(16'h0024, 32'h0, "unmapped 0x0024");
    expect_register(16'h0120, 32'h0, "unmapped 0x0120");
    expect_register(16'h8020, 32'h0, "unmapped 0x8020");
    expect_register(16'h1000, 32'h0, "unmapped 0x1000");
    expect_register(16'hfffc, 32'h0, "unmapped 0xfffc");
    expect_register(16'h0001, 32'h0, "unaligned 0x0001");
    expect_register(16'h0022, 32'h0, "unaligned 0x0022");
    register_write(ADDRESS_CTRL, 32'hffff_ffff);
    expect_register(ADDRESS_CTRL, 32'h1, "CTRL upper bits");
    check_counters();

    // enable cleared in mid-candidate: no beat after ENABLE_DELAY, then the candidate goes on
    first = longest_candidate(-1, -1);
    second = longest_candidate(first, -1);
    taken_before = beats_accepted;
    first_entry = append(first);
    second_entry = append(second);
    while (beats_accepted < taken_before + 3) @(negedge dclk);
    register_write(ADDRESS_CTRL, 32'h0);
    disabled_at = ack_rise_time;
    wait_dclk(ENABLE_HOLD_CYCLES);
    if (last_accept_time > disabled_at + dclk_period * (ENABLE_DELAY + 1) + 0.001) begin
      fail("a beat was taken later than ENABLE_DELAY after CTRL.enable was cleared");
    end
    taken_before = beats_accepted;
    expect_register(ADDRESS_CTRL, 32'h0, "CTRL disabled");
    wait_dclk(ENABLE_HOLD_CYCLES);
    if (beats_accepted != taken_before) fail("a beat was taken while CTRL.enable was 0");
    register_write(ADDRESS_CTRL, 32'h1);
    if (send_entry < plan_total) begin
      while (beats_accepted == taken_before) begin
        @(negedge dclk);
        if ($realtime - ack_rise_time > dclk_period * (ENABLE_DELAY + 2)) fail("no beat taken after CTRL.enable was set");
      end
    end
    wait_all();
    if (seen_latency_first[first_entry] < 0) fail("no latency checked after enabling");
    check_decode_cycles(second_entry, cycles);

    // busy and queued while one decodes and one waits
    second_entry = append(second);
    first_entry = append(first);
    wait_sent();
    register_read(ADDRESS_STATUS, value);
    if (result_position <= 2 * second_entry && value !== 32'h3) begin
      fail($sformatf("STATUS reads %h with a decode running and a candidate queued", value));
    end
    wait_all();
    settle();
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS after the decodes");

    // stray beats, counters and clear
    inject_strays(5);
    run_alone(0, first_entry);
    check_counters();
    check_decode_cycles(first_entry, cycles);
    register_write(ADDRESS_CLEAR, 32'h0);
    check_counters();
    register_write(ADDRESS_CLEAR, 32'h1);
    clear_counts();
    check_counters();
    register_read(ADDRESS_DECODE_CYCLES, value);
    if (value !== cycles) fail("CLEAR changed DECODE_CYCLES");

    // a counter read right after a clear may see either value, and a later one the clear
    inject_strays(3);
    wait_sent();
    settle();
    register_write(ADDRESS_CLEAR, 32'h1);
    register_read(ADDRESS_DROPPED, value);
    if (value !== 32'h3 && value !== 32'h0) fail($sformatf("DROPPED reads %h right after CLEAR", value));
    clear_counts();
    check_counters();

    // two clears in a row
    inject_strays(2);
    wait_sent();
    register_write(ADDRESS_CLEAR, 32'h1);
    register_write(ADDRESS_CLEAR, 32'h1);
    clear_counts();
    check_counters();

    // busy alone while the only candidate decodes
    case_name = "status_alone";
    load_case(case_name);
    first_entry = append(0);
    while (!end_accepted[first_entry]) @(negedge dclk);
    wait_dclk(300);
    register_read(ADDRESS_STATUS, value);
    if (result_position > 2 * first_entry) fail("the first result left before STATUS was read");
    if (value !== 32'h1) fail($sformatf("STATUS reads %h during the decode of the only candidate", value));
    wait_all();
    settle();
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS after the decode");
    check_counters();
    check_decode_cycles(first_entry, cycles);
  endtask

  // main
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("max_failures=%d", max_failures));
    void'($value$plusargs("period_ns=%f", dclk_period));
    void'($value$plusargs("cfg_period_ns=%f", cfg_period));
    case (test)
      "workload": case_name = "workload";
      "random", "backpressure", "registers": case_name = "random";
      "dclk_reset", "cfg_reset": case_name = "reset";
      default: case_name = test;
    endcase
    void'($value$plusargs("case=%s", case_name));
    random_state = 32'h9e37_79b9 ^ seed;
    if (random_state == 0) random_state = 1;
    void'(random_next());

    fork
      forever #(dclk_period / 2.0) dclk = ~dclk;
      begin
        #(cfg_period * 0.31);
        forever #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
      end
    join_none

    load_case(case_name);
    power_on_reset();

    case (test)
      "workload": run_workload();
      "random": run_random();
      "backpressure": run_backpressure();
      "review": run_review();
      "path_order": run_path_order();
      "invalid": run_invalid();
      "after_error": run_after_error();
      "dclk_reset": run_dclk_reset();
      "cfg_reset": run_cfg_reset();
      "registers": run_registers();
      default: fail({"unknown test ", test});
    endcase

    // nothing more may leave
    wait_dclk(3000);
    if (latency_checks == 0) fail("no latency was checked");
    if (!finished) begin
      finished = 1'b1;
      $display("%0d results, %0d latencies and %0d beats checked in %0d dclk cycles, res_ready low in %0d",
               result_position, latency_checks, beats_accepted, cycle, ready_low_count);
      if (failures == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %0d checks failed", failures);
      $finish;
    end
  end
endmodule
