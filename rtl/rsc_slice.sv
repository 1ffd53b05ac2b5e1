// ============================================================================
// rsc_slice.sv : hardened coalescing slice
// ============================================================================

module rsc_slice
  import rsc_pkg::*;
#(
  parameter int WAYS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  scan_en,
  input  logic                  test_mode,
  // chains are stitched at layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]            scan_out,

  input  logic                  in_valid,
  input  logic                  in_first,
  input  logic                  in_last,
  input  logic [DATA_W-1:0]     in_data,
  input  logic [KEEP_W-1:0]     in_keep,
  input  logic [INFO_W-1:0]     in_info,
  output logic                  in_credit,

  input  logic                  cfg_valid,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [CFG_DATA_W-1:0] cfg_data,
  input  logic [TIME_W-1:0]     time_us,

  output logic                  tx_req,
  output logic [7:0]            tx_req_beats,
  input  logic                  tx_grant,
  input  logic                  tx_stop,
  output logic                  tx_valid,
  output logic [DATA_W-1:0]     tx_data,
  output logic [KEEP_W-1:0]     tx_keep,
  output logic                  tx_last,
  output logic [TX_USER_W-1:0]  tx_user,

  output logic                  desc_valid,
  output logic [DESC_W-1:0]     desc_data,
  input  logic                  desc_credit
);

  // The control queue must hold one entry for every packet that the input
  // queue can hold, because lookups run ahead of the aligner by that much.
  localparam int CTL_DEPTH = 12;

  typedef struct packed {
    logic [1:0]           kind;
    logic [5:0]           rot;
    logic [7:0]           hdr_len;
    logic [15:0]          offset;
    logic [15:0]          pay_len;
    logic [7:0]           beats;
    logic [TX_USER_W-1:0] user;
  } control_t;

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Reset and time
  // ---------------------------------------------------------------------------
  logic              reset_n;
  logic [TIME_W-1:0] time_now;

  always_ff @(posedge clk) begin
    reset_n  <= rst_n;
    time_now <= time_us;
  end

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------
  logic [13:0] hold_us;
  logic [5:0]  idle;
  logic [2:0]  idle_shift;
  logic [15:0] byte_limit;
  logic [5:0]  seg_limit;
  logic        coalesce_en;
  logic        flush_all;

  rsc_slice_cfg u_cfg (
    .clk         (clk),
    .rst_n       (reset_n),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .hold_us     (hold_us),
    .idle        (idle),
    .idle_shift  (idle_shift),
    .byte_limit  (byte_limit),
    .seg_limit   (seg_limit),
    .coalesce_en (coalesce_en),
    .flush_all   (flush_all)
  );

  // ---------------------------------------------------------------------------
  // Input queue
  // ---------------------------------------------------------------------------
  logic              hdr_valid;
  logic [INFO_W-1:0] hdr_info;
  logic              hdr_pop;
  logic              beat_valid;
  logic [DATA_W-1:0] beat_data;
  logic [KEEP_W-1:0] beat_keep;
  logic              beat_last;
  logic              beat_pop;

  rsc_inq u_inq (
    .clk        (clk),
    .rst_n      (reset_n),
    .in_valid   (in_valid),
    .in_first   (in_first),
    .in_last    (in_last),
    .in_data    (in_data),
    .in_keep    (in_keep),
    .in_info    (in_info),
    .in_credit  (in_credit),
    .hdr_valid  (hdr_valid),
    .hdr_info   (hdr_info),
    .hdr_pop    (hdr_pop),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_keep  (beat_keep),
    .beat_last  (beat_last),
    .beat_pop   (beat_pop),
    .scan_en    (scan_en),
    .test_mode  (test_mode)
  );

  // ---------------------------------------------------------------------------
  // Lookup
  // ---------------------------------------------------------------------------
  logic                 act_valid;
  logic                 act_open;
  control_t             act;
  logic                 d0_valid;
  logic [DESC_W-1:0]    d0_data;
  logic                 d1_valid;
  logic [DESC_W-1:0]    d1_data;
  logic [3:0]           desc_free;

  rsc_lookup #(
    .WAYS (WAYS)
  ) u_lookup (
    .clk         (clk),
    .rst_n       (reset_n),
    .hdr_valid   (hdr_valid),
    .hdr_info    (hdr_info),
    .hdr_pop     (hdr_pop),
    .hold_us     (hold_us),
    .idle        (idle),
    .idle_shift  (idle_shift),
    .byte_limit  (byte_limit),
    .seg_limit   (seg_limit),
    .coalesce_en (coalesce_en),
    .flush_all   (flush_all),
    .time_us     (time_now),
    .desc_free   (desc_free),
    .act_valid   (act_valid),
    .act_open    (act_open),
    .act_kind    (act.kind),
    .act_user    (act.user),
    .act_rot     (act.rot),
    .act_hdr_len (act.hdr_len),
    .act_offset  (act.offset),
    .act_pay_len (act.pay_len),
    .act_beats   (act.beats),
    .d0_valid    (d0_valid),
    .d0_data     (d0_data),
    .d1_valid    (d1_valid),
    .d1_data     (d1_data)
  );

  // ---------------------------------------------------------------------------
  // Control queue
  // ---------------------------------------------------------------------------
  logic     ctl_valid;
  logic     ctl_ready;
  control_t ctl;

  rsc_slice_ctlq #(
    .WIDTH ($bits(control_t)),
    .DEPTH (CTL_DEPTH)
  ) u_ctlq (
    .clk        (clk),
    .rst_n      (reset_n),
    .push       (act_valid),
    .push_data  (act),
    .head_valid (ctl_valid),
    .head_data  (ctl),
    .pop        (ctl_valid && ctl_ready),
    .scan_en    (scan_en),
    .test_mode  (test_mode)
  );

  // ---------------------------------------------------------------------------
  // Aligner
  // ---------------------------------------------------------------------------
  logic                 align_ready;
  logic                 ab_valid;
  logic                 ab_ready;
  logic [DATA_W-1:0]    ab_data;
  logic [KEEP_W-1:0]    ab_keep;
  logic                 ab_last;
  logic [TX_USER_W-1:0] ab_user;

  assign beat_pop = beat_valid && align_ready;

  rsc_aligner u_aligner (
    .clk         (clk),
    .rst_n       (reset_n),
    .ctl_valid   (ctl_valid),
    .ctl_ready   (ctl_ready),
    .ctl_kind    (ctl.kind),
    .ctl_rot     (ctl.rot),
    .ctl_hdr_len (ctl.hdr_len),
    .ctl_offset  (ctl.offset),
    .ctl_pay_len (ctl.pay_len),
    .ctl_beats   (ctl.beats),
    .ctl_user    (ctl.user),
    .in_valid    (beat_valid),
    .in_ready    (align_ready),
    .in_data     (beat_data),
    .in_keep     (beat_keep),
    .in_last     (beat_last),
    .out_valid   (ab_valid),
    .out_ready   (ab_ready),
    .out_data    (ab_data),
    .out_keep    (ab_keep),
    .out_last    (ab_last),
    .out_user    (ab_user),
    .scan_en     (scan_en),
    .test_mode   (test_mode)
  );

  // ---------------------------------------------------------------------------
  // Output queues
  // ---------------------------------------------------------------------------
  rsc_outq u_outq (
    .clk          (clk),
    .rst_n        (reset_n),
    .act_valid    (act_valid),
    .act_open     (act_open),
    .act_beats    (act.beats),
    .act_slot     (act.user[TXU_SLOT +: SLOT_W-2]),
    .d0_valid     (d0_valid),
    .d0_data      (d0_data),
    .d1_valid     (d1_valid),
    .d1_data      (d1_data),
    .desc_free    (desc_free),
    .ab_valid     (ab_valid),
    .ab_ready     (ab_ready),
    .ab_data      (ab_data),
    .ab_keep      (ab_keep),
    .ab_last      (ab_last),
    .ab_user      (ab_user),
    .tx_req       (tx_req),
    .tx_req_beats (tx_req_beats),
    .tx_grant     (tx_grant),
    .tx_stop      (tx_stop),
    .tx_valid     (tx_valid),
    .tx_data      (tx_data),
    .tx_keep      (tx_keep),
    .tx_last      (tx_last),
    .tx_user      (tx_user),
    .desc_valid   (desc_valid),
    .desc_data    (desc_data),
    .desc_credit  (desc_credit),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

endmodule
