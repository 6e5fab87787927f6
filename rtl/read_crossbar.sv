module read_crossbar (
  input  logic            clk,

  input  logic [8*64-1:0] stage_read_data,
  input  logic [63:0]     channel_read_data,
  input  logic            read_channel,
  input  logic            read_enable,
  input  logic            read_forward,
  input  logic [8*8-1:0]  read_select,
  input  logic [8*64-1:0] write_data,

  output logic [8*64-1:0] path_word
);

  // one-hot and-or of the eight memories and the channel buffer, zero without a read
  logic [8*64-1:0] selected;

  for (genvar p = 0; p < 8; p++) begin : g_path
    always_comb begin
      selected[64*p +: 64] = {64{read_channel}} & channel_read_data;
      for (int q = 0; q < 8; q++) begin
        selected[64*p +: 64] = selected[64*p +: 64]
                               | ({64{read_select[8*p + q] && read_enable && !read_channel}} & stage_read_data[64*q +: 64]);
      end
    end

    // The word is registered before the f/g units, because the memory read, the pointer
    // select and the f/g units do not fit one cycle. A word read in the cycle in which its
    // high half is still in the path's write register takes that half from the register
    // here, since the register moves on before the f/g stage.
    always_ff @(posedge clk) begin
      path_word[64*p +: 32] <= selected[64*p +: 32];
      path_word[64*p + 32 +: 32] <= read_forward ? write_data[64*p +: 32] : selected[64*p + 32 +: 32];
    end
  end

endmodule
