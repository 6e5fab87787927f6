module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int CFG_CHAIN = 15;
  localparam int MAX_LENGTH = 16384;
  localparam int MARKER_BITS = 32;
  localparam int EXTRA_CYCLES = 64;

  logic dclk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire llr_ready;
  wire res_valid;
  wire [159:0] res_data;
  wire reg_ack;
  wire [31:0] reg_rdata;

  // functional inputs held low, resets released, shift mode
  pdec dut (
    .dclk(dclk),
    .dclk_rst_n(1'b1),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(1'b1),
    .llr_valid(1'b0),
    .llr_ready(llr_ready),
    .llr_sop(1'b0),
    .llr_desc(64'd0),
    .llr_data(96'd0),
    .res_valid(res_valid),
    .res_ready(1'b0),
    .res_data(res_data),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(16'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  int inverted [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  logic [CHAINS-1:0] history [MAX_LENGTH + EXTRA_CYCLES];
  int seed = 1;

  // Shift a random marker and then zeros into the chains of one clock. After the chain's
  // length in edges a bit comes out, inverted once per flop and inverter. The zeros keep
  // the flops behind the marker still, which makes the run several times shorter.
  task automatic shift(input int first, input int last, input bit on_cfg);
    int cycles;
    cycles = 0;
    for (int chain = first; chain <= last; chain++) begin
      cycles = length[chain] > cycles ? length[chain] : cycles;
    end
    cycles += EXTRA_CYCLES;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = first; chain <= last; chain++) begin
        if (length[chain] > 0 && cycle >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== (history[cycle - length[chain]][chain] ^ inverted[chain])) begin
            mismatches[chain]++;
          end
        end
      end
      history[cycle] = cycle < MARKER_BITS ? $random(seed) : '0;
      scan_in = history[cycle];
      #0.5;
      if (on_cfg) begin
        cfg_clk = 1'b1;
      end else begin
        dclk = 1'b1;
      end
      #0.5;
      cfg_clk = 1'b0;
      dclk = 1'b0;
    end
  endtask

  initial begin
    string chains_file;
    int file;
    int failed;
    string lengths;

    if (!$value$plusargs("chains=%s", chains_file)) begin
      $display("FAIL  scan/shift: no +chains file");
      $finish;
    end
    file = $fopen(chains_file, "r");
    if (file == 0) begin
      $display("FAIL  scan/shift: cannot open %s", chains_file);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d\n", length[chain], inverted[chain]) != 2 || length[chain] < 0 || length[chain] > MAX_LENGTH) begin
        $display("FAIL  scan/shift: line %0d of %s is not a length of 0 to %0d and an inversion", chain + 1, chains_file, MAX_LENGTH);
        $finish;
      end
    end

    #2;
    shift(0, CFG_CHAIN - 1, 1'b0);
    shift(CFG_CHAIN, CFG_CHAIN, 1'b1);

    failed = 0;
    lengths = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths = {lengths, $sformatf(" %0d", length[chain])};
      if (length[chain] == 0) begin
        failed++;
      end else if (mismatches[chain] > 0 || unknown[chain] > 0) begin
        failed++;
        $display("FAIL  scan/chain%0d: %0d wrong and %0d unknown of %0d bits after %0d flops", chain,
                 mismatches[chain], unknown[chain], compared[chain], length[chain]);
      end
    end
    if (failed > 0) begin
      $display("FAIL  scan/shift: %0d of %0d chains broken or not shifting, lengths%s", failed, CHAINS, lengths);
    end else begin
      $display("PASS  scan/shift: %0d chains shift, lengths%s", CHAINS, lengths);
    end
    $finish;
  end

endmodule
