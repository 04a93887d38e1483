// Register port in clk_reg and its side of the four-phase handshake with the core.
module csm_reg_if
  import csm_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request_level,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge_level,
  input  logic [31:0] acknowledge_rdata
);

  // RESET
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // ACKNOWLEDGE SYNCHRONIZER
  logic acknowledge_sync;

  csm_sync u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge_level),
    .q   (acknowledge_sync)
  );

  // HANDSHAKE
  // The held request is loaded one cycle before request_level rises, so the
  // core never sees the level ahead of stable address and data.
  logic loaded;                               // request held, level rises next
  logic load;
  logic acknowledge;

  assign load = reg_req && !reg_ack && !loaded && !request_level && !acknowledge_sync && !reset_q;
  assign acknowledge = request_level && acknowledge_sync && !reg_ack;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      loaded <= 1'b0;
    end else begin
      loaded <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      request_level <= 1'b0;
    end else if (loaded) begin
      request_level <= 1'b1;
    end else if (reg_ack && !reg_req) begin
      request_level <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      reg_ack <= 1'b0;
    end else if (acknowledge) begin
      reg_ack <= 1'b1;
    end else if (!request_level && !acknowledge_sync) begin
      reg_ack <= 1'b0;
    end
  end

  // HELD REQUEST
  // Loaded only when a request starts, never in reset, because the core may
  // still be reading the held values while this side is reset.
  logic request_clk;

  csm_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= reg_we;
    request_address <= reg_addr;
    request_wdata <= reg_wdata;
  end

  // READ DATA
  logic read_capture;
  logic read_clk;

  assign read_capture = acknowledge && !request_write;

  csm_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_capture),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    reg_rdata <= acknowledge_rdata;
  end

endmodule
