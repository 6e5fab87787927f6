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
  localparam int PAIRS = ENTRIES / 2;
  localparam int PAYLOAD_BITS = 140;
  localparam int PAYLOAD_PAIRS = payload_pairs();
  localparam int PAYLOAD_ENTRIES = 2 * PAYLOAD_PAIRS;
  localparam int GROUPS = (ENTRIES + 15) / 16;
  localparam int PAIR_WIDTH = 2 * (8 + 24);
  localparam logic [PAIRS*PAIR_WIDTH-1:0] PAIR_TABLE = pair_table();
  localparam logic [23:0] ALL_ONES = 24'hFFFFFF;

  // pairs up to the last payload entry, the entries above are parity only
  function automatic int payload_pairs();
    int last;
    last = 0;
    for (int m = 0; m < ENTRIES; m++) begin
      if (int'(INTERLEAVER_PATTERN[m]) < PAYLOAD_BITS) begin
        last = m;
      end
    end
    return last / 2 + 1;
  endfunction

  // word of a pair: {weight 1, position 1, weight 0, position 0}
  // the c bit of PI_max entry m is the coefficient of x^(163 - PI_max[m]) for every K
  function automatic logic [PAIRS*PAIR_WIDTH-1:0] pair_table();
    logic [PAIRS*PAIR_WIDTH-1:0] table_bits;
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
    .enable      (rst || payload_shift),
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

  always_ff @(posedge scan_clock) begin
    if (crc_start) begin
      shift <= 8'(ENTRIES) - crc_k;
      rnti <= crc_rnti;
      tag <= crc_tag;
      error <= crc_error;
      first_index <= crc_index && !crc_error;
      repeat_result <= crc_repeat || crc_error;
    end
  end

  // scan sequence
  logic [6:0] pair;
  logic       select_now;
  logic       build_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      scanning <= 1'b0;
    end else if (crc_start) begin
      scanning <= !crc_error;
    end else if (pair == 7'(PAIRS - 1)) begin
      scanning <= 1'b0;
    end
  end

  always_ff @(posedge scan_clock) begin
    if (crc_start) begin
      pair <= '0;
    end else begin
      pair <= pair + 7'd1;
    end
  end

  assign busy = scanning || accumulating || select_now || build_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulating <= 1'b0;
      payload_shift <= 1'b0;
      select_now <= 1'b0;
    end else begin
      accumulating <= scanning;
      payload_shift <= scanning && pair < 7'(PAYLOAD_PAIRS);
      select_now <= accumulating && !scanning;
    end
  end

  // table lookup, two entries a pair
  // The entry is an or of the matching rows. Yosys makes a ROM of an indexed part-select
  // of the table and moves the pair counter's register to its output, which leaves the
  // lane registers without a partner in the RTL comparison.
  logic [PAIR_WIDTH-1:0] pair_entry;
  logic [1:0]            lane_valid;
  logic [1:0][23:0]      lane_weight;

  always_comb begin
    pair_entry = '0;
    for (int m = 0; m < PAIRS; m++) begin
      if (pair == 7'(m)) begin
        pair_entry = pair_entry | PAIR_TABLE[m*PAIR_WIDTH +: PAIR_WIDTH];
      end
    end
  end

  always_ff @(posedge scan_clock) begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_valid[lane] <= scanning && !crc_start && pair_entry[lane*32 +: 8] >= shift;
      lane_weight[lane] <= pair_entry[lane*32+8 +: 24];
    end
  end

  // index of the next information bit, one-hot, as a group of 16 and an offset within it
  logic [ENTRIES-1:0] info_select;
  logic [GROUPS-1:0]  info_group;
  logic [15:0]        info_offset;
  logic [1:0]         info_step;
  logic               info_carry;

  assign info_step = {1'b0, lane_valid[0]} + {1'b0, lane_valid[1]};
  assign info_carry = (info_step == 2'd1 && info_offset[15])
                      || (info_step == 2'd2 && (info_offset[14] || info_offset[15]));

  always_ff @(posedge scan_clock) begin
    if (crc_start) begin
      info_group <= GROUPS'(1);
      info_offset <= 16'd1;
    end else begin
      if (info_carry) begin
        info_group <= {info_group[GROUPS-2:0], 1'b0};
      end
      case (info_step)
        2'd1: begin
          info_offset <= {info_offset[14:0], info_offset[15]};
        end
        2'd2: begin
          info_offset <= {info_offset[13:0], info_offset[15:14]};
        end
        default: begin
        end
      endcase
    end
  end

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      info_select[k] = info_group[k / 16] && info_offset[k % 16];
    end
  end

  // per path: read two bits, accumulate the syndrome, shift the payload entries
  // Both are packed. Yosys makes memories of such arrays and merges their ports into wider
  // words, whose flops then carry the names of other paths.
  logic [7:0][23:0]                syndrome;
  logic [7:0][PAYLOAD_ENTRIES-1:0] payload_entries;
  logic [7:0]                 lane_bit_first;
  logic [7:0]                 lane_bit_second;

  for (genvar p = 0; p < 8; p++) begin : g_path
    logic [ENTRIES-1:0] bits;
    logic               at_index;
    logic               after_index;

    assign bits = path_bits[p*ENTRIES +: ENTRIES];
    assign at_index = |(info_select & bits);
    assign after_index = |(info_select[ENTRIES-2:0] & bits[ENTRIES-1:1]);
    assign lane_bit_first[p] = lane_valid[0] && at_index;
    assign lane_bit_second[p] = lane_valid[1] && (lane_valid[0] ? after_index : at_index);

    always_ff @(posedge scan_clock) begin
      if (crc_start) begin
        syndrome[p] <= '0;
      end else begin
        syndrome[p] <= syndrome[p] ^ ({24{lane_bit_first[p]}} & lane_weight[0])
                       ^ ({24{lane_bit_second[p]}} & lane_weight[1]);
      end
    end

    always_ff @(posedge payload_clock) begin
      payload_entries[p] <= {lane_bit_second[p], lane_bit_first[p],
                             payload_entries[p][PAYLOAD_ENTRIES-1:2]};
    end
  end

  // remainder of x^K times the 24 leading ones, two steps a cycle
  logic [23:0] prefix;
  logic [6:0]  prefix_steps;

  always_ff @(posedge scan_clock) begin
    if (crc_start) begin
      prefix <= crc_k[0] ? times_x(ALL_ONES) : ALL_ONES;
      prefix_steps <= crc_k[7:1];
    end else if (prefix_steps != 7'd0) begin
      prefix <= times_x(times_x(prefix));
      prefix_steps <= prefix_steps - 7'd1;
    end
  end

  // path selection
  logic [7:0] path_crc_ok;
  logic [7:0] path_rnti_ok;
  logic [7:0] passing;
  logic [7:0] first_passing;
  logic [7:0] first_alive;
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
  assign first_passing = passing & (~passing + 8'd1);
  assign first_alive = path_alive & (~path_alive + 8'd1);

  // paths leave every fork sorted by metric with ties to the lower index, so the first
  // passing path is the one of lowest metric, and the first alive path is the fallback
  always_ff @(posedge clk) begin
    if (rst) begin
      select <= '0;
      selected_crc_ok <= 1'b0;
      selected_rnti_ok <= 1'b0;
    end else if (crc_start) begin
      select <= '0;
      selected_crc_ok <= 1'b0;
      selected_rnti_ok <= 1'b0;
    end else if (select_now) begin
      select <= (|passing) ? first_passing : first_alive;
      selected_crc_ok <= |passing;
      selected_rnti_ok <= (|passing) || (|(first_alive & path_rnti_ok));
    end
  end

  // payload of the selected path, deinterleaved. PI_max value v goes to bit 139 - v, so a_j
  // lands at bit A - 1 - j for every A and no shift by 140 - A is needed
  logic [PAYLOAD_ENTRIES-1:0] selected_entries;
  logic [PAYLOAD_BITS-1:0]    payload;

  always_comb begin
    selected_entries = '0;
    for (int p = 0; p < 8; p++) begin
      selected_entries = selected_entries | ({PAYLOAD_ENTRIES{select[p]}} & payload_entries[p]);
    end
  end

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
  always_ff @(posedge clk) begin
    if (!rst && crc_start) begin
      assert (!busy)
        else $error("crc_check: crc_start while a check is running");
      assert (crc_error || crc_k == crc_a + 8'd24)
        else $error("crc_check: K %0d does not match A %0d", crc_k, crc_a);
    end
    if (!rst && select_now) begin
      for (int p = 1; p < 8; p++) begin
        if (path_alive[p]) begin
          assert (path_alive[p-1] && path_metric[12*p +: 12] >= path_metric[12*(p-1) +: 12])
            else $error("crc_check: path %0d is not in metric order", p);
        end
      end
    end
  end

endmodule
