module metric_sorter (
  input  logic           clk,
  input  logic           rst,
  input  logic           test_enable,

  input  logic           metric_init,
  input  logic           metric_select,
  input  logic           metric_last,
  input  logic           metric_update,
  input  logic           metric_save,
  input  logic           metric_restore,

  input  logic [8*12-1:0] penalty_zero,
  input  logic [8*12-1:0] penalty_one,
  input  logic [8*18-1:0] next_cost,
  input  logic [7:0]      next_keep,

  output logic [8*8-1:0]  clone_select,
  output logic [8*8-1:0]  origin_select,
  output logic [8*8-1:0]  pointer_origin,
  output logic [8*8-1:0]  path_origin,
  output logic [7:0]      clone_bit,
  output logic [8*12-1:0] path_metric,
  output logic [7:0]      path_alive
);

  // Register arrays are packed. Yosys makes memories of unpacked ones and merges their
  // ports into wider words, whose flops then carry the names of other elements.
  logic [7:0][11:0]  metric;
  logic [11:0]       metric_base;
  logic [7:0]        alive;
  logic [7:0][11:0]  kept_metric;
  logic [7:0]        kept_alive;
  logic              after_select;
  logic [7:0][8:0]   fork_zero;
  logic [7:0][8:0]   fork_one;
  logic [15:0][11:0] held_candidate;
  logic [15:0]       held_valid;
  logic [15:0][15:0] held_ahead;
  logic [7:0][7:0]   origin;

  logic [11:0] addend [16];
  logic [11:0] relative [8];
  logic [12:0] candidate_sum [16];
  logic        candidate_full [16];
  logic [11:0] candidate [16];
  logic        candidate_valid [16];
  logic        held_update;
  logic        ahead [16][16];
  logic        beaten [16][16];

  logic [3:0]  rank [16];
  logic        chosen [8][16];
  logic [11:0] chosen_metric [8];
  logic [7:0]  chosen_parent [8];
  logic [7:0]  chosen_origin [8];
  logic        chosen_bit [8];
  logic [8:0]  chosen_cost [8];
  logic        chosen_keep [8];

  // cycle A: candidate metrics and pairwise order
  // Survivor metrics are kept with the minimum of their fork (metric_base), and it is
  // subtracted from the registers while the penalties travel. A fork that follows the
  // previous one of its leaf takes the penalties that cycle B selected into this unit, the
  // others take the path units' penalty registers. Each source is zero while the other is
  // in use, so they merge in an or gate.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      relative[p] = metric[p] - metric_base;
    end
    for (int x = 0; x < 16; x++) begin
      addend[x] = x[0] ? ({3'd0, fork_one[x/2]} | penalty_one[12*(x/2) +: 12])
                       : ({3'd0, fork_zero[x/2]} | penalty_zero[12*(x/2) +: 12]);
      candidate_sum[x] = {1'b0, relative[x/2]} + {1'b0, addend[x]};
      candidate_full[x] = candidate_sum[x][12] || (candidate_sum[x][11:0] == 12'hfff);
      candidate[x] = candidate_sum[x][12] ? 12'hfff : candidate_sum[x][11:0];
      candidate_valid[x] = alive[x/2] && !(metric_update && x[0]);
    end
  end

  // the order compares the unsaturated sums, a saturated right side always wins the tie
  always_comb begin
    for (int x = 0; x < 16; x++) begin
      for (int y = 0; y < 16; y++) begin
        ahead[x][y] = (y > x) && (candidate_full[y] || (candidate_sum[x] <= candidate_sum[y]));
      end
    end
  end

  // Alive paths keep metrics at or above the base, which makes the relative form exact for
  // valid candidates.
  always_ff @(posedge clk) begin
    for (int x = 0; x < 16; x++) begin
      logic [12:0] total;
      total = {1'b0, metric[x/2]} + {1'b0, addend[x]} - {1'b0, metric_base};
      if (!rst && candidate_valid[x]) begin
        relative_sum: assert (candidate_sum[x] == total);
      end
    end
  end

  // pairwise order, registered with the validity of each candidate
  // These registers and the outputs of cycle B load in every cycle and are read only in
  // the cycle after, which keeps enables off the loop.
  always_ff @(posedge clk) begin
    held_update <= metric_update && !rst;
    for (int x = 0; x < 16; x++) begin
      held_candidate[x] <= candidate[x];
      held_valid[x] <= candidate_valid[x];
      for (int y = x + 1; y < 16; y++) begin
        held_ahead[x][y] <= ahead[x][y];
      end
    end
  end

  // candidates that beat each one
  always_comb begin
    for (int x = 0; x < 16; x++) begin
      for (int y = 0; y < 16; y++) begin
        if (y < x) begin
          beaten[x][y] = held_valid[y] && held_ahead[y][x];
        end else if (y > x) begin
          beaten[x][y] = held_valid[y] && !held_ahead[x][y];
        end else begin
          beaten[x][y] = 1'b0;
        end
      end
    end
  end

  // cycle B: ranks, survivors, normalised metrics, next penalties
  always_comb begin
    for (int x = 0; x < 16; x++) begin
      logic [1:0]  pair [8];
      logic [2:0]  quad [4];
      logic [3:0]  octet [2];
      // adder tree, not a chain
      for (int i = 0; i < 8; i++) begin
        pair[i] = {1'b0, beaten[x][2*i]} + {1'b0, beaten[x][2*i+1]};
      end
      for (int i = 0; i < 4; i++) begin
        quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
      end
      for (int i = 0; i < 2; i++) begin
        octet[i] = {1'b0, quad[2*i]} + {1'b0, quad[2*i+1]};
      end
      rank[x] = octet[0] + octet[1];
    end
    for (int k = 0; k < 8; k++) begin
      chosen_metric[k] = 12'd0;
      chosen_parent[k] = 8'd0;
      chosen_bit[k] = 1'b0;
      chosen_cost[k] = 9'd0;
      chosen_keep[k] = 1'b0;
      chosen_origin[k] = 8'd0;
      for (int x = 0; x < 16; x++) begin
        chosen[k][x] = held_valid[x] && (rank[x] == 4'(k));
        chosen_metric[k] = chosen_metric[k] | ({12{chosen[k][x]}} & held_candidate[x]);
        chosen_parent[k][x / 2] = chosen_parent[k][x / 2] | chosen[k][x];
        chosen_bit[k] = chosen_bit[k] | (chosen[k][x] && x[0]);
        chosen_cost[k] = chosen_cost[k] | ({9{chosen[k][x]}} & next_cost[18*(x/2) + 9*(x%2) +: 9]);
        chosen_keep[k] = chosen_keep[k] | (chosen[k][x] && next_keep[x/2]);
        chosen_origin[k] = chosen_origin[k] | ({8{chosen[k][x]}} & origin[x/2]);
      end
    end
  end

  // The late select goes first. It never meets an initialisation, a restore or the write of
  // a rate-0 update, and the sequencer holds it low from the first cycle of a reset on.
  // A rate-0 update keeps the path numbers: each path takes its own sum, and the minimum
  // (the candidate of rank 0 among the even ones) becomes the base.
  always_ff @(posedge clk) begin
    if (metric_select) begin
      metric_base <= chosen_metric[0];
      for (int k = 0; k < 8; k++) begin
        metric[k] <= chosen_metric[k];
        alive[k] <= alive[k / 2];
      end
    end else if (rst) begin
      alive <= 8'd1;
      metric_base <= 12'd0;
      for (int p = 0; p < 8; p++) begin
        metric[p] <= 12'd0;
      end
    end else if (metric_init) begin
      alive <= 8'd1;
      metric_base <= 12'd0;
      metric[0] <= 12'd0;
    end else if (metric_restore) begin
      alive <= kept_alive;
      metric_base <= 12'd0;
      metric <= kept_metric;
    end else if (held_update) begin
      metric_base <= chosen_metric[0];
      for (int p = 0; p < 8; p++) begin
        metric[p] <= held_candidate[2*p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      update_alone: assert (!(held_update && (metric_select || metric_init || metric_restore)));
    end
  end

  // origin of each path: the path at the node's first fork from which it descends
  // Only the decisions follow the intermediate forks of a node. Every other path state
  // is copied once, from the origin, in the clone of the node's last fork.
  logic origin_clock;

  clock_gate u_origin_gate (
    .clk         (clk),
    .enable      (rst || metric_select),
    .test_enable (test_enable),
    .gated_clock (origin_clock)
  );

  always_ff @(posedge origin_clock) begin
    for (int k = 0; k < 8; k++) begin
      origin[k] <= (rst || metric_last) ? 8'd1 << k : chosen_origin[k];
    end
  end

  // The pointer table takes the clone's origins from a copy of its own, to keep it off the
  // fan-out tree of origin_select, which reaches every row of the partial sums and the
  // information bits. The copy loads behind the origin gate, so that synthesis cannot merge
  // the two, and is equal to origin_select in the clone cycle, the only one in which it is read.
  always_ff @(posedge origin_clock) begin
    for (int k = 0; k < 8; k++) begin
      pointer_origin[8*k +: 8] <= chosen_origin[k];
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      path_origin[8*p +: 8] = origin[p];
    end
  end

  // penalties of the next fork, zero in other cycles, when the path units clear theirs
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      fork_zero[k] <= {9{metric_select && chosen_keep[k]}} & chosen_cost[k];
      fork_one[k] <= {9{metric_select && !chosen_keep[k]}} & chosen_cost[k];
    end
  end

  always_ff @(posedge clk) begin
    after_select <= !rst && metric_select;
    if (after_select) begin
      penalties_cleared: assert (penalty_zero == '0 && penalty_one == '0);
    end
  end

  // clone selects, read by the units in the clone cycle only
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      clone_select[8*k +: 8] <= chosen_parent[k];
      origin_select[8*k +: 8] <= chosen_origin[k];
      clone_bit[k] <= chosen_bit[k];
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      path_metric[12*p +: 12] = relative[p];
    end
  end

  // list state at the checkpoint, normalised, for the resumed decode
  logic kept_clock;

  clock_gate u_kept_gate (
    .clk         (clk),
    .enable      (rst || metric_save),
    .test_enable (test_enable),
    .gated_clock (kept_clock)
  );

  always_ff @(posedge kept_clock) begin
    kept_alive <= alive;
    for (int p = 0; p < 8; p++) begin
      kept_metric[p] <= path_metric[12*p +: 12];
    end
  end

  assign path_alive = alive;

endmodule
