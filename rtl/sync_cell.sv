module sync_cell #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_stage;

  // no reset, so that a reset of the receiving domain alone keeps the level that the sender holds
  always_ff @(posedge clk) begin
    first_stage <= data_in;
    data_out <= first_stage;
  end

endmodule
