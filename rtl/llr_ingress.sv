module llr_ingress #(
  parameter int K_IN = 40
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        decoder_enable,

  input  logic        llr_valid,
  output logic        llr_ready,
  input  logic        llr_sop,
  input  logic [63:0] llr_desc,
  input  logic [95:0] llr_data,

  output logic        beat_valid,
  input  logic        beat_ready,
  output logic        beat_first,
  output logic [95:0] beat_data,
  output logic        beat_slot,
  output logic        beat_write,
  output logic [3:0]  beat_log2n,
  output logic [8:0]  beat_quarter_e,
  output logic [1:0]  beat_mode,

  output logic        head_valid,
  output logic        head_slot,
  output logic        head_expired,
  output logic        head_error,
  output logic [7:0]  head_tag,
  output logic [15:0] head_rnti,
  output logic [3:0]  head_log2n,
  output logic [7:0]  head_first_a,
  output logic [7:0]  head_second_a,
  output logic        head_first_index,
  output logic        head_equal,
  input  logic        cand_done,

  output logic        target_valid,
  output logic        target_slot,
  output logic [3:0]  target_log2n,
  output logic [1:0]  target_mode,
  output logic [8:0]  target_first_k,
  output logic [8:0]  target_second_k,

  input  logic        decoder_busy,
  output logic        event_dropped,
  output logic        status_queued
);

  localparam int AGE_LIMIT = K_IN - 1;

  // port registers
  logic        port_valid;
  logic        port_sop;
  logic [56:0] port_desc;
  logic [95:0] port_data;
  logic        port_ready;

  always_ff @(posedge clk) begin
    port_valid <= llr_valid;
    port_sop <= llr_sop;
    port_desc <= llr_desc[56:0];
    port_data <= llr_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= llr_ready;
    end
  end

  // framing
  logic        accepted;
  logic        frame_open;
  logic [7:0]  frame_left;
  logic [7:0]  frame_beats;
  logic [10:0] port_e;
  logic        push;
  logic        push_last;
  logic        push_interrupt;
  logic        drop;

  assign port_e = port_desc[34:24];
  assign frame_beats = (port_e == 11'd0) ? 8'd1 : 8'(({1'b0, port_e} + 12'd15) >> 4);
  assign accepted = port_valid & port_ready;
  assign drop = accepted & !port_sop & !frame_open;
  assign push = accepted & !drop;
  assign push_last = port_sop ? (frame_beats == 8'd1) : (frame_left == 8'd1);
  assign push_interrupt = port_sop & frame_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_open <= 1'b0;
      frame_left <= '0;
    end else if (push) begin
      frame_open <= !push_last;
      if (port_sop) begin
        frame_left <= frame_beats - 8'd1;
      end else begin
        frame_left <= frame_left - 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_dropped <= 1'b0;
    end else begin
      event_dropped <= drop;
    end
  end

  // skid buffer, two entries; the age counts cycles since the beat was accepted at the port
  logic [95:0] fifo_data [2];
  logic [56:0] fifo_desc [2];
  logic        fifo_sop [2];
  logic        fifo_last [2];
  logic        fifo_interrupt [2];
  logic [6:0]  fifo_age [2];
  logic        fifo_write_pointer;
  logic        fifo_read_pointer;
  logic [1:0]  fifo_count;
  logic        pop;
  logic        head_is_sop;
  logic        head_is_last;
  logic        head_is_interrupt;
  logic [6:0]  head_age;
  logic [56:0] head_desc;

  assign head_is_sop = fifo_sop[fifo_read_pointer];
  assign head_is_last = fifo_last[fifo_read_pointer];
  assign head_is_interrupt = fifo_interrupt[fifo_read_pointer] & (fifo_count != 2'd0);
  assign head_age = fifo_age[fifo_read_pointer];
  assign head_desc = fifo_desc[fifo_read_pointer];
  assign pop = beat_valid & beat_ready;

  // each entry loads behind a clock gate of its own
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic        entry_clock;
    logic [95:0] entry_data;
    logic [56:0] entry_desc;
    logic        entry_sop;
    logic        entry_last;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (rst || (push && fifo_write_pointer == 1'(i))),
      .test_enable (test_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= port_data;
      entry_desc <= port_desc;
      entry_sop <= port_sop;
      entry_last <= push_last;
    end

    assign fifo_data[i] = entry_data;
    assign fifo_desc[i] = entry_desc;
    assign fifo_sop[i] = entry_sop;
    assign fifo_last[i] = entry_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_interrupt[0] <= 1'b0;
      fifo_interrupt[1] <= 1'b0;
    end else begin
      if (head_is_interrupt) begin
        fifo_interrupt[fifo_read_pointer] <= 1'b0;
      end
      if (push) begin
        fifo_interrupt[fifo_write_pointer] <= push_interrupt;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (push && fifo_write_pointer == 1'(i)) begin
        fifo_age[i] <= 7'd1;
      end else if (fifo_age[i] != 7'd127) begin
        fifo_age[i] <= fifo_age[i] + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write_pointer <= 1'b0;
      fifo_read_pointer <= 1'b0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        fifo_write_pointer <= !fifo_write_pointer;
      end
      if (pop) begin
        fifo_read_pointer <= !fifo_read_pointer;
      end
      fifo_count <= fifo_count + 2'(push) - 2'(pop);
    end
  end

  // ready counts the beat in the port register and one more at the pins, ignoring pops
  logic [2:0] fifo_demand;

  assign fifo_demand = 3'(fifo_count) + 3'(accepted) + 3'(llr_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      llr_ready <= 1'b0;
    end else begin
      llr_ready <= decoder_enable & (fifo_demand <= 3'd1);
    end
  end

  // descriptor decode
  logic [10:0] desc_e;
  logic [3:0]  desc_log2n;
  logic [7:0]  desc_a1;
  logic [7:0]  desc_a2;
  logic [1:0]  desc_mode;
  logic        e108;
  logic        e216;
  logic        e432;
  logic        e_repetition;
  logic        e_valid;
  logic [3:0]  e_log2n;
  logic        a1_in_range;
  logic        a2_in_range;
  logic        sizes_fit;
  logic [1:0]  a1_mode;
  logic [1:0]  a2_mode;
  logic        desc_ok;
  logic        a2_larger;
  logic [7:0]  desc_first_a;
  logic [7:0]  desc_second_a;

  assign desc_e = head_desc[34:24];
  assign desc_log2n = head_desc[38:35];
  assign desc_a1 = head_desc[46:39];
  assign desc_a2 = head_desc[54:47];
  assign desc_mode = head_desc[56:55];

  assign e108 = desc_e == 11'd108;
  assign e216 = desc_e == 11'd216;
  assign e432 = desc_e == 11'd432;
  assign e_repetition = (desc_e == 11'd864) | (desc_e == 11'd1728);
  assign e_valid = e108 | e216 | e432 | e_repetition;
  assign e_log2n = e108 ? 4'd7 : (e216 ? 4'd8 : 4'd9);

  assign a1_in_range = (desc_a1 >= 8'd12) & (desc_a1 <= 8'd140);
  assign a2_in_range = (desc_a2 >= 8'd12) & (desc_a2 <= 8'd140);

  // puncturing while 16 K <= 7 E, which is A <= 23 at E = 108 and A <= 70 at E = 216
  assign a1_mode = e_repetition ? 2'd2 : ((e108 & (desc_a1 > 8'd23)) | (e216 & (desc_a1 > 8'd70))) ? 2'd1 : 2'd0;
  assign a2_mode = e_repetition ? 2'd2 : ((e108 & (desc_a2 > 8'd23)) | (e216 & (desc_a2 > 8'd70))) ? 2'd1 : 2'd0;

  // unfrozen positions: only shortening at E = 108 has fewer (108) than the largest K, so the
  // last rule is A <= 84 there, and no error candidate needs its information sets
  assign sizes_fit = !(e108 & ((desc_a1 > 8'd84) | (desc_a2 > 8'd84)));

  assign desc_ok = e_valid & a1_in_range & a2_in_range & (desc_log2n == e_log2n) & (a1_mode == a2_mode)
                   & (desc_mode == a1_mode) & sizes_fit;

  assign a2_larger = desc_a2 > desc_a1;
  assign desc_first_a = a2_larger ? desc_a2 : desc_a1;
  assign desc_second_a = a2_larger ? desc_a1 : desc_a2;

  // candidate queue, entry index = channel buffer slot
  logic [7:0]  queue_tag [2];
  logic [15:0] queue_rnti [2];
  logic [3:0]  queue_log2n [2];
  logic [1:0]  queue_mode [2];
  logic [7:0]  queue_first_a [2];
  logic [7:0]  queue_second_a [2];
  logic        queue_first_index [2];
  logic        queue_equal [2];
  logic        queue_ok [2];
  logic        queue_interrupted [2];
  logic        queue_error [2];
  logic        queue_closed [2];
  logic [6:0]  queue_timer [2];
  logic        queue_head;
  logic [1:0]  queue_count;
  logic        queue_tail;
  logic        queue_open;
  logic        queue_push;
  logic        close_last;
  logic        close_slot;

  assign queue_tail = queue_head ^ queue_count[0];
  assign queue_open = !queue_tail;
  assign queue_push = pop & head_is_sop;
  assign close_last = pop & head_is_last;
  assign close_slot = head_is_sop ? queue_tail : queue_open;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_tag[queue_tail] <= head_desc[7:0];
      queue_rnti[queue_tail] <= head_desc[23:8];
      queue_log2n[queue_tail] <= desc_log2n;
      queue_mode[queue_tail] <= desc_mode;
      queue_first_a[queue_tail] <= desc_first_a;
      queue_second_a[queue_tail] <= desc_second_a;
      queue_first_index[queue_tail] <= a2_larger;
      queue_equal[queue_tail] <= desc_a1 == desc_a2;
      queue_ok[queue_tail] <= desc_ok;
    end
  end

  // an interrupt closes the open candidate while its successor's sop waits at the head
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (rst) begin
        queue_closed[i] <= 1'b0;
        queue_interrupted[i] <= 1'b0;
      end else if (head_is_interrupt && queue_open == 1'(i)) begin
        queue_closed[i] <= 1'b1;
        queue_interrupted[i] <= 1'b1;
      end else if (queue_push && queue_tail == 1'(i)) begin
        queue_closed[i] <= close_last;
        queue_interrupted[i] <= 1'b0;
      end else if (close_last && close_slot == 1'(i)) begin
        queue_closed[i] <= 1'b1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      queue_error[i] = !queue_ok[i] | queue_interrupted[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if ((head_is_interrupt && queue_open == 1'(i)) || (close_last && close_slot == 1'(i))) begin
        queue_timer[i] <= (head_age == 7'd127) ? 7'd127 : head_age + 7'd1;
      end else if (queue_timer[i] != 7'd127) begin
        queue_timer[i] <= queue_timer[i] + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= 1'b0;
      queue_count <= '0;
    end else begin
      if (cand_done) begin
        queue_head <= !queue_head;
      end
      queue_count <= queue_count + 2'(queue_push) - 2'(cand_done);
    end
  end

  // beats out
  assign beat_valid = (fifo_count != 2'd0) & (!head_is_sop | (queue_count != 2'd2));
  assign beat_first = head_is_sop;
  assign beat_data = fifo_data[fifo_read_pointer];
  assign beat_slot = queue_tail;
  assign beat_write = desc_ok;
  assign beat_log2n = desc_log2n;
  assign beat_quarter_e = e_valid ? desc_e[10:2] : 9'd511;
  assign beat_mode = desc_mode;

  // oldest candidate
  assign head_valid = queue_count != 2'd0;
  assign head_slot = queue_head;
  assign head_expired = queue_closed[queue_head] & (queue_timer[queue_head] >= 7'(AGE_LIMIT));
  assign head_error = queue_error[queue_head];
  assign head_tag = queue_tag[queue_head];
  assign head_rnti = queue_rnti[queue_head];
  assign head_log2n = queue_log2n[queue_head];
  assign head_first_a = queue_first_a[queue_head];
  assign head_second_a = queue_second_a[queue_head];
  assign head_first_index = queue_first_index[queue_head];
  assign head_equal = queue_equal[queue_head];

  // oldest candidate that needs information sets: the head, or the one behind an error head,
  // which has none
  assign target_slot = queue_error[queue_head] ? !queue_head : queue_head;
  assign target_valid = (queue_count == 2'd2) ? !(queue_error[0] & queue_error[1])
                                              : (queue_count == 2'd1) & !queue_error[queue_head];
  assign target_log2n = queue_log2n[target_slot];
  assign target_mode = queue_mode[target_slot];

  // K = A + 24 is formed after the queue: a stored K would repeat the three low bits of A,
  // which synthesis keeps in one flop while the RTL has two
  assign target_first_k = {1'b0, queue_first_a[target_slot]} + 9'd24;
  assign target_second_k = {1'b0, queue_second_a[target_slot]} + 9'd24;

  // the decoder holds the head from the start of its decode until the queue lets it go
  assign status_queued = (queue_count == 2'd2) | ((queue_count == 2'd1) & !decoder_busy);

endmodule
