// ============================================================================
// rsc_merge.sv : M0 to M2, slice returns to the tx_ and desc_ ports
// ============================================================================

module rsc_merge
  import rsc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        port_rst_n,
  input  logic [SLICES-1:0]           sl_tx_req,
  input  logic [SLICES*8-1:0]         sl_tx_req_beats,
  output logic [SLICES-1:0]           sl_tx_grant,
  output logic [SLICES-1:0]           sl_tx_stop,
  input  logic [SLICES-1:0]           sl_tx_valid,
  input  logic [SLICES*DATA_W-1:0]    sl_tx_data,
  input  logic [SLICES*KEEP_W-1:0]    sl_tx_keep,
  input  logic [SLICES-1:0]           sl_tx_last,
  input  logic [SLICES*TX_USER_W-1:0] sl_tx_user,
  input  logic [SLICES-1:0]           sl_desc_valid,
  input  logic [SLICES*DESC_W-1:0]    sl_desc_data,
  output logic [SLICES-1:0]           sl_desc_credit,
  input  logic                        cans_valid,
  input  logic [DESC_W-1:0]           cans_data,
  output logic                        cans_ready,
  output logic                        cmp_valid,
  output logic [QUEUE_W-1:0]          cmp_queue,
  input  logic                        cmp_hold,
  output logic [DATA_W-1:0]           tx_tdata,
  output logic [KEEP_W-1:0]           tx_tkeep,
  output logic                        tx_tlast,
  output logic [TX_USER_W-1:0]        tx_tuser,
  output logic                        tx_tvalid,
  input  logic                        tx_tready,
  output logic [DESC_W-1:0]           desc_tdata,
  output logic                        desc_tvalid,
  input  logic                        desc_tready,
  input  logic                        scan_en,
  input  logic                        test_mode
);

  // width of a count of one slice's beats in the tx_ buffer and port register (up to 5)
  localparam int HELD_W = 3;

  logic                     test_en;
  logic [SLICES*HELD_W-1:0] held_stay;
  logic [SLICES-1:0]        beat_slice;
  logic [SLICES-1:0]        desc_slice;
  logic [SLICES-1:0]        land_slice;
  logic                     land_open;
  logic [SLOT_W-3:0]        land_slot;
  logic [2:0]               open_need;

  assign test_en = scan_en | test_mode;

  rsc_merge_tx #(
    .HELD_W (HELD_W)
  ) u_tx (
    .clk             (clk),
    .rst_n           (rst_n),
    .port_rst_n      (port_rst_n),
    .test_en         (test_en),
    .sl_tx_req       (sl_tx_req),
    .sl_tx_req_beats (sl_tx_req_beats),
    .sl_tx_grant     (sl_tx_grant),
    .sl_tx_stop      (sl_tx_stop),
    .sl_tx_valid     (sl_tx_valid),
    .sl_tx_data      (sl_tx_data),
    .sl_tx_keep      (sl_tx_keep),
    .sl_tx_last      (sl_tx_last),
    .sl_tx_user      (sl_tx_user),
    .land_slice      (land_slice),
    .land_open       (land_open),
    .land_slot       (land_slot),
    .open_need       (open_need),
    .desc_slice      (desc_slice),
    .desc_tready     (desc_tready),
    .held_stay       (held_stay),
    .beat_slice      (beat_slice),
    .tx_tdata        (tx_tdata),
    .tx_tkeep        (tx_tkeep),
    .tx_tlast        (tx_tlast),
    .tx_tuser        (tx_tuser),
    .tx_tvalid       (tx_tvalid),
    .tx_tready       (tx_tready)
  );

  rsc_merge_desc #(
    .HELD_W (HELD_W)
  ) u_desc (
    .clk            (clk),
    .rst_n          (rst_n),
    .port_rst_n     (port_rst_n),
    .test_en        (test_en),
    .sl_desc_valid  (sl_desc_valid),
    .sl_desc_data   (sl_desc_data),
    .sl_desc_credit (sl_desc_credit),
    .held_stay      (held_stay),
    .beat_slice     (beat_slice),
    .tx_tready      (tx_tready),
    .desc_slice     (desc_slice),
    .land_slice     (land_slice),
    .land_open      (land_open),
    .land_slot      (land_slot),
    .open_need      (open_need),
    .cans_valid     (cans_valid),
    .cans_data      (cans_data),
    .cans_ready     (cans_ready),
    .cmp_valid      (cmp_valid),
    .cmp_queue      (cmp_queue),
    .cmp_hold       (cmp_hold),
    .desc_tdata     (desc_tdata),
    .desc_tvalid    (desc_tvalid),
    .desc_tready    (desc_tready)
  );

endmodule
