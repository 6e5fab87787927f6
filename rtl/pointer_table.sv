module pointer_table (
  input  logic           clk,
  input  logic           rst,
  input  logic           test_enable,

  input  logic           set_enable,
  input  logic [3:0]     set_stage,

  input  logic           clone_enable,
  input  logic [8*8-1:0] origin_select,

  input  logic           save_enable,
  input  logic           restore_enable,

  input  logic [3:0]     read_stage,
  output logic [8*8-1:0] read_select
);

  // owner of each path's LLRs for node sizes 16 (stage 4) to 256 (stage 8)
  logic [2:0] owner [8][4:8];
  logic [2:0] kept_owner [8][4:8];
  logic [7:0] read_owner [8];

  function automatic logic [2:0] origin_of(input logic [7:0] origin, input logic [2:0] values [8]);
    origin_of = 3'd0;
    for (int q = 0; q < 8; q++) begin
      origin_of = origin_of | ({3{origin[q]}} & values[q]);
    end
  endfunction

  // The clone of a node's last fork copies each path's pointers from its origin. A stage's
  // pointer is set to the path itself with the first half-word write of the step that
  // writes it, which always comes after the clone that the step follows. Each stage's
  // pointers load behind a clock gate of their own.
  for (genvar s = 4; s <= 8; s++) begin : g_stage
    logic       stage_clock;
    logic       set_here;
    logic [2:0] column [8];
    logic [2:0] stage_owner [8];

    assign set_here = set_enable && set_stage == 4'(s);

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (rst || clone_enable || set_here || (restore_enable && !set_enable)),
      .test_enable (test_enable),
      .gated_clock (stage_clock)
    );

    always_comb begin
      for (int q = 0; q < 8; q++) begin
        column[q] = stage_owner[q];
      end
    end

    always_ff @(posedge stage_clock) begin
      for (int p = 0; p < 8; p++) begin
        if (rst || (set_here && !clone_enable)) begin
          stage_owner[p] <= 3'(p);
        end else if (clone_enable) begin
          stage_owner[p] <= origin_of(origin_select[8*p +: 8], column);
        end else begin
          stage_owner[p] <= kept_owner[p][s];
        end
      end
    end

    for (genvar p = 0; p < 8; p++) begin : g_path
      assign owner[p][s] = stage_owner[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      set_after_clone: assert (!(clone_enable && set_enable));
    end
  end

  // pointers at the checkpoint, for the resumed decode
  logic kept_clock;

  clock_gate u_kept_gate (
    .clk         (clk),
    .enable      (rst || save_enable),
    .test_enable (test_enable),
    .gated_clock (kept_clock)
  );

  always_ff @(posedge kept_clock) begin
    kept_owner <= owner;
  end

  // Owners of the read stage are registered one-hot in the read cycle, with a clone of that
  // cycle applied. A read issued in a node's last select meets the clone in its data stage,
  // and then takes the owner of the path's origin. The one-hot form keeps the decoder out
  // of that path, which ends in the crossbar register.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      logic [2:0] column [8];
      for (int q = 0; q < 8; q++) begin
        column[q] = 3'd0;
        for (int s = 4; s <= 8; s++) begin
          if (read_stage == 4'(s)) begin
            column[q] = owner[q][s];
          end
        end
      end
      read_owner[p] <= 8'd1 << (clone_enable ? origin_of(origin_select[8*p +: 8], column) : column[p]);
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      read_select[8*p +: 8] = read_owner[p];
      if (clone_enable) begin
        read_select[8*p +: 8] = 8'd0;
        for (int q = 0; q < 8; q++) begin
          read_select[8*p +: 8] = read_select[8*p +: 8] | ({8{origin_select[8*p + q]}} & read_owner[q]);
        end
      end
    end
  end

endmodule
