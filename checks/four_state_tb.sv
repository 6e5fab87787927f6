module four_state_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CFG_CYCLES = 4;
  localparam int ACK_TIMEOUT_CFG_CYCLES = 50;
  localparam int RESULT_TIMEOUT_CYCLES = 4000;
  localparam int MAX_BEATS = 16384;

  logic dclk = 1'b0;
  logic dclk_rst_n = 1'b0;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic llr_valid = 1'b0;
  wire llr_ready;
  logic llr_sop = 1'b0;
  logic [63:0] llr_desc = '0;
  logic [95:0] llr_data = '0;
  wire res_valid;
  logic res_ready = 1'b0;
  wire [159:0] res_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [15:0] scan_out;

  pdec dut (
    .dclk(dclk),
    .dclk_rst_n(dclk_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready),
    .llr_sop(llr_sop),
    .llr_desc(llr_desc),
    .llr_data(llr_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  always #0.5086 dclk = !dclk;
  always #5 cfg_clk = !cfg_clk;

  function automatic int unknown_bits(input logic [159:0] value, input int width);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        count++;
      end
    end
    return count;
  endfunction

  // unknown output bits in every dclk cycle after the reset, data outputs while their valid is high
  bit checking = 1'b0;
  int cycles = 0;
  int unknown_llr_ready = 0;
  int unknown_res_valid = 0;
  int unknown_reg_ack = 0;
  int unknown_scan_out = 0;
  int unknown_res_data = 0;
  int unknown_reg_rdata = 0;
  int idle_unknown_res_data = 0;
  logic [15:0] unknown_scan_chains = '0;

  always @(negedge dclk) begin
    if (checking) begin
      cycles++;
      unknown_llr_ready += unknown_bits(llr_ready, 1);
      unknown_res_valid += unknown_bits(res_valid, 1);
      unknown_reg_ack += unknown_bits(reg_ack, 1);
      unknown_scan_out += unknown_bits(scan_out, 16);
      for (int chain = 0; chain < 16; chain++) begin
        unknown_scan_chains[chain] |= scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1;
      end
      if (res_valid !== 1'b0) begin
        unknown_res_data += unknown_bits(res_data, 160);
      end else if (unknown_bits(res_data, 160) > 0) begin
        idle_unknown_res_data++;
      end
      if (reg_ack !== 1'b0) begin
        unknown_reg_rdata += unknown_bits(reg_rdata, 32);
      end
    end
  end

  int results = 0;
  always @(posedge dclk) begin
    if (checking && res_valid === 1'b1 && res_ready === 1'b1) begin
      results++;
    end
  end

  logic [163:0] beats [MAX_BEATS];
  int acknowledged = 0;

  task automatic read_register(input logic [15:0] address);
    int waited;
    @(negedge cfg_clk);
    reg_addr = address;
    reg_write = 1'b0;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT_CFG_CYCLES) begin
      @(negedge cfg_clk);
      waited++;
    end
    reg_req = 1'b0;
    if (reg_ack === 1'b1) begin
      acknowledged++;
    end
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT_CFG_CYCLES) begin
      @(negedge cfg_clk);
      waited++;
    end
  endtask

  // the beats of one candidate: from its sop beat to the next sop beat or the end of the file
  task automatic send_candidate(input int first, input int count);
    int beat;
    beat = first;
    do begin
      {llr_sop, llr_desc, llr_data} = beats[beat][160:0];
      llr_valid = 1'b1;
      do begin
        @(posedge dclk);
      end while (llr_ready !== 1'b1);
      #0.1;
      beat++;
    end while (beat < count && !beats[beat][160]);
    llr_valid = 1'b0;
    llr_sop = 1'b0;
  endtask

  initial begin
    string beats_file;
    int candidate;
    int first;
    int count;
    int waited;
    int unknown;
    string scan_chains;

    if (!$value$plusargs("beats=%s", beats_file) || !$value$plusargs("candidate=%d", candidate)) begin
      $display("FAIL  four_state/outputs: no +beats file or +candidate index");
      $finish;
    end
    for (int beat = 0; beat < MAX_BEATS; beat++) begin
      beats[beat] = 'x;
    end
    $readmemh(beats_file, beats);
    count = 0;
    first = -1;
    while (count < MAX_BEATS && beats[count][0] !== 1'bx) begin
      if (beats[count][160]) begin
        if (candidate == 0) begin
          first = count;
        end
        candidate--;
      end
      count++;
    end
    if (first < 0) begin
      $display("FAIL  four_state/outputs: no such candidate in %s", beats_file);
      $finish;
    end

    // both resets applied together and released together, then a register read and a candidate
    repeat (RESET_CFG_CYCLES) @(posedge cfg_clk);
    #1;
    dclk_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    checking = 1'b1;
    res_ready = 1'b1;
    read_register(16'h0000);
    @(negedge dclk);
    send_candidate(first, count);
    waited = 0;
    while (results < 2 && waited < RESULT_TIMEOUT_CYCLES) begin
      @(negedge dclk);
      waited++;
    end
    read_register(16'h000C);
    checking = 1'b0;

    scan_chains = "";
    for (int chain = 0; chain < 16; chain++) begin
      if (unknown_scan_chains[chain]) begin
        scan_chains = {scan_chains, $sformatf(" %0d", chain)};
      end
    end
    if (scan_chains == "") begin
      scan_chains = " none";
    end
    unknown = unknown_llr_ready + unknown_res_valid + unknown_reg_ack + unknown_scan_out + unknown_res_data + unknown_reg_rdata;
    if (unknown == 0 && results >= 2 && acknowledged >= 2) begin
      $display("PASS  four_state/outputs: 0 unknown output bits in %0d dclk cycles after reset, 2 results, 2 register reads (res_data unknown while res_valid low in %0d cycles)",
               cycles, idle_unknown_res_data);
    end else begin
      $display("FAIL  four_state/outputs: %0d unknown output bits in %0d dclk cycles after reset (llr_ready %0d, res_valid %0d, reg_ack %0d, scan_out %0d in chains%s, res_data while valid %0d, reg_rdata while acknowledged %0d), %0d of 2 results, %0d of 2 register reads",
               unknown, cycles, unknown_llr_ready, unknown_res_valid, unknown_reg_ack, unknown_scan_out,
               scan_chains, unknown_res_data, unknown_reg_rdata, results, acknowledged);
    end
    $finish;
  end

endmodule
