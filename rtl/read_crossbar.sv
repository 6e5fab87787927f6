module read_crossbar (
  input  logic            clk,

  input  logic [8*64-1:0] stage_read_data,
  input  logic [63:0]     channel_read_data,
  input  logic            read_channel,
  input  logic [8*3-1:0]  read_select,

  output logic [8*64-1:0] path_word
);

  for (genvar p = 0; p < 8; p++) begin : g_path
    logic [2:0] owner;

    assign owner = read_select[3*p +: 3];

    always_ff @(posedge clk) begin
      if (read_channel) begin
        path_word[64*p +: 64] <= channel_read_data;
      end else begin
        path_word[64*p +: 64] <= stage_read_data[64*owner +: 64];
      end
    end
  end

endmodule
