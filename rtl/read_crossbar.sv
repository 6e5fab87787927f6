module read_crossbar (
  input  logic [8*64-1:0] stage_read_data,
  input  logic [63:0]     channel_read_data,
  input  logic            read_channel,
  input  logic            read_enable,
  input  logic [8*8-1:0]  read_select,

  output logic [8*64-1:0] path_word
);

  // one-hot and-or of the eight memories and the channel buffer, zero without a read
  for (genvar p = 0; p < 8; p++) begin : g_path
    always_comb begin
      path_word[64*p +: 64] = {64{read_channel}} & channel_read_data;
      for (int q = 0; q < 8; q++) begin
        path_word[64*p +: 64] = path_word[64*p +: 64]
                                | ({64{read_select[8*p + q] && read_enable && !read_channel}} & stage_read_data[64*q +: 64]);
      end
    end
  end

endmodule
