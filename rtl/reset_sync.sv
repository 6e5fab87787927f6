module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic released;
  logic synchronised;

  // the kit's asynchronous flop has only an inverted output, so the first stage is cleared
  // (QN = 0) and the second preset (QN = 1) while reset_n is low, which gives an active-high reset
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b0),
    .SETN   (reset_n),
    .RESETN (1'b1),
    .QN     (released)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (released),
    .SETN   (1'b1),
    .RESETN (reset_n),
    .QN     (synchronised)
  );

  // in test the tester drives the reset through the pin
  assign reset = test_mode ? !reset_n : synchronised;

endmodule
