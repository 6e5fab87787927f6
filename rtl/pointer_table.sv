module pointer_table (
  input  logic           clk,
  input  logic           rst,

  input  logic           set_enable,
  input  logic [3:0]     set_stage,

  input  logic           clone_enable,
  input  logic [8*8-1:0] clone_select,

  input  logic           save_enable,
  input  logic           restore_enable,

  input  logic [3:0]     read_stage,
  output logic [8*8-1:0] read_select
);

  // owner of each path's LLRs for node sizes 16 (stage 4) to 256 (stage 8)
  logic [2:0] owner [8][4:8];
  logic [2:0] kept_owner [8][4:8];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < 8; p++) begin
        for (int s = 4; s <= 8; s++) begin
          owner[p][s] <= 3'(p);
        end
      end
    end else if (clone_enable) begin
      for (int p = 0; p < 8; p++) begin
        for (int s = 4; s <= 8; s++) begin
          logic [2:0] copied;
          copied = 3'd0;
          for (int q = 0; q < 8; q++) begin
            copied = copied | ({3{clone_select[8*p + q]}} & owner[q][s]);
          end
          owner[p][s] <= copied;
        end
      end
    end else if (set_enable) begin
      for (int p = 0; p < 8; p++) begin
        for (int s = 4; s <= 8; s++) begin
          if (set_stage == 4'(s)) begin
            owner[p][s] <= 3'(p);
          end
        end
      end
    end else if (restore_enable) begin
      owner <= kept_owner;
    end
  end

  // pointers at the checkpoint, for the resumed decode
  always_ff @(posedge clk) begin
    if (save_enable) begin
      kept_owner <= owner;
    end
  end

  // one-hot crossbar selects for the data cycle of each read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_select <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        read_select[8*p +: 8] <= 8'd0;
        for (int s = 4; s <= 8; s++) begin
          if (read_stage == 4'(s)) begin
            read_select[8*p +: 8] <= 8'd1 << owner[p][s];
          end
        end
      end
    end
  end

endmodule
