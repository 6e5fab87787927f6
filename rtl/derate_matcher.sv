module derate_matcher
  import nr_tables_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic        beat_first,
  input  logic [95:0] beat_data,
  input  logic        beat_slot,
  input  logic        beat_write,
  input  logic [3:0]  beat_log2n,
  input  logic [8:0]  beat_quarter_e,
  input  logic [1:0]  beat_mode,

  input  logic        head_valid,
  input  logic        head_slot,
  input  logic        head_expired,
  input  logic        head_error,
  input  logic [7:0]  head_tag,
  input  logic [15:0] head_rnti,
  input  logic [3:0]  head_log2n,
  input  logic [7:0]  head_first_a,
  input  logic [7:0]  head_second_a,
  input  logic        head_first_index,
  input  logic        head_equal,
  input  logic        infoset_ready,

  output logic        cand_valid,
  output logic        cand_slot,
  output logic [3:0]  cand_log2n,
  output logic [7:0]  cand_first_k,
  output logic [7:0]  cand_second_k,
  output logic [7:0]  cand_first_a,
  output logic [7:0]  cand_second_a,
  output logic        cand_first_index,
  output logic        cand_equal,
  output logic        cand_error,
  output logic [7:0]  cand_tag,
  output logic [15:0] cand_rnti,
  input  logic        cand_done,

  input  logic        decoder_read_enable,
  input  logic [6:0]  decoder_read_address,
  output logic        channel_read_enable,
  output logic [6:0]  channel_read_address,
  input  logic [63:0] channel_read_data,
  output logic        channel_write_enable,
  output logic [6:0]  channel_write_address,
  output logic [63:0] channel_write_mask,
  output logic [63:0] channel_write_data
);

  // candidate being written
  logic        slot;
  logic [3:0]  log2n;
  logic        write_ok;
  logic [31:0] fill_word;
  logic [4:0]  fill_left;
  logic [6:0]  fill_position;
  logic [6:0]  position;
  logic [6:0]  position_mask;
  logic        wrapped;
  logic [8:0]  groups_left;
  logic        beat_full;
  logic [95:0] beat_buffer;
  logic [1:0]  beat_group;

  // start values of a new candidate
  logic [7:0]  start_quarter_n;
  logic [6:0]  start_fill;
  logic        start_filled;

  assign start_quarter_n = (beat_log2n == 4'd7) ? 8'd32 : ((beat_log2n == 4'd8) ? 8'd64 : 8'd128);
  assign start_fill = start_quarter_n[6:0] - beat_quarter_e[6:0];
  assign start_filled = beat_write & (beat_mode != 2'd2);

  // group selection
  logic        stall;
  logic        filling;
  logic        s0_valid;
  logic        s0_add;
  logic [6:0]  s0_position;
  logic [31:0] s0_data;
  logic [23:0] group_llrs;
  logic        beat_done;
  logic        advance;

  assign filling = fill_left != 5'd0;
  assign advance = !stall;
  assign s0_valid = advance & (filling | beat_full);
  assign s0_add = !filling & wrapped;
  assign s0_position = filling ? fill_position : position;
  assign group_llrs = beat_buffer[24 * beat_group +: 24];
  assign beat_done = advance & !filling & beat_full & ((beat_group == 2'd3) | (groups_left == 9'd1));
  assign beat_ready = !beat_full | beat_done;

  always_comb begin
    if (filling) begin
      s0_data = fill_word;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        s0_data[8 * lane +: 8] = {{2{group_llrs[6 * lane + 5]}}, group_llrs[6 * lane +: 6]};
      end
    end
  end

  // sub-block deinterleaving of a group of four
  logic [4:0]  block;
  logic [4:0]  pattern;
  logic [5:0]  s0_word;

  always_comb begin
    case (log2n)
      4'd7: block = s0_position[4:0];
      4'd8: block = s0_position[5:1];
      default: block = s0_position[6:2];
    endcase
  end

  assign pattern = SUBBLOCK_PATTERN[block];

  always_comb begin
    case (log2n)
      4'd7: s0_word = {2'b00, pattern[3:0]};
      4'd8: s0_word = {1'b0, pattern[3:0], s0_position[0]};
      default: s0_word = {pattern[3:0], s0_position[1:0]};
    endcase
  end

  // candidate and beat state
  assign position_mask = (log2n == 4'd7) ? 7'd31 : ((log2n == 4'd8) ? 7'd63 : 7'd127);

  always_ff @(posedge clk) begin
    if (beat_valid && beat_ready && beat_first) begin
      slot <= beat_slot;
      log2n <= beat_log2n;
      write_ok <= beat_write;
      fill_word <= (beat_mode == 2'd1) ? 32'h7f7f7f7f : 32'h00000000;
      fill_position <= (beat_mode == 2'd1) ? beat_quarter_e[6:0] : 7'd0;
      position <= (beat_mode == 2'd0) ? start_fill : 7'd0;
      wrapped <= 1'b0;
      groups_left <= beat_quarter_e;
    end else if (s0_valid) begin
      if (filling) begin
        fill_position <= fill_position + 7'd1;
      end else begin
        position <= (position + 7'd1) & position_mask;
        wrapped <= wrapped | (position == position_mask);
        groups_left <= groups_left - 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_left <= '0;
    end else if (beat_valid && beat_ready && beat_first) begin
      fill_left <= start_filled ? start_fill[4:0] : 5'd0;
    end else if (s0_valid && filling) begin
      fill_left <= fill_left - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_full <= 1'b0;
      beat_group <= '0;
    end else if (beat_valid && beat_ready) begin
      beat_full <= 1'b1;
      beat_group <= '0;
    end else if (beat_done) begin
      beat_full <= 1'b0;
    end else if (s0_valid && !filling) begin
      beat_group <= beat_group + 2'd1;
    end
  end

  logic beat_clock;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (rst || (beat_valid && beat_ready)),
    .test_enable (test_enable),
    .gated_clock (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_buffer <= beat_data;
  end

  // read issue; the decoder's reads have priority and stall repetition sums
  logic        s1_valid;
  logic        s1_write;
  logic        s1_add;
  logic [6:0]  s1_address;
  logic        s1_high;
  logic [31:0] s1_data;
  logic        s1_read;

  assign s1_read = s1_valid & s1_write & s1_add;
  assign stall = s1_read & decoder_read_enable;
  assign channel_read_enable = decoder_read_enable | s1_read;
  assign channel_read_address = decoder_read_enable ? decoder_read_address : s1_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= s0_valid;
    end
  end

  logic s1_clock;

  clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (rst || advance),
    .test_enable (test_enable),
    .gated_clock (s1_clock)
  );

  always_ff @(posedge s1_clock) begin
    s1_write <= write_ok;
    s1_add <= s0_add;
    s1_address <= {slot, s0_word};
    s1_high <= pattern[4];
    s1_data <= s0_data;
  end

  // repetition sum, with the stored half registered straight from the read port
  logic        s2_valid;
  logic        s2_write;
  logic        s2_add;
  logic [6:0]  s2_address;
  logic        s2_high;
  logic [31:0] s2_data;
  logic        s3_valid;
  logic        s3_write;
  logic        s3_add;
  logic [6:0]  s3_address;
  logic        s3_high;
  logic [31:0] s3_data;
  logic [31:0] s3_stored;
  logic [31:0] s3_result;
  logic [8:0]  lane_sum [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid & advance;
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_write <= s1_write;
    s2_add <= s1_add;
    s2_address <= s1_address;
    s2_high <= s1_high;
    s2_data <= s1_data;
    s3_write <= s2_write;
    s3_add <= s2_add;
    s3_address <= s2_address;
    s3_high <= s2_high;
    s3_data <= s2_data;
    if (s2_add) begin
      s3_stored <= s2_high ? channel_read_data[63:32] : channel_read_data[31:0];
    end else begin
      s3_stored <= '0;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_sum[lane] = {s3_stored[8 * lane + 7], s3_stored[8 * lane +: 8]} + {s3_data[8 * lane + 7], s3_data[8 * lane +: 8]};
      if (!s3_add) begin
        s3_result[8 * lane +: 8] = s3_data[8 * lane +: 8];
      end else if ($signed(lane_sum[lane]) > 9'sd127) begin
        s3_result[8 * lane +: 8] = 8'sd127;
      end else if ($signed(lane_sum[lane]) < -9'sd127) begin
        s3_result[8 * lane +: 8] = -8'sd127;
      end else begin
        s3_result[8 * lane +: 8] = lane_sum[lane][7:0];
      end
    end
  end

  // write port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      channel_write_enable <= 1'b0;
    end else begin
      channel_write_enable <= s3_valid & s3_write;
    end
  end

  always_ff @(posedge clk) begin
    channel_write_address <= s3_address;
    channel_write_mask <= s3_high ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};
    channel_write_data <= {s3_result, s3_result};
  end

  // candidate hand-off; an error candidate's slot is never read, so its writes need not finish
  logic head_busy;

  assign head_busy = (((beat_full | filling) & (slot == head_slot))
                     | (s1_valid & (s1_address[6] == head_slot))
                     | (s2_valid & (s2_address[6] == head_slot))
                     | (s3_valid & (s3_address[6] == head_slot))
                     | (channel_write_enable & (channel_write_address[6] == head_slot)));

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= !cand_done & head_valid & head_expired & (head_error | (infoset_ready & !head_busy));
    end
  end

  // K = A + 24 follows the candidate register, which holds A alone (see the LLR ingress queue).
  // Eight bits hold the K of every candidate that is decoded, and an error candidate's K is
  // not used.
  assign cand_first_k = cand_first_a + 8'd24;
  assign cand_second_k = cand_second_a + 8'd24;

  always_ff @(posedge clk) begin
    cand_slot <= head_slot;
    cand_log2n <= head_log2n;
    cand_first_a <= head_first_a;
    cand_second_a <= head_second_a;
    cand_first_index <= head_first_index;
    cand_equal <= head_equal;
    cand_error <= head_error;
    cand_tag <= head_tag;
    cand_rnti <= head_rnti;
  end

endmodule
