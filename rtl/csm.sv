// Bassanite-CSM top level: two DSI links merged into one DisplayPort stream.
module csm
  import csm_pkg::*;
#(
  parameter int DESC_ENTRIES = 48
) (
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic [31:0]  dsi0_data,
  input  logic         dsi0_valid,
  input  logic [31:0]  dsi1_data,
  input  logic         dsi1_valid,

  output logic [127:0] pcs_data,
  output logic         pcs_valid,
  input  logic         pcs_ready,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  output logic         stat_frame_active,
  output logic [1:0]   stat_link_sync,
  output logic         stat_abort,
  output logic         stat_error
);

  // RESETS
  logic core_reset;
  logic reg_reset;
  logic handshake_reset;

  csm_reset_sync u_core_reset (
    .clk         (clk_core),
    .reset_n_pin (rst_core_n),
    .test_mode   (test_mode),
    .reset       (core_reset)
  );

  csm_reset_sync u_reg_reset (
    .clk         (clk_reg),
    .reset_n_pin (rst_reg_n),
    .test_mode   (test_mode),
    .reset       (reg_reset)
  );

  // The handshake's core side follows the register-port reset only, so a core
  // reset never cuts an acknowledge short.
  csm_reset_sync u_handshake_reset (
    .clk         (clk_core),
    .reset_n_pin (rst_reg_n),
    .test_mode   (test_mode),
    .reset       (handshake_reset)
  );

  // Chains are stitched after placement and replace these ties.
  assign scan_out = '0;

  // CONFIGURATION AND EVENTS
  logic               enable;
  geometry_t          geometry_pending;
  logic               geometry_pending_valid;
  logic               geometry_take;
  logic [63:0]        slot_pending;
  logic               slot_pending_valid;
  logic               slot_take;
  geometry_t          frame_geometry [2];
  logic [TAG_W-1:0]   frame_tag [2];
  logic [1:0]         pair_waiting;
  logic [TAG_W-1:0]   pair_tag;
  logic [1:0]         mark_lost;
  logic [1:0]         vss;
  logic [1:0]         line_start;
  logic [1:0]         line_end;
  logic [1:0]         ecc_fixed;
  logic [1:0]         ecc_fatal;
  logic [1:0]         crc_error;
  logic [1:0]         chunk_error;
  logic [1:0]         link_sync;
  logic               frame_lag;
  logic               abort;
  logic [CAUSE_W-1:0] abort_cause;
  logic               frame_done;
  logic               frame_active;

  // LINK PATHS
  logic [31:0]         dsi_data [2];
  logic                dsi_valid [2];
  logic                rx_valid [2];
  deskew_entry_t       rx_entry [2];
  logic                deskew_valid [2];
  logic                deskew_ready [2];
  deskew_entry_t       deskew_entry [2];
  logic [1:0]          deskew_overflow;
  logic [1:0]          deskew_full;
  logic [1:0]          desc_valid;
  descriptor_t         desc [2];
  logic [1:0]          read_valid;
  rob_entry_t          read_entry [2];
  logic [1:0]          read_accept;
  logic [127:0]        read_data [2];
  logic [1:0]          free_valid;
  logic [1:0]          desc_lost;
  logic [1:0]          piece_request;
  rob_addr_t           free_addr [2];
  logic [ROB_COUNT_W-1:0] rob_used [2];
  logic [1:0]          rob_overflow;
  logic [5:0]          desc_used [2];

  assign dsi_data[0] = dsi0_data;
  assign dsi_data[1] = dsi1_data;
  assign dsi_valid[0] = dsi0_valid;
  assign dsi_valid[1] = dsi1_valid;

  csm_link_rx u_rx0 (
    .clk            (clk_core),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .dsi_data       (dsi_data[0]),
    .dsi_valid      (dsi_valid[0]),
    .enable         (enable),
    .vss            (vss[0]),
    .line_start     (line_start[0]),
    .line_end       (line_end[0]),
    .frame_geometry (frame_geometry[0]),
    .frame_tag      (frame_tag[0]),
    .out_valid      (rx_valid[0]),
    .out_entry      (rx_entry[0]),
    .ecc_fixed      (ecc_fixed[0]),
    .ecc_fatal      (ecc_fatal[0]),
    .crc_error      (crc_error[0]),
    .chunk_error    (chunk_error[0]),
    .in_sync        (link_sync[0])
  );

  csm_link_rx u_rx1 (
    .clk            (clk_core),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .dsi_data       (dsi_data[1]),
    .dsi_valid      (dsi_valid[1]),
    .enable         (enable),
    .vss            (vss[1]),
    .line_start     (line_start[1]),
    .line_end       (line_end[1]),
    .frame_geometry (frame_geometry[1]),
    .frame_tag      (frame_tag[1]),
    .out_valid      (rx_valid[1]),
    .out_entry      (rx_entry[1]),
    .ecc_fixed      (ecc_fixed[1]),
    .ecc_fatal      (ecc_fatal[1]),
    .crc_error      (crc_error[1]),
    .chunk_error    (chunk_error[1]),
    .in_sync        (link_sync[1])
  );

  csm_align u_align (
    .clk                    (clk_core),
    .reset                  (core_reset),
    .scan_en                (scan_en),
    .vss                    (vss),
    .line_start             (line_start),
    .line_end               (line_end),
    .geometry_pending       (geometry_pending),
    .geometry_pending_valid (geometry_pending_valid),
    .geometry_take          (geometry_take),
    .frame_geometry_0       (frame_geometry[0]),
    .frame_geometry_1       (frame_geometry[1]),
    .frame_tag_0            (frame_tag[0]),
    .frame_tag_1            (frame_tag[1]),
    .pair_waiting           (pair_waiting),
    .pair_tag               (pair_tag),
    .frame_lag              (frame_lag)
  );

  csm_deskew u_dsk0 (
    .clk         (clk_core),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .write_valid (rx_valid[0]),
    .write_entry (rx_entry[0]),
    .read_valid  (deskew_valid[0]),
    .read_ready  (deskew_ready[0]),
    .read_entry  (deskew_entry[0]),
    .overflow    (deskew_overflow[0]),
    .mark_lost   (mark_lost[0]),
    .nearly_full (deskew_full[0])
  );

  csm_deskew u_dsk1 (
    .clk         (clk_core),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .write_valid (rx_valid[1]),
    .write_entry (rx_entry[1]),
    .read_valid  (deskew_valid[1]),
    .read_ready  (deskew_ready[1]),
    .read_entry  (deskew_entry[1]),
    .overflow    (deskew_overflow[1]),
    .mark_lost   (mark_lost[1]),
    .nearly_full (deskew_full[1])
  );

  csm_reorder u_rob0 (
    .clk           (clk_core),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .in_valid      (deskew_valid[0]),
    .in_ready      (deskew_ready[0]),
    .in_entry      (deskew_entry[0]),
    .desc_valid    (desc_valid[0]),
    .desc          (desc[0]),
    .read_valid    (read_valid[0]),
    .read_entry    (read_entry[0]),
    .read_accept   (read_accept[0]),
    .read_data     (read_data[0]),
    .free_valid    (free_valid[0]),
    .free_addr     (free_addr[0]),
    .desc_lost     (desc_lost[0]),
    .piece_request (piece_request[0]),
    .fifo_full     (deskew_full[0]),
    .words_used    (rob_used[0]),
    .overflow      (rob_overflow[0])
  );

  csm_reorder u_rob1 (
    .clk           (clk_core),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .in_valid      (deskew_valid[1]),
    .in_ready      (deskew_ready[1]),
    .in_entry      (deskew_entry[1]),
    .desc_valid    (desc_valid[1]),
    .desc          (desc[1]),
    .read_valid    (read_valid[1]),
    .read_entry    (read_entry[1]),
    .read_accept   (read_accept[1]),
    .read_data     (read_data[1]),
    .free_valid    (free_valid[1]),
    .free_addr     (free_addr[1]),
    .desc_lost     (desc_lost[1]),
    .piece_request (piece_request[1]),
    .fifo_full     (deskew_full[1]),
    .words_used    (rob_used[1]),
    .overflow      (rob_overflow[1])
  );

  // MERGE
  logic         pack_valid;
  logic [127:0] pack_data;
  pack_side_t   pack_side;
  logic         pack_credit;
  logic [CAUSE_W-1:0] abort_request;

  always_comb begin
    abort_request = '0;
    abort_request[CAUSE_ROB_OVERFLOW_0] = rob_overflow[0];
    abort_request[CAUSE_ROB_OVERFLOW_1] = rob_overflow[1];
    abort_request[CAUSE_DESKEW_OVERFLOW_0] = deskew_overflow[0];
    abort_request[CAUSE_DESKEW_OVERFLOW_1] = deskew_overflow[1];
    abort_request[CAUSE_FRAME_LAG] = frame_lag;
  end

  csm_merge #(
    .DESC_ENTRIES (DESC_ENTRIES)
  ) u_merge (
    .clk           (clk_core),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .desc_valid    (desc_valid),
    .desc_0        (desc[0]),
    .desc_1        (desc[1]),
    .read_valid    (read_valid),
    .read_entry_0  (read_entry[0]),
    .read_entry_1  (read_entry[1]),
    .read_accept   (read_accept),
    .read_data_0   (read_data[0]),
    .read_data_1   (read_data[1]),
    .free_valid    (free_valid),
    .desc_lost     (desc_lost),
    .piece_request (piece_request),
    .free_addr_0   (free_addr[0]),
    .free_addr_1   (free_addr[1]),
    .pack_valid    (pack_valid),
    .pack_data     (pack_data),
    .pack_side     (pack_side),
    .pack_credit   (pack_credit),
    .vss           (vss),
    .mark_lost     (mark_lost),
    .pair_waiting  (pair_waiting),
    .pair_tag      (pair_tag),
    .abort_request (abort_request),
    .chunk_error   (chunk_error),
    .abort         (abort),
    .abort_cause   (abort_cause),
    .frame_done    (frame_done),
    .frame_active  (frame_active),
    .desc_used_0   (desc_used[0]),
    .desc_used_1   (desc_used[1])
  );

  // OUTPUT PATH
  logic         packed_valid;
  logic         packed_ready;
  logic [127:0] packed_data;
  logic         framed_valid;
  logic         framed_ready;
  logic [127:0] framed_data;
  logic         coded_valid;
  logic         coded_ready;
  logic [127:0] coded_data;

  csm_packer u_pack (
    .clk       (clk_core),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .in_valid  (pack_valid),
    .in_data   (pack_data),
    .in_side   (pack_side),
    .credit    (pack_credit),
    .out_valid (packed_valid),
    .out_ready (packed_ready),
    .out_data  (packed_data)
  );

  csm_framer u_frame (
    .clk                (clk_core),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .in_valid           (packed_valid),
    .in_ready           (packed_ready),
    .in_data            (packed_data),
    .slot_pending       (slot_pending),
    .slot_pending_valid (slot_pending_valid),
    .slot_take          (slot_take),
    .out_valid          (framed_valid),
    .out_ready          (framed_ready),
    .out_data           (framed_data)
  );

  csm_fec u_fec (
    .clk       (clk_core),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .in_valid  (framed_valid),
    .in_ready  (framed_ready),
    .in_data   (framed_data),
    .out_valid (coded_valid),
    .out_ready (coded_ready),
    .out_data  (coded_data)
  );

  csm_out u_out (
    .clk       (clk_core),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .in_valid  (coded_valid),
    .in_ready  (coded_ready),
    .in_data   (coded_data),
    .pcs_data  (pcs_data),
    .pcs_valid (pcs_valid),
    .pcs_ready (pcs_ready)
  );

  // REGISTER PORT
  logic        request_level;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_wdata;
  logic        acknowledge_level;
  logic [31:0] acknowledge_rdata;

  csm_reg_if u_regif (
    .clk               (clk_reg),
    .reset             (reg_reset),
    .scan_en           (scan_en),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .request_level     (request_level),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .acknowledge_level (acknowledge_level),
    .acknowledge_rdata (acknowledge_rdata)
  );

  csm_regs u_regs (
    .clk                    (clk_core),
    .reset                  (core_reset),
    .handshake_reset        (handshake_reset),
    .scan_en                (scan_en),
    .request_level          (request_level),
    .request_write          (request_write),
    .request_address        (request_address),
    .request_wdata          (request_wdata),
    .acknowledge_level      (acknowledge_level),
    .acknowledge_rdata      (acknowledge_rdata),
    .enable                 (enable),
    .geometry_pending       (geometry_pending),
    .geometry_pending_valid (geometry_pending_valid),
    .geometry_take          (geometry_take),
    .slot_pending           (slot_pending),
    .slot_pending_valid     (slot_pending_valid),
    .slot_take              (slot_take),
    .ecc_fixed              (ecc_fixed),
    .ecc_fatal              (ecc_fatal),
    .crc_error              (crc_error),
    .abort                  (abort),
    .abort_cause            (abort_cause),
    .frame_done             (frame_done),
    .frame_active           (frame_active),
    .link_sync              (link_sync),
    .rob_used_0             (rob_used[0]),
    .rob_used_1             (rob_used[1]),
    .desc_used_0            (desc_used[0]),
    .desc_used_1            (desc_used[1]),
    .stat_frame_active      (stat_frame_active),
    .stat_link_sync         (stat_link_sync),
    .stat_abort             (stat_abort),
    .stat_error             (stat_error)
  );

endmodule
