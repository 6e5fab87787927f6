module infoset_gen
  import nr_tables_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       test_enable,

  input  logic       target_valid,
  input  logic       target_slot,
  input  logic [3:0] target_log2n,
  input  logic [1:0] target_mode,
  input  logic [8:0] target_first_k,
  input  logic [8:0] target_second_k,
  input  logic       head_slot,
  output logic       infoset_ready,

  input  logic       lookup_second,
  input  logic [3:0] lookup_stage,
  input  logic [8:0] lookup_position,
  output logic [2:0] lookup_type,
  output logic       lookup_differs
);

  localparam int LANES = 16;
  localparam int STEPS = 512 / LANES;
  localparam int DEPTH = 4;
  localparam int LENGTH = STEPS + DEPTH + 1;

  typedef logic [8:0] position_list_t [512];
  typedef logic [511:0] position_mask_t;

  // positions below 512 from the most reliable down
  function automatic position_list_t scan_order();
    position_list_t order;
    int s;
    s = 511;
    for (int r = 0; r < 1024; r++) begin
      if (RELIABILITY[r] < 10'd512) begin
        order[s] = RELIABILITY[r][8:0];
        s = s - 1;
      end
    end
    return order;
  endfunction

  function automatic position_list_t scan_slot();
    position_list_t order;
    position_list_t slot;
    order = scan_order();
    for (int s = 0; s < 512; s++) begin
      slot[order[s]] = 9'(s);
    end
    return slot;
  endfunction

  // pre-frozen positions of one (N, E, mode), TS 38.212 sections 5.3.1.2 and 5.4.1.1
  function automatic position_mask_t prefrozen(int log2n, int e, int mode);
    position_mask_t frozen;
    int n;
    int block;
    int index;
    int t;
    n = 1 << log2n;
    block = n / 32;
    frozen = '0;
    for (int j = 0; j < n; j++) begin
      index = int'(SUBBLOCK_PATTERN[j / block]) * block + j % block;
      if (mode == 0 && j < n - e) begin
        frozen[index] = 1'b1;
      end
      if (mode == 1 && j >= e) begin
        frozen[index] = 1'b1;
      end
    end
    if (mode == 0) begin
      if (4 * e >= 3 * n) begin
        t = (3 * n - 2 * e + 3) / 4;
      end else begin
        t = (9 * n - 4 * e + 15) / 16;
      end
      for (int i = 0; i < t; i++) begin
        frozen[i] = 1'b1;
      end
    end
    return frozen;
  endfunction

  localparam position_list_t ORDER = scan_order();
  localparam position_list_t SLOT = scan_slot();
  localparam position_mask_t PUNCTURED_128 = prefrozen(7, 108, 0);
  localparam position_mask_t PUNCTURED_256 = prefrozen(8, 216, 0);
  localparam position_mask_t PUNCTURED_512 = prefrozen(9, 432, 0);
  localparam position_mask_t SHORTENED_128 = prefrozen(7, 108, 1);
  localparam position_mask_t SHORTENED_256 = prefrozen(8, 216, 1);

  // control
  // The sets are formed once for the candidate that ingress names, and again from the start
  // when it names another one, after an interrupt or at the end of the candidate whose sets
  // are held.
  logic                 busy;
  logic                 formed;
  logic                 formed_slot;
  logic                 start;
  logic [LENGTH-1:0]    scan;
  logic                 n_128;
  logic                 n_256;
  logic                 punctured_128;
  logic                 punctured_256;
  logic                 punctured_512;
  logic                 shortened_128;
  logic                 shortened_256;

  assign start = target_valid & ((formed_slot != target_slot) | !(busy | formed));

  always_ff @(posedge clk) begin
    if (rst || !target_valid) begin
      busy <= 1'b0;
      formed <= 1'b0;
      scan <= '0;
    end else if (start) begin
      busy <= 1'b1;
      formed <= 1'b0;
      scan <= 1;
    end else begin
      scan <= scan << 1;
      if (scan[LENGTH-1]) begin
        busy <= 1'b0;
        formed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      formed_slot <= target_slot;
      n_128 <= target_log2n == 4'd7;
      n_256 <= target_log2n == 4'd8;
      punctured_128 <= (target_mode == 2'd0) & (target_log2n == 4'd7);
      punctured_256 <= (target_mode == 2'd0) & (target_log2n == 4'd8);
      punctured_512 <= (target_mode == 2'd0) & (target_log2n == 4'd9);
      shortened_128 <= (target_mode == 2'd1) & (target_log2n == 4'd7);
      shortened_256 <= (target_mode == 2'd1) & (target_log2n == 4'd8);
    end
  end

  assign infoset_ready = formed & (formed_slot == head_slot);

  // positions that may carry information
  logic [511:0] eligible;

  always_comb begin
    for (int i = 0; i < 512; i++) begin
      eligible[i] = !((i >= 128) & n_128)
                  & !((i >= 256) & n_256)
                  & !(PUNCTURED_128[i] & punctured_128)
                  & !(PUNCTURED_256[i] & punctured_256)
                  & !(PUNCTURED_512[i] & punctured_512)
                  & !(SHORTENED_128[i] & shortened_128)
                  & !(SHORTENED_256[i] & shortened_256);
    end
  end

  // stage a: sixteen positions a cycle in reliability order
  logic [STEPS-1:0] lane_column [LANES];
  logic [LANES-1:0] lane_eligible;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    for (genvar c = 0; c < STEPS; c++) begin : g_step
      assign lane_column[j][c] = eligible[ORDER[LANES * c + j]];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      lane_eligible[j] <= |(lane_column[j] & scan[STEPS-1:0]);
    end
  end

  // stage b: counts within groups of four lanes
  // Counts are only as wide as their range, and the count before a group's second lane is
  // the first lane's eligible bit, so that no register holds a constant. Synthesis removes
  // a constant register and the registers that load it, and the RTL comparison finds no
  // partner for those. The counts are packed, since Yosys would make memories of arrays
  // and name their flops after merged words.
  logic [LANES-1:0] group_eligible;
  logic [3:0][1:0]  group_second;
  logic [3:0][1:0]  group_third;
  logic [2:0]       group_count [4];

  always_ff @(posedge clk) begin
    group_eligible <= lane_eligible;
    for (int q = 0; q < 4; q++) begin
      group_second[q] <= 2'(lane_eligible[4 * q]) + 2'(lane_eligible[4 * q + 1]);
      group_third[q] <= 2'(lane_eligible[4 * q]) + 2'(lane_eligible[4 * q + 1]) + 2'(lane_eligible[4 * q + 2]);
      group_count[q] <= 3'(lane_eligible[4 * q]) + 3'(lane_eligible[4 * q + 1]) + 3'(lane_eligible[4 * q + 2]) + 3'(lane_eligible[4 * q + 3]);
    end
  end

  // stage c: prefix counts over the sixteen lanes
  logic [LANES-1:0] prefix_eligible;
  logic [LANES-1:1][3:0] prefix;
  logic [4:0]       prefix_total;
  logic [3:0]       group_offset [4];

  assign group_offset[0] = 4'd0;
  assign group_offset[1] = 4'(group_count[0]);
  assign group_offset[2] = 4'(group_count[0]) + 4'(group_count[1]);
  assign group_offset[3] = 4'(group_count[0]) + 4'(group_count[1]) + 4'(group_count[2]);

  always_ff @(posedge clk) begin
    prefix_eligible <= group_eligible;
    prefix_total <= 5'(group_offset[3]) + 5'(group_count[3]);
    for (int q = 0; q < 4; q++) begin
      prefix[4 * q + 1] <= group_offset[q] + 4'(group_eligible[4 * q]);
      prefix[4 * q + 2] <= group_offset[q] + 4'(group_second[q]);
      prefix[4 * q + 3] <= group_offset[q] + 4'(group_third[q]);
    end
    for (int q = 1; q < 4; q++) begin
      prefix[4 * q] <= group_offset[q];
    end
  end

  // stage d: take the first K eligible positions of each size
  logic [8:0]       remaining_first;
  logic [8:0]       remaining_second;
  logic [LANES-1:0] take_first;
  logic [LANES-1:0] take_second;

  // only steps of the current scan count, so a scan cut short leaves nothing behind
  logic counting;

  assign counting = |scan[STEPS+DEPTH-2:DEPTH-1];

  always_ff @(posedge clk) begin
    if (start) begin
      remaining_first <= target_first_k;
      remaining_second <= target_second_k;
    end else if (counting) begin
      remaining_first <= (remaining_first > 9'(prefix_total)) ? remaining_first - 9'(prefix_total) : 9'd0;
      remaining_second <= (remaining_second > 9'(prefix_total)) ? remaining_second - 9'(prefix_total) : 9'd0;
    end
  end

  always_ff @(posedge clk) begin
    take_first[0] <= counting & prefix_eligible[0] & (remaining_first != 9'd0);
    take_second[0] <= counting & prefix_eligible[0] & (remaining_second != 9'd0);
    for (int j = 1; j < LANES; j++) begin
      take_first[j] <= counting & prefix_eligible[j] & (9'(prefix[j]) < remaining_first);
      take_second[j] <= counting & prefix_eligible[j] & (9'(prefix[j]) < remaining_second);
    end
  end

  // stage e: information masks
  // The sixteen positions of a scan step load once in a scan, behind a clock gate of their
  // own, and every gate opens to clear its positions at the start.
  logic [511:0]     mask_first;
  logic [511:0]     mask_second;
  logic [LANES-1:0] load_first;
  logic [LANES-1:0] load_second;

  assign load_first = take_first & {LANES{!(rst || start)}};
  assign load_second = take_second & {LANES{!(rst || start)}};

  for (genvar c = 0; c < STEPS; c++) begin : g_step
    logic step_clock;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (rst || start || scan[c + DEPTH]),
      .test_enable (test_enable),
      .gated_clock (step_clock)
    );

    for (genvar j = 0; j < LANES; j++) begin : g_lane
      localparam int POSITION = int'(ORDER[LANES * c + j]);

      logic first_bit;
      logic second_bit;

      always_ff @(posedge step_clock) begin
        first_bit <= load_first[j];
        second_bit <= load_second[j];
      end

      assign mask_first[POSITION] = first_bit;
      assign mask_second[POSITION] = second_bit;
    end
  end

  // flags of the 16-position blocks
  // They are decoded from the masks in the lookup cycle. The masks hold still from the end
  // of the scan to the next start, which waits for the end of the candidate being decoded,
  // and no lookup comes before the scan ends.
  logic [31:0] block_zero [2];
  logic [31:0] block_one [2];
  logic [31:0] block_repetition [2];
  logic [31:0] block_parity [2];

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      block_zero[0][b] = mask_first[16 * b +: 16] == 16'h0000;
      block_one[0][b] = mask_first[16 * b +: 16] == 16'hffff;
      block_repetition[0][b] = mask_first[16 * b +: 16] == 16'h8000;
      block_parity[0][b] = mask_first[16 * b +: 16] == 16'hfffe;
      block_zero[1][b] = mask_second[16 * b +: 16] == 16'h0000;
      block_one[1][b] = mask_second[16 * b +: 16] == 16'hffff;
      block_repetition[1][b] = mask_second[16 * b +: 16] == 16'h8000;
      block_parity[1][b] = mask_second[16 * b +: 16] == 16'hfffe;
    end
  end

  // blocks where the two masks differ, for the checkpoint of the first decode
  // The first size is the larger, and both sets take the most reliable of the same eligible
  // positions, so the second set lies within the first.
  logic [31:0] block_differs;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      block_differs[b] = (mask_first[16 * b +: 16] & ~mask_second[16 * b +: 16]) != 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && formed) begin
      second_within_first: assert ((mask_second & ~mask_first) == '0);
      first_size_fits: assert (remaining_first == 9'd0);
    end
  end

  // nodes of 16 and more from whole blocks
  logic [4:0]  first_block;
  logic [4:0]  span;
  logic [31:0] in_node;
  logic [31:0] first_in_node;
  logic [31:0] last_in_node;
  logic [1:0]  large_zero;
  logic [1:0]  large_one;
  logic [1:0]  large_repetition;
  logic [1:0]  large_parity;

  assign first_block = lookup_position[8:4];
  assign span = (lookup_stage >= 4'd9) ? 5'd31 : 5'((1 << (lookup_stage - 4'd4)) - 1);

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      in_node[b] = (5'(b) & ~span) == (first_block & ~span);
      first_in_node[b] = in_node[b] & ((5'(b) & span) == 5'd0);
      last_in_node[b] = in_node[b] & ((5'(b) & span) == span);
    end
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      large_zero[m] = &(~in_node | block_zero[m]);
      large_one[m] = &(~in_node | block_one[m]);
      large_repetition[m] = &(~in_node | (last_in_node & block_repetition[m]) | (~last_in_node & block_zero[m]));
      large_parity[m] = &(~in_node | (first_in_node & block_parity[m]) | (~first_in_node & block_one[m]));
    end
  end

  // nodes of 8 and less from one octet
  logic [7:0] octet;
  logic [7:0] segment;
  logic [7:0] width_mask;
  logic [7:0] last_bit;
  logic       small_zero;
  logic       small_one;
  logic       small_repetition;
  logic       small_parity;

  always_comb begin
    octet = 8'd0;
    for (int w = 0; w < 64; w++) begin
      octet = octet | ({8{lookup_position[8:3] == 6'(w) && !lookup_second}} & mask_first[8 * w +: 8])
                    | ({8{lookup_position[8:3] == 6'(w) && lookup_second}} & mask_second[8 * w +: 8]);
    end
  end

  always_comb begin
    case (lookup_stage)
      4'd0: begin
        width_mask = 8'h01;
        last_bit = 8'h01;
      end
      4'd1: begin
        width_mask = 8'h03;
        last_bit = 8'h02;
      end
      4'd2: begin
        width_mask = 8'h0f;
        last_bit = 8'h08;
      end
      default: begin
        width_mask = 8'hff;
        last_bit = 8'h80;
      end
    endcase
  end

  assign segment = (octet >> lookup_position[2:0]) & width_mask;
  assign small_zero = segment == 8'h00;
  assign small_one = segment == width_mask;
  assign small_repetition = segment == last_bit;
  assign small_parity = (segment == (width_mask & 8'hfe)) & (lookup_stage >= 4'd2);

  // only nodes of 16 and more are asked whether their masks differ
  always_ff @(posedge clk) begin
    lookup_differs <= |(in_node & block_differs);
  end

  // type, rate-0 first
  logic large_node;
  logic node_zero;
  logic node_one;
  logic node_repetition;
  logic node_parity;

  assign large_node = lookup_stage >= 4'd4;
  assign node_zero = large_node ? large_zero[lookup_second] : small_zero;
  assign node_one = large_node ? large_one[lookup_second] : small_one;
  assign node_repetition = large_node ? large_repetition[lookup_second] : small_repetition;
  assign node_parity = large_node ? large_parity[lookup_second] : small_parity;

  always_ff @(posedge clk) begin
    if (node_zero) begin
      lookup_type <= 3'd1;
    end else if (node_one) begin
      lookup_type <= 3'd2;
    end else if (node_repetition) begin
      lookup_type <= 3'd3;
    end else if (node_parity) begin
      lookup_type <= 3'd4;
    end else begin
      lookup_type <= 3'd0;
    end
  end

endmodule
