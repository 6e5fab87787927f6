module crc_check
  import nr_tables_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,

  input  logic             crc_start,
  input  logic             crc_error,
  input  logic [7:0]       crc_k,
  input  logic [7:0]       crc_a,
  input  logic [15:0]      crc_rnti,
  input  logic [7:0]       crc_tag,
  input  logic             crc_index,
  input  logic             crc_repeat,
  input  logic [8*164-1:0] path_bits,
  input  logic [8*12-1:0]  path_metric,
  input  logic [7:0]       path_alive,
  output logic             crc_done,

  output logic             res_valid,
  input  logic             res_ready,
  output logic [159:0]     res_data
);

  localparam int ENTRIES = 164;
  localparam int QUADS = ENTRIES / 4;
  localparam int PAYLOAD_BITS = 140;
  localparam int PAYLOAD_QUADS = payload_quads();
  localparam int PAYLOAD_ENTRIES = 4 * PAYLOAD_QUADS;
  localparam int GROUPS = (ENTRIES + 15) / 16;
  localparam int QUAD_WIDTH = 4 * (8 + 24);
  localparam logic [QUADS*QUAD_WIDTH-1:0] QUAD_TABLE = quad_table();
  localparam logic [23:0] ALL_ONES = 24'hFFFFFF;

  // steps after crc_start: the syndrome pass reads quads 0 to 40 from step 1, the paths are
  // put in metric order in steps 32 to 39, the path is chosen at step 43, and the payload
  // pass reads the chosen path's quads from step 45
  localparam int SYNDROME_LAST = QUADS;
  localparam int ORDER_FIRST = 32;
  localparam int CHOOSE_STEP = QUADS + 2;
  localparam int PAYLOAD_FIRST = CHOOSE_STEP + 2;
  localparam int PAYLOAD_LAST = PAYLOAD_FIRST + PAYLOAD_QUADS - 1;
  localparam int LAST_STEP = 83;

  // quads up to the last payload entry, the entries above are parity only
  function automatic int payload_quads();
    int last;
    last = 0;
    for (int m = 0; m < ENTRIES; m++) begin
      if (int'(INTERLEAVER_PATTERN[m]) < PAYLOAD_BITS) begin
        last = m;
      end
    end
    return last / 4 + 1;
  endfunction

  // word of a quad: {weight 3, position 3, .., weight 0, position 0}
  // the c bit of PI_max entry m is the coefficient of x^(163 - PI_max[m]) for every K
  function automatic logic [QUADS*QUAD_WIDTH-1:0] quad_table();
    logic [QUADS*QUAD_WIDTH-1:0] table_bits;
    logic [7:0] position;
    table_bits = '0;
    for (int m = 0; m < ENTRIES; m++) begin
      position = INTERLEAVER_PATTERN[m];
      table_bits[m*32 +: 8] = position;
      table_bits[m*32+8 +: 24] = CRC_POWER[163 - int'(position)];
    end
    return table_bits;
  endfunction

  function automatic logic [23:0] times_x(logic [23:0] value);
    return {value[22:0], 1'b0} ^ (value[23] ? CRC_POWER[24] : 24'd0);
  endfunction

  // clocks
  logic scanning;
  logic accumulating;
  logic payload_shift;
  logic output_load;
  logic scan_clock;
  logic syndrome_clock;
  logic payload_clock;
  logic output_clock;

  clock_gate u_scan_gate (
    .clk         (clk),
    .enable      (rst || crc_start || scanning || accumulating),
    .test_enable (test_enable),
    .gated_clock (scan_clock)
  );

  clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (rst || crc_start || payload_shift),
    .test_enable (test_enable),
    .gated_clock (payload_clock)
  );

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (rst || output_load),
    .test_enable (test_enable),
    .gated_clock (output_clock)
  );

  // request
  logic        busy;
  logic [7:0]  shift;
  logic [15:0] rnti;
  logic [7:0]  tag;
  logic        error;
  logic        first_index;
  logic        repeat_result;

  logic request_clock;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (rst || crc_start),
    .test_enable (test_enable),
    .gated_clock (request_clock)
  );

  always_ff @(posedge request_clock) begin
    shift <= 8'(ENTRIES) - crc_k;
    rnti <= crc_rnti;
    tag <= crc_tag;
    error <= crc_error;
    first_index <= crc_index && !crc_error;
    repeat_result <= crc_repeat || crc_error;
  end

  // scan sequence
  // The table is read twice: once for the syndromes of all paths, and once more for the
  // payload of the chosen path, whose bits the information-bit store holds until the
  // result has left.
  logic [6:0] step;
  logic [5:0] quad;
  logic       reading;
  logic       payload_pass;
  logic       choose_now;
  logic       select_now;
  logic       build_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      scanning <= 1'b0;
    end else if (crc_start) begin
      scanning <= !crc_error;
    end else if (step == 7'(LAST_STEP)) begin
      scanning <= 1'b0;
    end
  end

  always_ff @(posedge scan_clock) begin
    if (crc_start) begin
      step <= 7'd1;
    end else begin
      step <= step + 7'd1;
    end
  end

  assign reading = scanning && (step <= 7'(SYNDROME_LAST)
                                || (step >= 7'(PAYLOAD_FIRST) && step <= 7'(PAYLOAD_LAST)));
  assign quad = (step >= 7'(PAYLOAD_FIRST)) ? 6'(step - 7'(PAYLOAD_FIRST)) : 6'(step - 7'd1);
  assign busy = scanning || accumulating || select_now || build_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulating <= 1'b0;
      payload_shift <= 1'b0;
      choose_now <= 1'b0;
      select_now <= 1'b0;
    end else begin
      accumulating <= scanning;
      payload_shift <= reading && step >= 7'(PAYLOAD_FIRST);
      choose_now <= scanning && step == 7'(CHOOSE_STEP - 1);
      select_now <= scanning && step == 7'(LAST_STEP);
    end
  end

  // table lookup, four entries a quad
  // The entry is an or of the matching rows. Yosys makes a ROM of an indexed part-select
  // of the table and moves the quad counter's register to its output, which leaves the
  // lane registers without a partner in the RTL comparison.
  logic [QUAD_WIDTH-1:0] quad_entry;
  logic [3:0]            lane_valid;
  logic [3:0][23:0]      lane_weight;

  always_comb begin
    quad_entry = '0;
    for (int m = 0; m < QUADS; m++) begin
      if (quad == 6'(m)) begin
        quad_entry = quad_entry | QUAD_TABLE[m*QUAD_WIDTH +: QUAD_WIDTH];
      end
    end
  end

  always_ff @(posedge scan_clock) begin
    payload_pass <= step >= 7'(PAYLOAD_FIRST);
    for (int lane = 0; lane < 4; lane++) begin
      lane_valid[lane] <= reading && !crc_start && quad_entry[lane*32 +: 8] >= shift;
      lane_weight[lane] <= quad_entry[lane*32+8 +: 24];
    end
  end

  // index of the next information bit, as a one-hot group of 16 and a one-hot offset in it
  // It starts again at bit 0 for the payload pass.
  logic [GROUPS-1:0]  info_group;
  logic [15:0]        info_offset;
  logic [2:0]         info_step;
  logic [31:0]        offset_doubled;
  logic               info_carry;
  logic [2:0]         lane_offset [4];

  always_comb begin
    lane_offset[0] = 3'd0;
    for (int lane = 1; lane < 4; lane++) begin
      lane_offset[lane] = lane_offset[lane - 1] + 3'(lane_valid[lane - 1]);
    end
  end

  assign info_step = lane_offset[3] + 3'(lane_valid[3]);
  assign offset_doubled = {info_offset, info_offset} << info_step;
  assign info_carry = (info_offset >> (5'd16 - 5'(info_step))) != 16'd0;

  logic [GROUPS-1:0] next_group;

  always_comb begin
    if (crc_start || step == 7'(PAYLOAD_FIRST - 1)) begin
      next_group = GROUPS'(1);
    end else if (info_carry) begin
      next_group = {info_group[GROUPS-2:0], 1'b0};
    end else begin
      next_group = info_group;
    end
  end

  always_ff @(posedge scan_clock) begin
    info_group <= next_group;
    if (crc_start || step == 7'(PAYLOAD_FIRST - 1)) begin
      info_offset <= 16'd1;
    end else begin
      info_offset <= offset_doubled[31:16];
    end
  end

  // the syndromes load in the syndrome pass only
  clock_gate u_syndrome_gate (
    .clk         (clk),
    .enable      (rst || crc_start || ((scanning || accumulating) && !payload_pass)),
    .test_enable (test_enable),
    .gated_clock (syndrome_clock)
  );

  // per path: read four bits, accumulate the syndrome
  // The syndromes are packed. Yosys makes memories of such arrays and merges their ports
  // into wider words, whose flops then carry the names of other paths.
  logic [7:0][23:0] syndrome;
  logic [7:0][3:0]  lane_bit;

  // A path's next four bits are read in two steps: the 19 bits from the start of the
  // index's group of 16, then four of them from the index's offset in the group.
  // The group's 19 bits are registered a cycle ahead of their read, from the next group,
  // because the store's pending merge reaches path_bits late. The rows do not change
  // while the check reads them, which the check below asserts.
  for (genvar p = 0; p < 8; p++) begin : g_path
    logic [16*GROUPS+18:0] bits;
    logic [18:0]           next_window;
    logic [18:0]           window;
    logic [3:0]            at_index;
    logic [3:0]            path_lane_bit;
    logic [23:0]           weight_sum;

    assign bits = (16*GROUPS+19)'(path_bits[p*ENTRIES +: ENTRIES]);

    always_comb begin
      next_window = '0;
      for (int g = 0; g < GROUPS; g++) begin
        next_window = next_window | ({19{next_group[g]}} & bits[16*g +: 19]);
      end
    end

    always_ff @(posedge scan_clock) begin
      window <= next_window;
    end

    always_comb begin
      for (int d = 0; d < 4; d++) begin
        at_index[d] = 1'b0;
        for (int o = 0; o < 16; o++) begin
          at_index[d] = at_index[d] | (info_offset[o] & window[o + d]);
        end
      end
      weight_sum = '0;
      for (int lane = 0; lane < 4; lane++) begin
        path_lane_bit[lane] = lane_valid[lane] && at_index[lane_offset[lane]];
        weight_sum = weight_sum ^ ({24{path_lane_bit[lane]}} & lane_weight[lane]);
      end
    end

    assign lane_bit[p] = path_lane_bit;

    always_ff @(posedge syndrome_clock) begin
      if (crc_start) begin
        syndrome[p] <= '0;
      end else begin
        syndrome[p] <= syndrome[p] ^ weight_sum;
      end
    end
  end

  // remainder of x^K times the 24 leading ones, four steps a cycle
  logic [23:0] prefix;
  logic [5:0]  prefix_steps;
  logic        prefix_clock;

  clock_gate u_prefix_gate (
    .clk         (clk),
    .enable      (rst || crc_start || prefix_steps != 6'd0),
    .test_enable (test_enable),
    .gated_clock (prefix_clock)
  );

  always_ff @(posedge prefix_clock) begin
    if (crc_start) begin
      case (crc_k[1:0])
        2'd0: prefix <= ALL_ONES;
        2'd1: prefix <= times_x(ALL_ONES);
        2'd2: prefix <= times_x(times_x(ALL_ONES));
        default: prefix <= times_x(times_x(times_x(ALL_ONES)));
      endcase
      prefix_steps <= crc_k[7:2];
    end else begin
      prefix <= times_x(times_x(times_x(times_x(prefix))));
      prefix_steps <= prefix_steps - 6'd1;
    end
  end

  // path order
  // The metrics are copied once, which keeps the compares off the sorter's metric registers.
  // In each step of the order every path is compared with one column path, and a path
  // precedes another when its metric is lower, or equal with a lower path number.
  logic [7:0][11:0] metric_copy;
  logic             metric_load;
  logic             metric_clock;
  logic             ordering;
  logic [2:0]       column;
  logic [14:0]      column_key;
  logic [7:0][7:0]  ahead;

  assign metric_load = scanning && step == 7'(ORDER_FIRST - 1);
  assign ordering = scanning && step >= 7'(ORDER_FIRST) && step < 7'(ORDER_FIRST + 8);
  assign column = 3'(step - 7'(ORDER_FIRST));

  clock_gate u_metric_gate (
    .clk         (clk),
    .enable      (rst || metric_load),
    .test_enable (test_enable),
    .gated_clock (metric_clock)
  );

  always_ff @(posedge metric_clock) begin
    metric_copy <= path_metric;
  end

  assign column_key = {metric_copy[column], column};

  // ahead[p][q]: alive path q precedes path p, shifted in from the top in column order
  always_ff @(posedge scan_clock) begin
    if (ordering) begin
      for (int p = 0; p < 8; p++) begin
        ahead[p] <= {path_alive[column] && column_key < {metric_copy[p], 3'(p)}, ahead[p][7:1]};
      end
    end
  end

  // path selection
  logic [7:0] path_crc_ok;
  logic [7:0] path_rnti_ok;
  logic [7:0] passing;
  logic [7:0] best_passing;
  logic [7:0] best_alive;
  logic [7:0] select;
  logic       selected_crc_ok;
  logic       selected_rnti_ok;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      path_crc_ok[p] = (syndrome[p] ^ prefix) == {8'd0, rnti};
      path_rnti_ok[p] = (syndrome[p][15:0] ^ prefix[15:0]) == rnti;
    end
  end

  assign passing = path_alive & path_crc_ok;

  // the passing path that no passing path precedes, else the alive path that no path precedes
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      best_passing[p] = passing[p] && (passing & ahead[p]) == 8'd0;
      best_alive[p] = path_alive[p] && ahead[p] == 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select <= '0;
      selected_crc_ok <= 1'b0;
      selected_rnti_ok <= 1'b0;
    end else if (crc_start) begin
      select <= '0;
      selected_crc_ok <= 1'b0;
      selected_rnti_ok <= 1'b0;
    end else if (choose_now) begin
      select <= (|passing) ? best_passing : best_alive;
      selected_crc_ok <= |passing;
      selected_rnti_ok <= (|passing) || (|(best_alive & path_rnti_ok));
    end
  end

  // payload entries of the chosen path, in table order
  logic [3:0]                 chosen_bit;
  logic [PAYLOAD_ENTRIES-1:0] selected_entries;
  logic [PAYLOAD_BITS-1:0]    payload;

  always_comb begin
    chosen_bit = '0;
    for (int p = 0; p < 8; p++) begin
      chosen_bit = chosen_bit | ({4{select[p]}} & lane_bit[p]);
    end
  end

  always_ff @(posedge payload_clock) begin
    if (crc_start) begin
      selected_entries <= '0;
    end else begin
      selected_entries <= {chosen_bit, selected_entries[PAYLOAD_ENTRIES-1:4]};
    end
  end

  // deinterleaved: PI_max value v goes to bit 139 - v, so a_j lands at bit A - 1 - j for
  // every A and no shift by 140 - A is needed
  always_comb begin
    payload = '0;
    for (int m = 0; m < PAYLOAD_ENTRIES; m++) begin
      if (int'(INTERLEAVER_PATTERN[m]) < PAYLOAD_BITS) begin
        payload[PAYLOAD_BITS - 1 - int'(INTERLEAVER_PATTERN[m])] = selected_entries[m];
      end
    end
  end

  // result port: the output register takes a result only when it is free, and a repeated
  // result stays in it with the size index toggled, so the held scan state and the output
  // register together queue two results
  logic         repeat_pending;
  logic         result_index;
  logic [150:0] result;

  always_ff @(posedge clk) begin
    if (rst) begin
      build_pending <= 1'b0;
    end else if (crc_start) begin
      build_pending <= crc_error;
    end else if (select_now) begin
      build_pending <= 1'b1;
    end else if (output_load) begin
      build_pending <= 1'b0;
    end
  end

  // res_ready reaches the output enable through one gate level
  assign output_load = build_pending && (!res_valid || (res_ready && !repeat_pending));

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      repeat_pending <= 1'b0;
    end else if (output_load) begin
      res_valid <= 1'b1;
      repeat_pending <= repeat_result;
    end else if (res_valid && res_ready) begin
      res_valid <= repeat_pending;
      repeat_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_index <= 1'b0;
    end else if (output_load) begin
      result_index <= first_index;
    end else if (res_valid && res_ready) begin
      result_index <= !result_index;
    end
  end

  always_ff @(posedge output_clock) begin
    result <= {error, selected_rnti_ok, selected_crc_ok, tag, payload};
  end

  assign res_data = {8'd0, result[150:148], result_index, result[147:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      crc_done <= 1'b0;
    end else begin
      crc_done <= output_load;
    end
  end

  // checks
  logic [8*ENTRIES-1:0] previous_bits;
  logic [8*12-1:0]      previous_metric;
  logic [7:0]           previous_alive;

  always_ff @(posedge clk) begin
    previous_bits <= path_bits;
    previous_metric <= path_metric;
    previous_alive <= path_alive;
  end

  always_ff @(posedge clk) begin
    if (!rst && reading) begin
      assert (path_bits == previous_bits)
        else $error("crc_check: path bits changed before a read");
    end
    if (!rst && crc_start) begin
      assert (!busy)
        else $error("crc_check: crc_start while a check is running");
      assert (crc_error || crc_k == crc_a + 8'd24)
        else $error("crc_check: K %0d does not match A %0d", crc_k, crc_a);
    end
    if (!rst && scanning) begin
      assert (path_metric == previous_metric && path_alive == previous_alive)
        else $error("crc_check: path metrics changed during the check");
    end
    if (!rst && choose_now) begin
      assert ($onehot(best_alive) && (passing == 8'd0 || $onehot(best_passing)))
        else $error("crc_check: the path order is not total");
    end
  end

endmodule
