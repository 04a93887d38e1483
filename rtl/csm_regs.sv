// Register file in clk_core: configuration, staged settings, error counters and status.
module csm_regs
  import csm_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   handshake_reset,
  input  logic                   scan_en,

  input  logic                   request_level,
  input  logic                   request_write,
  input  logic [15:0]            request_address,
  input  logic [31:0]            request_wdata,
  output logic                   acknowledge_level,
  output logic [31:0]            acknowledge_rdata,

  output logic                   enable,
  output geometry_t              geometry_pending,
  output logic                   geometry_pending_valid,
  input  logic                   geometry_take,
  output logic [63:0]            slot_pending,
  output logic                   slot_pending_valid,
  input  logic                   slot_take,

  input  logic [1:0]             ecc_fixed,
  input  logic [1:0]             ecc_fatal,
  input  logic [1:0]             crc_error,
  input  logic                   abort,
  input  logic [CAUSE_W-1:0]     abort_cause,
  input  logic                   frame_done,
  input  logic                   frame_active,
  input  logic [1:0]             link_sync,
  input  logic [ROB_COUNT_W-1:0] rob_used_0,
  input  logic [ROB_COUNT_W-1:0] rob_used_1,
  input  logic [5:0]             desc_used_0,
  input  logic [5:0]             desc_used_1,

  output logic                   stat_frame_active,
  output logic [1:0]             stat_link_sync,
  output logic                   stat_abort,
  output logic                   stat_error
);

  localparam logic [15:0] COUNT_MAX = 16'hFFFF;

  // RESETS
  logic reset_q;
  logic handshake_reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
    handshake_reset_q <= handshake_reset;
  end

  // REQUEST SYNCHRONIZER
  logic request_sync;

  csm_sync u_request_sync (
    .clk (clk),
    .d   (request_level),
    .q   (request_sync)
  );

  // HANDSHAKE
  // The acknowledge follows the register-port reset only. A core reset holds
  // a new request back but never drops an acknowledge already given. The
  // register-port reset also blocks an access, because the port may reload
  // the held request while the synchronized level is still high.
  logic access;
  logic write_access;
  logic read_access;

  assign access = request_sync && !acknowledge_level && !reset_q && !handshake_reset_q;
  assign write_access = access && request_write;
  assign read_access = access && !request_write;

  always_ff @(posedge clk) begin
    if (handshake_reset_q) begin
      acknowledge_level <= 1'b0;
    end else if (access) begin
      acknowledge_level <= 1'b1;
    end else if (!request_sync) begin
      acknowledge_level <= 1'b0;
    end
  end

  // WRITE DECODE
  logic [13:0] word_address;
  logic        write_ctrl;
  logic        write_geom_chunk;
  logic        write_geom_frame;
  logic        write_geom_commit;
  logic        write_slot_low;
  logic        write_slot_high;
  logic        write_slot_commit;
  logic        write_abort_cause;
  logic [1:0]  write_ecc_fixed;
  logic [1:0]  write_ecc_fatal;
  logic [1:0]  write_crc_error;
  logic        write_frame_aborts;
  logic        write_frames_sent;
  logic [1:0]  write_peak_rob;
  logic [1:0]  write_peak_desc;

  assign word_address = request_address[15:2];

  assign write_ctrl = write_access && word_address == ADDR_CTRL[15:2];
  assign write_geom_chunk = write_access && word_address == ADDR_GEOM_CHUNK[15:2];
  assign write_geom_frame = write_access && word_address == ADDR_GEOM_FRAME[15:2];
  assign write_geom_commit = write_access && word_address == ADDR_GEOM_COMMIT[15:2];
  assign write_slot_low = write_access && word_address == ADDR_SLOT_LOW[15:2];
  assign write_slot_high = write_access && word_address == ADDR_SLOT_HIGH[15:2];
  assign write_slot_commit = write_access && word_address == ADDR_SLOT_COMMIT[15:2];
  assign write_abort_cause = write_access && word_address == ADDR_ABORT_CAUSE[15:2];
  assign write_ecc_fixed[0] = write_access && word_address == ADDR_ECC_FIXED_0[15:2];
  assign write_ecc_fixed[1] = write_access && word_address == ADDR_ECC_FIXED_1[15:2];
  assign write_ecc_fatal[0] = write_access && word_address == ADDR_ECC_FATAL_0[15:2];
  assign write_ecc_fatal[1] = write_access && word_address == ADDR_ECC_FATAL_1[15:2];
  assign write_crc_error[0] = write_access && word_address == ADDR_CRC_ERROR_0[15:2];
  assign write_crc_error[1] = write_access && word_address == ADDR_CRC_ERROR_1[15:2];
  assign write_frame_aborts = write_access && word_address == ADDR_FRAME_ABORTS[15:2];
  assign write_frames_sent = write_access && word_address == ADDR_FRAMES_SENT[15:2];
  assign write_peak_rob[0] = write_access && word_address == ADDR_PEAK_ROB_0[15:2];
  assign write_peak_rob[1] = write_access && word_address == ADDR_PEAK_ROB_1[15:2];
  assign write_peak_desc[0] = write_access && word_address == ADDR_PEAK_DESC_0[15:2];
  assign write_peak_desc[1] = write_access && word_address == ADDR_PEAK_DESC_1[15:2];

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset_q) begin
      enable <= 1'b0;
    end else if (write_ctrl) begin
      enable <= request_wdata[0];
    end
  end

  // The groups below are held by their clock gates alone, so a gated flop
  // loads its reset value or the new value whenever its clock runs.

  // STAGED GEOMETRY
  geometry_t          geometry_staged;
  geometry_t          geometry_initial;       // reset fields, read per register
  logic [LEN_W-1:0]   staged_chunk_bytes;
  logic [SLICE_W-1:0] staged_last_slice;
  logic [LINE_W-1:0]  staged_last_line;
  logic               geometry_chunk_clk;
  logic               geometry_frame_clk;

  assign geometry_initial = GEOMETRY_RESET;
  assign geometry_staged = {staged_chunk_bytes, staged_last_slice, staged_last_line};

  csm_clock_gate u_geometry_chunk_gate (
    .clk         (clk),
    .enable      (write_geom_chunk || reset_q),
    .test_enable (scan_en),
    .gated_clk   (geometry_chunk_clk)
  );

  csm_clock_gate u_geometry_frame_gate (
    .clk         (clk),
    .enable      (write_geom_frame || reset_q),
    .test_enable (scan_en),
    .gated_clk   (geometry_frame_clk)
  );

  always_ff @(posedge geometry_chunk_clk) begin
    if (reset_q) begin
      staged_chunk_bytes <= geometry_initial.chunk_bytes;
    end else begin
      staged_chunk_bytes <= request_wdata[LEN_W-1:0];
    end
  end

  always_ff @(posedge geometry_frame_clk) begin
    if (reset_q) begin
      staged_last_slice <= geometry_initial.last_slice;
      staged_last_line <= geometry_initial.last_line;
    end else begin
      staged_last_slice <= request_wdata[SLICE_W-1:0];
      staged_last_line <= request_wdata[16 +: LINE_W];
    end
  end

  // PENDING GEOMETRY
  logic geometry_pending_clk;

  csm_clock_gate u_geometry_pending_gate (
    .clk         (clk),
    .enable      (write_geom_commit || reset_q),
    .test_enable (scan_en),
    .gated_clk   (geometry_pending_clk)
  );

  always_ff @(posedge geometry_pending_clk) begin
    if (reset_q) begin
      geometry_pending <= GEOMETRY_RESET;
    end else begin
      geometry_pending <= geometry_staged;
    end
  end

  // A commit in the cycle of a take keeps the new set pending, because the
  // take loaded the set that was pending before.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      geometry_pending_valid <= 1'b0;
    end else if (write_geom_commit) begin
      geometry_pending_valid <= 1'b1;
    end else if (geometry_take) begin
      geometry_pending_valid <= 1'b0;
    end
  end

  // STAGED ALLOCATION
  logic [31:0] slot_staged_low;
  logic [31:0] slot_staged_high;
  logic        slot_low_clk;
  logic        slot_high_clk;

  csm_clock_gate u_slot_low_gate (
    .clk         (clk),
    .enable      (write_slot_low || reset_q),
    .test_enable (scan_en),
    .gated_clk   (slot_low_clk)
  );

  csm_clock_gate u_slot_high_gate (
    .clk         (clk),
    .enable      (write_slot_high || reset_q),
    .test_enable (scan_en),
    .gated_clk   (slot_high_clk)
  );

  always_ff @(posedge slot_low_clk) begin
    if (reset_q) begin
      slot_staged_low <= '1;
    end else begin
      slot_staged_low <= request_wdata;
    end
  end

  always_ff @(posedge slot_high_clk) begin
    if (reset_q) begin
      slot_staged_high <= '1;
    end else begin
      slot_staged_high <= request_wdata;
    end
  end

  // PENDING ALLOCATION
  logic slot_pending_clk;

  csm_clock_gate u_slot_pending_gate (
    .clk         (clk),
    .enable      (write_slot_commit || reset_q),
    .test_enable (scan_en),
    .gated_clk   (slot_pending_clk)
  );

  always_ff @(posedge slot_pending_clk) begin
    if (reset_q) begin
      slot_pending <= '1;
    end else begin
      slot_pending <= {slot_staged_high, slot_staged_low};
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      slot_pending_valid <= 1'b0;
    end else if (write_slot_commit) begin
      slot_pending_valid <= 1'b1;
    end else if (slot_take) begin
      slot_pending_valid <= 1'b0;
    end
  end

  // ABORT CAUSES
  // A cause in the cycle of a write 1 to clear keeps its bit set.
  logic [CAUSE_W-1:0] cause_seen;
  logic [CAUSE_W-1:0] cause_clear;
  logic [CAUSE_W-1:0] cause_set;

  assign cause_clear = write_abort_cause ? request_wdata[CAUSE_W-1:0] : '0;
  assign cause_set = abort_cause;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      cause_seen <= '0;
    end else begin
      cause_seen <= (cause_seen & ~cause_clear) | cause_set;
    end
  end

  // EVENT COUNTERS
  // Order: ECC_FIXED_0, _1, ECC_FATAL_0, _1, CRC_ERROR_0, _1, FRAME_ABORTS,
  // FRAMES_SENT. A write clears a counter, and an event in the cycle of that
  // write counts, so the counter holds 1 afterwards.
  localparam int COUNTERS = 8;

  logic [COUNTERS-1:0] count_event;
  logic [COUNTERS-1:0] count_write;
  logic [15:0]         count [COUNTERS];

  assign count_event = {frame_done, abort, crc_error, ecc_fatal, ecc_fixed};
  assign count_write = {write_frames_sent, write_frame_aborts, write_crc_error, write_ecc_fatal, write_ecc_fixed};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_count
    logic [15:0] value;
    logic        count_clk;

    assign count[i] = value;

    csm_clock_gate u_count_gate (
      .clk         (clk),
      .enable      ((count_event[i] && value != COUNT_MAX) || count_write[i] || reset_q),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (reset_q) begin
        value <= '0;
      end else if (count_write[i]) begin
        value <= {15'd0, count_event[i]};
      end else begin
        value <= value + 16'd1;
      end
    end
  end

  // PEAK OCCUPANCY
  // A write restarts the maximum from the occupancy of that cycle.
  logic [ROB_COUNT_W-1:0] rob_used [2];
  logic [5:0]             desc_used [2];
  logic [ROB_COUNT_W-1:0] peak_rob [2];
  logic [5:0]             peak_desc [2];

  assign rob_used[0] = rob_used_0;
  assign rob_used[1] = rob_used_1;
  assign desc_used[0] = desc_used_0;
  assign desc_used[1] = desc_used_1;

  for (genvar link = 0; link < 2; link++) begin : g_peak
    logic [ROB_COUNT_W-1:0] rob_value;
    logic [5:0]             desc_value;
    logic                   rob_clk;
    logic                   desc_clk;

    assign peak_rob[link] = rob_value;
    assign peak_desc[link] = desc_value;

    csm_clock_gate u_rob_gate (
      .clk         (clk),
      .enable      (rob_used[link] > rob_value || write_peak_rob[link] || reset_q),
      .test_enable (scan_en),
      .gated_clk   (rob_clk)
    );

    csm_clock_gate u_desc_gate (
      .clk         (clk),
      .enable      (desc_used[link] > desc_value || write_peak_desc[link] || reset_q),
      .test_enable (scan_en),
      .gated_clk   (desc_clk)
    );

    always_ff @(posedge rob_clk) begin
      if (reset_q) begin
        rob_value <= '0;
      end else begin
        rob_value <= rob_used[link];
      end
    end

    always_ff @(posedge desc_clk) begin
      if (reset_q) begin
        desc_value <= '0;
      end else begin
        desc_value <= desc_used[link];
      end
    end
  end

  // STATUS OUTPUTS
  logic error_seen;

  // Every counter but FRAMES_SENT counts an error.
  assign error_seen = (|cause_seen) || (|count[0]) || (|count[1]) || (|count[2]) || (|count[3])
                      || (|count[4]) || (|count[5]) || (|count[6]);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      stat_frame_active <= 1'b0;
      stat_link_sync <= '0;
      stat_abort <= 1'b0;
      stat_error <= 1'b0;
    end else begin
      stat_frame_active <= frame_active;
      stat_link_sync <= link_sync;
      stat_abort <= abort;
      stat_error <= error_seen;
    end
  end

  // READ MUX
  // A counter read in the cycle of its event returns the value before it.
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (word_address)
      ADDR_ID[15:2]: read_value = ID_VALUE;
      ADDR_CTRL[15:2]: read_value[0] = enable;
      ADDR_STATUS[15:2]: read_value[4:0] = {slot_pending_valid, geometry_pending_valid, stat_link_sync, stat_frame_active};
      ADDR_GEOM_CHUNK[15:2]: read_value[LEN_W-1:0] = geometry_staged.chunk_bytes;
      ADDR_GEOM_FRAME[15:2]: read_value = {4'd0, geometry_staged.last_line, 13'd0, geometry_staged.last_slice};
      ADDR_SLOT_LOW[15:2]: read_value = slot_staged_low;
      ADDR_SLOT_HIGH[15:2]: read_value = slot_staged_high;
      ADDR_ABORT_CAUSE[15:2]: read_value[CAUSE_W-1:0] = cause_seen;
      ADDR_ECC_FIXED_0[15:2]: read_value[15:0] = count[0];
      ADDR_ECC_FIXED_1[15:2]: read_value[15:0] = count[1];
      ADDR_ECC_FATAL_0[15:2]: read_value[15:0] = count[2];
      ADDR_ECC_FATAL_1[15:2]: read_value[15:0] = count[3];
      ADDR_CRC_ERROR_0[15:2]: read_value[15:0] = count[4];
      ADDR_CRC_ERROR_1[15:2]: read_value[15:0] = count[5];
      ADDR_FRAME_ABORTS[15:2]: read_value[15:0] = count[6];
      ADDR_FRAMES_SENT[15:2]: read_value[15:0] = count[7];
      ADDR_PEAK_ROB_0[15:2]: read_value[ROB_COUNT_W-1:0] = peak_rob[0];
      ADDR_PEAK_ROB_1[15:2]: read_value[ROB_COUNT_W-1:0] = peak_rob[1];
      ADDR_PEAK_DESC_0[15:2]: read_value[5:0] = peak_desc[0];
      ADDR_PEAK_DESC_1[15:2]: read_value[5:0] = peak_desc[1];
      default: ;
    endcase
  end

  // READ DATA
  // Loaded by reads only, never in reset, so the value stays stable while the
  // port samples it under a held acknowledge.
  logic read_clk;

  csm_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_access),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    acknowledge_rdata <= read_value;
  end

endmodule
