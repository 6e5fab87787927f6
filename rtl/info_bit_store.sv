module info_bit_store (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,

  input  logic             clone_next,
  input  logic [8*8-1:0]   clone_select,

  input  logic             copy_next,
  input  logic             copy_shift_next,
  input  logic             copy_clear_next,
  input  logic [2:0]       rotate_span,
  input  logic [2:0]       save_select,
  output logic [63:0]      save_word,
  input  logic [2:0]       load_enable,
  input  logic [63:0]      load_word,

  input  logic             merge_next,
  input  logic [7:0]       merge_info_base,
  input  logic [3:0]       merge_info_count,
  input  logic [8*8-1:0]   info_bits,

  output logic [8*164-1:0] path_bits
);

  localparam int BITS = 164;

  logic [BITS-1:0] written [8];
  logic [BITS-1:0] write_select;
  logic [7:0]      gated_clock;
  logic            copying;
  logic [8*8-1:0]  select;
  logic [BITS-1:0] row_load;
  logic [3:0]      octet_end;
  logic [7:0]      octet_mask;
  logic [7:0]      next_octet_mask;
  logic            clone_enable;
  logic            copy_enable;
  logic            merge_enable;
  logic [8*8-1:0]  copy_select;
  logic            write_pending;

  // The controls are registered here from the sequencer's copies of the cycle before, and
  // the merge positions, held through the leaf, are decoded a cycle ahead (none on a copy).
  // The bits of a merge cycle are registered and written in the cycle after it, because
  // they come late from the path units. Every read of the rows in that cycle (a clone, a
  // checkpoint copy or save, the CRC) takes the pending write in.
  always_ff @(posedge clk) begin
    if (rst) begin
      clone_enable <= 1'b0;
      copy_enable <= 1'b0;
      merge_enable <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      clone_enable <= clone_next;
      copy_enable <= copy_next;
      merge_enable <= merge_next;
      write_pending <= merge_enable;
    end
  end

  // positions written by this node, as octets: the rest of the base octet and the start of
  // the next one
  // The write selects are decoded in the merge cycle from the registered octet and masks.
  logic [20:0] base_octet;
  logic [7:0]  pending_octet_mask;
  logic [7:0]  pending_next_mask;
  logic [20:0] pending_octet;
  logic [2:0]  pending_offset;

  assign octet_end = {1'b0, merge_info_base[2:0]} + merge_info_count;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      octet_mask[s] <= (4'(s) >= {1'b0, merge_info_base[2:0]}) && (4'(s) < octet_end);
      next_octet_mask[s] <= (4'(s + 8) < octet_end);
    end
    for (int o = 0; o < 21; o++) begin
      base_octet[o] <= (merge_info_base[7:3] == 5'(o)) && !clone_next && !copy_next;
    end
  end

  always_ff @(posedge clk) begin
    pending_octet_mask <= octet_mask;
    pending_next_mask <= next_octet_mask;
    pending_octet <= {21{merge_enable}} & base_octet;
    pending_offset <= merge_info_base[2:0];
  end

  always_comb begin
    for (int k = 0; k < BITS; k++) begin
      write_select[k] = pending_octet[k / 8] && pending_octet_mask[k % 8];
      if (k >= 8) begin
        write_select[k] = write_select[k] || (pending_octet[k / 8 - 1] && pending_next_mask[k % 8]);
      end
    end
  end

  // copy selects: a clone's parents, or for the checkpoint transfers a rotation of the
  // alive rows by one, row 0 optionally cleared
  assign copying = clone_enable || copy_enable;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      logic [2:0] next_row;
      next_row = (3'(p) + 3'd1) & rotate_span;
      copy_select[8*p +: 8] <= 8'd0;
      if (copy_shift_next && 3'(p) <= rotate_span) begin
        copy_select[8*p + int'(next_row)] <= !(copy_clear_next && p == 0);
      end else begin
        copy_select[8*p + p] <= 1'b1;
      end
    end
  end

  assign select = copy_enable ? copy_select : clone_select;

  // checkpoint words of row 0
  assign save_word = ({64{save_select[0]}} & written[0][63:0])
                     | ({64{save_select[1]}} & written[0][127:64])
                     | ({64{save_select[2]}} & {28'd0, written[0][163:128]});

  assign row_load = {{36{load_enable[2]}} & load_word[35:0], {64{load_enable[1]}} & load_word,
                     {64{load_enable[0]}} & load_word};

  for (genvar p = 0; p < 8; p++) begin : g_path
    logic [7:0]      source;
    logic            keep_own;
    logic [7:0]      node_bits;
    logic [15:0]     doubled;
    logic [BITS-1:0] next_bits;
    logic [BITS-1:0] own_bits;

    // bits of the merge cycle, written in the next one
    always_ff @(posedge clk) begin
      node_bits <= info_bits[8*p +: 8];
    end

    // node bit j goes to position base + j, so rotate by base mod 8 once per path
    assign doubled = {node_bits, node_bits};

    always_comb begin
      for (int k = 0; k < BITS; k++) begin
        written[p][k] = write_select[k] ? doubled[8 - int'(pending_offset) + k % 8] : own_bits[k];
      end
    end

    always_comb begin
      for (int q = 0; q < 8; q++) begin
        source[q] = copying && select[8*p + q] && (q != p);
      end
      keep_own = !copying || select[8*p + p];
      for (int k = 0; k < BITS; k++) begin
        logic copied;
        copied = keep_own && written[p][k];
        for (int q = 0; q < 8; q++) begin
          copied = copied || (source[q] && written[q][k]);
        end
        next_bits[k] = copied || (p == 0 && row_load[k]);
      end
    end

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (rst || write_pending || (copying && !select[8*p + p])
                    || (p == 0 && load_enable != 3'd0)),
      .test_enable (test_enable),
      .gated_clock (gated_clock[p])
    );

    always_ff @(posedge gated_clock[p]) begin
      own_bits <= next_bits;
    end

    assign path_bits[BITS*p +: BITS] = written[p];
  end

  // checks
  always_ff @(posedge clk) begin
    if (!rst && merge_enable) begin
      assert (merge_info_count <= 4'd8)
        else $error("info_bit_store: more than 8 information bits in one node");
    end
  end

endmodule
