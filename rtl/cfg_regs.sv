module cfg_regs (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        dclk,
  input  logic        dclk_rst,
  input  logic        event_candidate,
  input  logic        event_dropped,
  input  logic        event_error,
  input  logic [15:0] decode_cycles_first,
  input  logic [15:0] decode_cycles_second,
  input  logic        status_busy,
  input  logic        status_queued,
  output logic        decoder_enable
);

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CTRL = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_CANDIDATES = 16'h000C;
  localparam logic [15:0] ADDRESS_DROPPED = 16'h0010;
  localparam logic [15:0] ADDRESS_ERRORS = 16'h0014;
  localparam logic [15:0] ADDRESS_DECODE_CYCLES = 16'h0018;
  localparam logic [15:0] ADDRESS_CLEAR = 16'h001C;
  localparam logic [15:0] ADDRESS_SCRATCH = 16'h0020;
  localparam logic [31:0] ID_VALUE = 32'h5044_4543;

  // port registers
  logic        request;
  logic        write;
  logic [15:0] address;
  logic [31:0] write_data;

  always_ff @(posedge cfg_clk) begin
    request <= reg_req;
    write <= reg_write;
    address <= reg_addr;
    write_data <= reg_wdata;
  end

  // four-phase access
  // a CLEAR is acknowledged only after the dclk domain has done it, so it waits while that
  // domain is in reset
  logic clear_access;
  logic clear_done;
  logic access;
  logic register_write;

  assign clear_access = request && !reg_ack && write && address == ADDRESS_CLEAR && write_data[0];
  assign access = request && !reg_ack && !clear_access;
  assign register_write = access && write;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      reg_ack <= 1'b0;
    end else if (access || clear_done) begin
      reg_ack <= 1'b1;
    end else if (!request) begin
      reg_ack <= 1'b0;
    end
  end

  // control registers
  logic        enable;
  logic [31:0] scratch;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      enable <= 1'b1;
    end else if (register_write && address == ADDRESS_CTRL) begin
      enable <= write_data[0];
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      scratch <= '0;
    end else if (register_write && address == ADDRESS_SCRATCH) begin
      scratch <= write_data;
    end
  end

  sync_cell u_enable_sync (
    .clk      (dclk),
    .data_in  (enable),
    .data_out (decoder_enable)
  );

  // status levels, registered first because their sources are decoded from state
  logic busy_level;
  logic queued_level;
  logic busy;
  logic queued;

  always_ff @(posedge dclk) begin
    busy_level <= status_busy;
    queued_level <= status_queued;
  end

  sync_cell u_busy_sync (
    .clk      (cfg_clk),
    .data_in  (busy_level),
    .data_out (busy)
  );

  sync_cell u_queued_sync (
    .clk      (cfg_clk),
    .data_in  (queued_level),
    .data_out (queued)
  );

  // clear command, cfg side
  logic clear_request;
  logic clear_acknowledge_sync;

  assign clear_done = clear_request && clear_acknowledge_sync;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      clear_request <= 1'b0;
    end else if (clear_done) begin
      clear_request <= 1'b0;
    end else if (clear_access && !clear_acknowledge_sync) begin
      clear_request <= 1'b1;
    end
  end

  // clear command, dclk side
  logic clear_request_sync;
  logic clear_acknowledge;
  logic clear;

  sync_cell u_clear_request_sync (
    .clk      (dclk),
    .data_in  (clear_request),
    .data_out (clear_request_sync)
  );

  assign clear = clear_request_sync && !clear_acknowledge;

  always_ff @(posedge dclk) begin
    if (dclk_rst) begin
      clear_acknowledge <= 1'b0;
    end else begin
      clear_acknowledge <= clear_request_sync;
    end
  end

  sync_cell u_clear_acknowledge_sync (
    .clk      (cfg_clk),
    .data_in  (clear_acknowledge),
    .data_out (clear_acknowledge_sync)
  );

  // counters
  logic [31:0] candidates;
  logic [31:0] dropped;
  logic [31:0] errors;

  always_ff @(posedge dclk) begin
    if (dclk_rst) begin
      candidates <= '0;
    end else if (clear) begin
      candidates <= {31'b0, event_candidate};
    end else if (event_candidate) begin
      candidates <= candidates + 32'd1;
    end
  end

  always_ff @(posedge dclk) begin
    if (dclk_rst) begin
      dropped <= '0;
    end else if (clear) begin
      dropped <= {31'b0, event_dropped};
    end else if (event_dropped) begin
      dropped <= dropped + 32'd1;
    end
  end

  always_ff @(posedge dclk) begin
    if (dclk_rst) begin
      errors <= '0;
    end else if (clear) begin
      errors <= {31'b0, event_error};
    end else if (event_error) begin
      errors <= errors + 32'd1;
    end
  end

  // snapshot, dclk side
  logic         snapshot_request;
  logic         snapshot_request_sync;
  logic         snapshot_acknowledge;
  logic         snapshot_acknowledge_sync;
  logic [127:0] snapshot;
  logic [127:0] shadow;

  sync_cell u_snapshot_request_sync (
    .clk      (dclk),
    .data_in  (snapshot_request),
    .data_out (snapshot_request_sync)
  );

  always_ff @(posedge dclk) begin
    if (dclk_rst) begin
      snapshot_acknowledge <= 1'b0;
    end else begin
      snapshot_acknowledge <= snapshot_request_sync;
    end
  end

  // the snapshot has no reset and freezes while the request is seen, so that a reset of dclk
  // alone during a transfer cannot change the word that the cfg side is taking
  always_ff @(posedge dclk) begin
    if (!snapshot_request_sync) begin
      snapshot <= {decode_cycles_second, decode_cycles_first, errors, dropped, candidates};
    end
  end

  // snapshot, cfg side
  sync_cell u_snapshot_acknowledge_sync (
    .clk      (cfg_clk),
    .data_in  (snapshot_acknowledge),
    .data_out (snapshot_acknowledge_sync)
  );

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      snapshot_request <= 1'b0;
    end else begin
      snapshot_request <= !snapshot_acknowledge_sync;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      shadow <= '0;
    end else if (snapshot_request && snapshot_acknowledge_sync) begin
      shadow <= snapshot;
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    case (address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CTRL: read_value = {31'b0, enable};
      ADDRESS_STATUS: read_value = {30'b0, queued, busy};
      ADDRESS_CANDIDATES: read_value = shadow[31:0];
      ADDRESS_DROPPED: read_value = shadow[63:32];
      ADDRESS_ERRORS: read_value = shadow[95:64];
      ADDRESS_DECODE_CYCLES: read_value = shadow[127:96];
      ADDRESS_SCRATCH: read_value = scratch;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      reg_rdata <= '0;
    end else if (access && !write) begin
      reg_rdata <= read_value;
    end
  end

endmodule
