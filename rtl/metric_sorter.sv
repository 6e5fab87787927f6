module metric_sorter (
  input  logic           clk,
  input  logic           rst,

  input  logic           metric_init,
  input  logic           metric_select,
  input  logic           metric_single,
  input  logic           metric_save,
  input  logic           metric_restore,

  input  logic [8*12-1:0] penalty_zero,
  input  logic [8*12-1:0] penalty_one,
  input  logic [8*48-1:0] next_penalty,

  output logic [8*8-1:0]  clone_select,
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
  logic [7:0][11:0]  fork_zero;
  logic [7:0][11:0]  fork_one;
  logic [15:0][11:0] held_addend;
  logic [15:0]       held_valid;
  logic [15:0][15:0] beaten;

  logic [11:0] addend [16];
  logic [11:0] relative [8];
  logic        candidate_full [16];
  logic        candidate_valid [16];
  logic        held_single;
  logic        ahead [16][16];
  logic [11:0] candidate [16];

  logic [3:0]  rank [16];
  logic        chosen [8][16];
  logic [11:0] chosen_metric [8];
  logic [7:0]  chosen_parent [8];
  logic        chosen_bit [8];
  logic [11:0] chosen_zero [8];
  logic [11:0] chosen_one [8];

  // carries into each bit of a + b + carry_in, from a prefix tree
  // Synthesis maps adders as ripple chains, which cycle B has no time for.
  function automatic logic [13:0] carries(input logic [13:0] a, input logic [13:0] b,
                                          input logic carry_in);
    logic [13:0] generates;
    logic [13:0] propagates;
    generates = a & b;
    propagates = a ^ b;
    generates[0] = generates[0] | (propagates[0] & carry_in);
    for (int distance = 1; distance < 14; distance = 2 * distance) begin
      generates = generates | (propagates & (generates << distance));
      propagates = propagates & (propagates << distance);
    end
    carries = {generates[12:0], carry_in};
  endfunction

  function automatic logic [13:0] sum(input logic [13:0] a, input logic [13:0] b,
                                      input logic carry_in);
    sum = a ^ b ^ carries(a, b, carry_in);
  endfunction

  // cycle A: pairwise order and saturation
  // Survivor metrics are kept with the minimum of their fork (metric_base), and cycle B
  // subtracts it from the candidates' metrics. Neither changes in between. A fork that
  // follows the previous one of its leaf takes the penalties that cycle B selected
  // into this unit, the others take the path units' penalty registers. Each source is zero
  // while the other is in use, so they merge in an or gate.
  // The penalties arrive late from the path units, so no sum of them is formed in this
  // cycle. The order compares the penalty difference with the metric difference of the two
  // paths, and a candidate saturates when its penalty reaches the room above its metric.
  logic [11:0]        room [8];
  logic signed [13:0] metric_difference [8][8];

  always_comb begin
    for (int x = 0; x < 16; x++) begin
      addend[x] = x[0] ? (fork_one[x/2] | penalty_one[12*(x/2) +: 12])
                       : (fork_zero[x/2] | penalty_zero[12*(x/2) +: 12]);
    end
    for (int p = 0; p < 8; p++) begin
      room[p] = ~metric[p] + metric_base;
      for (int q = 0; q < 8; q++) begin
        metric_difference[p][q] = 14'sd0;
      end
      for (int q = p + 1; q < 8; q++) begin
        metric_difference[p][q] = $signed({2'd0, metric[q]}) - $signed({2'd0, metric[p]});
      end
    end
    for (int x = 0; x < 16; x++) begin
      candidate_full[x] = (addend[x] >= room[x/2]);
      candidate_valid[x] = alive[x/2] && !(metric_single && x[0]);
    end
  end

  // a saturated right side always wins the tie
  always_comb begin
    for (int x = 0; x < 16; x++) begin
      for (int y = 0; y < 16; y++) begin
        logic signed [13:0] margin;
        margin = metric_difference[x/2][y/2] + $signed({2'd0, addend[y]})
                 - $signed({2'd0, addend[x]});
        ahead[x][y] = (y > x) && (candidate_full[y] || !margin[13]);
      end
    end
  end

  // Alive paths keep metrics at or above the base, which makes both forms exact for valid
  // candidates.
  always_ff @(posedge clk) begin
    for (int x = 0; x < 16; x++) begin
      logic [12:0] total;
      total = {1'b0, metric[x/2]} + {1'b0, addend[x]} - {1'b0, metric_base};
      if (!rst && candidate_valid[x]) begin
        saturation_by_room: assert (candidate_full[x] == (total >= 13'd4095));
        for (int y = x + 1; y < 16; y++) begin
          logic [12:0] other;
          other = {1'b0, metric[y/2]} + {1'b0, addend[y]} - {1'b0, metric_base};
          if (candidate_valid[y]) begin
            order_by_margin: assert (ahead[x][y] == (candidate_full[y] || total <= other));
          end
        end
      end
    end
  end

  // candidates that beat each one, registered with their validity so that cycle B starts
  // with the counts
  // These registers and the outputs of cycle B load in every cycle and are read only in
  // the cycle after, which keeps enables off the loop.
  always_ff @(posedge clk) begin
    held_single <= metric_single;
    for (int x = 0; x < 16; x++) begin
      held_addend[x] <= addend[x];
      held_valid[x] <= candidate_valid[x];
      for (int y = 0; y < 16; y++) begin
        if (y < x) begin
          beaten[x][y] <= candidate_valid[y] && ahead[y][x];
        end else if (y > x) begin
          beaten[x][y] <= candidate_valid[y] && !ahead[x][y];
        end else begin
          beaten[x][y] <= 1'b0;
        end
      end
    end
  end

  // The candidate metrics are formed while the ranks are counted.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      relative[p] = 12'(sum({2'd0, metric[p]}, ~{2'd0, metric_base}, 1'b1));
    end
    for (int x = 0; x < 16; x++) begin
      logic [13:0] total;
      logic [13:0] total_carries;
      total = sum({2'd0, relative[x/2]}, {2'd0, held_addend[x]}, 1'b0);
      total_carries = carries({2'd0, relative[x/2]}, {2'd0, held_addend[x]}, 1'b1);
      candidate[x] = total_carries[12] ? 12'hfff : total[11:0];
    end
  end

  // metrics and base unchanged from cycle A
  logic metric_loaded;

  always_ff @(posedge clk) begin
    metric_loaded <= rst || metric_init || metric_restore || metric_select;
    if (!rst && metric_select) begin
      metrics_held: assert (!metric_loaded);
    end
    for (int x = 0; x < 16; x++) begin
      logic [12:0] total;
      total = {1'b0, metric[x/2]} + {1'b0, held_addend[x]} - {1'b0, metric_base};
      if (!rst && metric_select && held_valid[x]) begin
        saturated_metric: assert (candidate[x] == (total >= 13'd4095 ? 12'hfff : total[11:0]));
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
      chosen_zero[k] = 12'd0;
      chosen_one[k] = 12'd0;
      for (int x = 0; x < 16; x++) begin
        chosen[k][x] = held_valid[x] && (rank[x] == 4'(k));
        chosen_metric[k] = chosen_metric[k] | ({12{chosen[k][x]}} & candidate[x]);
        chosen_parent[k][x / 2] = chosen_parent[k][x / 2] | chosen[k][x];
        chosen_bit[k] = chosen_bit[k] | (chosen[k][x] && x[0]);
        chosen_zero[k] = chosen_zero[k] | ({12{chosen[k][x]}} & next_penalty[48*(x/2) + 24*(x%2) +: 12]);
        chosen_one[k] = chosen_one[k] | ({12{chosen[k][x]}} & next_penalty[48*(x/2) + 24*(x%2) + 12 +: 12]);
      end
    end
  end

  // The late select goes first. It never meets an initialisation or a restore, and the
  // sequencer holds it low from the first cycle of a reset on.
  always_ff @(posedge clk) begin
    if (metric_select) begin
      metric_base <= chosen_metric[0];
      for (int k = 0; k < 8; k++) begin
        metric[k] <= chosen_metric[k];
        if (!held_single) begin
          alive[k] <= alive[k / 2];
        end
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
    end
  end

  // penalties of the next fork, zero in other cycles, when the path units clear theirs
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      fork_zero[k] <= {12{metric_select}} & chosen_zero[k];
      fork_one[k] <= {12{metric_select}} & chosen_one[k];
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
      clone_bit[k] <= chosen_bit[k];
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      path_metric[12*p +: 12] = relative[p];
    end
  end

  // list state at the checkpoint, normalised, for the resumed decode
  always_ff @(posedge clk) begin
    if (metric_save) begin
      kept_alive <= alive;
      for (int p = 0; p < 8; p++) begin
        kept_metric[p] <= path_metric[12*p +: 12];
      end
    end
  end

  assign path_alive = alive;

endmodule
