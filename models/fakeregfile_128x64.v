module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wmask_in,
  input  wire [63:0] wdata_in
);

  reg [63:0] memory [0:127];

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Both ports run on one clock in this design, so the read edge samples the write port.
  // The check starts after a cycle with both ports idle, which reset gives, because the
  // enables are unknown until reset has acted.
  reg armed;
  initial armed = 1'b0;

  always @(posedge rclk) begin
    if (!ren_in && !wen_in) begin
      armed <= 1'b1;
    end
    if (armed && ren_in && wen_in) begin
      assert (raddr_in != waddr_in)
        else $error("fakeregfile_128x64: read and write of address %0d in one cycle", raddr_in);
    end
  end

endmodule
