// ============================================================================
// rsc_top.sv : Tyrannulet-RSC top level
// ============================================================================

module rsc_top
  import rsc_pkg::*;
(
  input  logic                 clk,
  input  logic                 tb_clk,
  input  logic                 rst_n,
  input  logic                 tb_rst_n,

  input  logic [DATA_W-1:0]    rx_tdata,
  input  logic [KEEP_W-1:0]    rx_tkeep,
  input  logic                 rx_tlast,
  input  logic [RX_USER_W-1:0] rx_tuser,
  input  logic                 rx_tvalid,
  output logic                 rx_tready,

  output logic [DATA_W-1:0]    tx_tdata,
  output logic [KEEP_W-1:0]    tx_tkeep,
  output logic                 tx_tlast,
  output logic [TX_USER_W-1:0] tx_tuser,
  output logic                 tx_tvalid,
  input  logic                 tx_tready,

  output logic [DESC_W-1:0]    desc_tdata,
  output logic                 desc_tvalid,
  input  logic                 desc_tready,

  output logic [IRQ_W-1:0]     irq_tdata,
  output logic                 irq_tvalid,
  input  logic                 irq_tready,

  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [32:0]          scan_in,
  output logic [32:0]          scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic clk_rst_n;
  logic tb_clk_rst_n;

  rsc_sync u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (clk_rst_n)
  );

  rsc_sync u_tb_rst_sync (
    .clk (tb_clk),
    .d   (tb_rst_n),
    .q   (tb_clk_rst_n)
  );

  // The synchroniser's output clears only the port valid and ready
  // registers. The units take a registered copy, so that each port falls at
  // the edge at which the logic behind it enters reset. The slices take
  // their copy through the spine registers and register it once more, so
  // they enter reset one edge after the units and leave it at the same edge.
  // The units therefore never take a beat, credit or descriptor that a slice
  // made before its reset, however short the pulse.
  logic lag_rst_n;
  logic unit_rst_n;
  logic timebase_rst_n;
  logic ingress_rst_n;
  logic steer_rst_n;
  logic config_rst_n;
  logic merge_rst_n;
  logic intmod_rst_n;

  always_ff @(posedge clk)
    lag_rst_n <= clk_rst_n;

  // Each unit takes a copy of its own, placed among its registers, because
  // one register across the die cost a cycle's worth of buffers. keep stops
  // synthesis from merging the copies again.
  (* keep *) always_ff @(posedge clk) unit_rst_n     <= clk_rst_n & lag_rst_n;
  (* keep *) always_ff @(posedge clk) timebase_rst_n <= clk_rst_n & lag_rst_n;
  (* keep *) always_ff @(posedge clk) ingress_rst_n  <= clk_rst_n & lag_rst_n;
  (* keep *) always_ff @(posedge clk) steer_rst_n    <= clk_rst_n & lag_rst_n;
  (* keep *) always_ff @(posedge clk) config_rst_n   <= clk_rst_n & lag_rst_n;
  (* keep *) always_ff @(posedge clk) merge_rst_n    <= clk_rst_n & lag_rst_n;
  (* keep *) always_ff @(posedge clk) intmod_rst_n   <= clk_rst_n & lag_rst_n;

  // ---------------------------------------------------------------------------
  // Post-reset sweep
  // ---------------------------------------------------------------------------
  localparam int SWEEP_CYCLES = 256;

  logic [7:0] sweep_count;
  logic       sweep_done;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      sweep_count <= '0;
      sweep_done  <= 1'b0;
    end else if (!sweep_done) begin
      sweep_count <= sweep_count + 8'd1;
      sweep_done  <= sweep_count == 8'(SWEEP_CYCLES - 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Time base
  // ---------------------------------------------------------------------------
  logic [TIME_W-1:0]      time_us;
  logic [3:0][TIME_W-1:0] bank_time;

  rsc_timebase u_timebase (
    .tb_clk    (tb_clk),
    .tb_rst_n  (tb_clk_rst_n),
    .clk       (clk),
    .rst_n     (timebase_rst_n),
    .time_us   (time_us),
    .time_copy (bank_time)
  );

  // ---------------------------------------------------------------------------
  // Ingress and steer
  // ---------------------------------------------------------------------------
  logic              ing_valid;
  logic              ing_ready;
  logic              ing_first;
  logic              ing_last;
  logic [DATA_W-1:0] ing_data;
  logic [KEEP_W-1:0] ing_keep;
  logic [INFO_W-1:0] ing_info;

  rsc_ingress u_ingress (
    .clk        (clk),
    .rst_n      (ingress_rst_n),
    .port_rst_n (clk_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .rx_tdata   (rx_tdata),
    .rx_tkeep   (rx_tkeep),
    .rx_tlast   (rx_tlast),
    .rx_tuser   (rx_tuser),
    .rx_tvalid  (rx_tvalid),
    .rx_tready  (rx_tready),
    .sweep_done (sweep_done),
    .ing_valid  (ing_valid),
    .ing_ready  (ing_ready),
    .ing_first  (ing_first),
    .ing_last   (ing_last),
    .ing_data   (ing_data),
    .ing_keep   (ing_keep),
    .ing_info   (ing_info)
  );

  logic              creq_valid;
  logic [REQ_W-1:0]  creq_data;
  logic              creq_ready;
  logic [3:0]        sl_valid;
  logic              sl_first;
  logic              sl_last;
  logic [DATA_W-1:0] sl_data;
  logic [KEEP_W-1:0] sl_keep;
  logic [INFO_W-1:0] sl_info;
  logic [3:0]        sl_credit;

  rsc_steer u_steer (
    .clk        (clk),
    .rst_n      (steer_rst_n),
    .ing_valid  (ing_valid),
    .ing_ready  (ing_ready),
    .ing_first  (ing_first),
    .ing_last   (ing_last),
    .ing_data   (ing_data),
    .ing_keep   (ing_keep),
    .ing_info   (ing_info),
    .creq_valid (creq_valid),
    .creq_data  (creq_data),
    .creq_ready (creq_ready),
    .sl_valid   (sl_valid),
    .sl_first   (sl_first),
    .sl_last    (sl_last),
    .sl_data    (sl_data),
    .sl_keep    (sl_keep),
    .sl_info    (sl_info),
    .sl_credit  (sl_credit)
  );

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------
  logic                  cans_valid;
  logic [DESC_W-1:0]     cans_data;
  logic                  cans_ready;
  logic                  cfg_valid;
  logic [CFG_ADDR_W-1:0] cfg_addr;
  logic [CFG_DATA_W-1:0] cfg_data;
  logic                  mreq_valid;
  logic                  mreq_write;
  logic [QUEUE_W-1:0]    mreq_queue;
  logic [31:0]           mreq_data;
  logic                  mreq_ready;
  logic                  mrsp_valid;
  logic [MOD_W-1:0]      mrsp_data;

  rsc_config u_config (
    .clk        (clk),
    .rst_n      (config_rst_n),
    .creq_valid (creq_valid),
    .creq_data  (creq_data),
    .creq_ready (creq_ready),
    .cans_valid (cans_valid),
    .cans_data  (cans_data),
    .cans_ready (cans_ready),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .mreq_valid (mreq_valid),
    .mreq_write (mreq_write),
    .mreq_queue (mreq_queue),
    .mreq_data  (mreq_data),
    .mreq_ready (mreq_ready),
    .mrsp_valid (mrsp_valid),
    .mrsp_data  (mrsp_data)
  );

  // ---------------------------------------------------------------------------
  // Spine registers toward the slices
  // ---------------------------------------------------------------------------
  // One copy sits at each end of the spine: west for u_slice0 and u_slice2,
  // east for u_slice1 and u_slice3. The copies are kept apart in synthesis,
  // which would otherwise merge them.
  logic [1:0]                 slice_rst_n;
  logic [1:0]                 slice_cfg_valid;
  logic [1:0][CFG_ADDR_W-1:0] slice_cfg_addr;
  logic [1:0][CFG_DATA_W-1:0] slice_cfg_data;
  logic [1:0][TIME_W-1:0]     slice_time_us;

  for (genvar side = 0; side < 2; side++) begin : gen_side
    (* keep *)
    always_ff @(posedge clk) begin
      slice_rst_n[side]    <= clk_rst_n;
      slice_cfg_addr[side] <= cfg_addr;
      slice_cfg_data[side] <= cfg_data;
      slice_time_us[side]  <= time_us;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!unit_rst_n) begin
        slice_cfg_valid[side] <= 1'b0;
      end else begin
        slice_cfg_valid[side] <= cfg_valid;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slices
  // ---------------------------------------------------------------------------
  logic [3:0]                 tx_req;
  logic [3:0][7:0]            tx_req_beats;
  logic [3:0]                 tx_grant;
  logic [3:0]                 tx_stop;
  logic [3:0]                 tx_valid;
  logic [3:0][DATA_W-1:0]     tx_data;
  logic [3:0][KEEP_W-1:0]     tx_keep;
  logic [3:0]                 tx_last;
  logic [3:0][TX_USER_W-1:0]  tx_user;
  logic [3:0]                 desc_valid;
  logic [3:0][DESC_W-1:0]     desc_data;
  logic [3:0]                 desc_credit;
  logic [3:0][TX_USER_W-1:0]  tx_user_live;
  logic [3:0][DESC_W-1:0]     desc_data_live;

  rsc_slice u_slice0 (
    .clk          (clk),
    .rst_n        (slice_rst_n[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:0]),
    .scan_out     (scan_out[7:0]),
    .in_valid     (sl_valid[0]),
    .in_first     (sl_first),
    .in_last      (sl_last),
    .in_data      (sl_data),
    .in_keep      (sl_keep),
    .in_info      (sl_info),
    .in_credit    (sl_credit[0]),
    .cfg_valid    (slice_cfg_valid[0]),
    .cfg_addr     (slice_cfg_addr[0]),
    .cfg_data     (slice_cfg_data[0]),
    .time_us      (slice_time_us[0]),
    .tx_req       (tx_req[0]),
    .tx_req_beats (tx_req_beats[0]),
    .tx_grant     (tx_grant[0]),
    .tx_stop      (tx_stop[0]),
    .tx_valid     (tx_valid[0]),
    .tx_data      (tx_data[0]),
    .tx_keep      (tx_keep[0]),
    .tx_last      (tx_last[0]),
    .tx_user      (tx_user[0]),
    .desc_valid   (desc_valid[0]),
    .desc_data    (desc_data[0]),
    .desc_credit  (desc_credit[0])
  );

  rsc_slice u_slice1 (
    .clk          (clk),
    .rst_n        (slice_rst_n[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[15:8]),
    .scan_out     (scan_out[15:8]),
    .in_valid     (sl_valid[1]),
    .in_first     (sl_first),
    .in_last      (sl_last),
    .in_data      (sl_data),
    .in_keep      (sl_keep),
    .in_info      (sl_info),
    .in_credit    (sl_credit[1]),
    .cfg_valid    (slice_cfg_valid[1]),
    .cfg_addr     (slice_cfg_addr[1]),
    .cfg_data     (slice_cfg_data[1]),
    .time_us      (slice_time_us[1]),
    .tx_req       (tx_req[1]),
    .tx_req_beats (tx_req_beats[1]),
    .tx_grant     (tx_grant[1]),
    .tx_stop      (tx_stop[1]),
    .tx_valid     (tx_valid[1]),
    .tx_data      (tx_data[1]),
    .tx_keep      (tx_keep[1]),
    .tx_last      (tx_last[1]),
    .tx_user      (tx_user[1]),
    .desc_valid   (desc_valid[1]),
    .desc_data    (desc_data[1]),
    .desc_credit  (desc_credit[1])
  );

  rsc_slice u_slice2 (
    .clk          (clk),
    .rst_n        (slice_rst_n[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[23:16]),
    .scan_out     (scan_out[23:16]),
    .in_valid     (sl_valid[2]),
    .in_first     (sl_first),
    .in_last      (sl_last),
    .in_data      (sl_data),
    .in_keep      (sl_keep),
    .in_info      (sl_info),
    .in_credit    (sl_credit[2]),
    .cfg_valid    (slice_cfg_valid[0]),
    .cfg_addr     (slice_cfg_addr[0]),
    .cfg_data     (slice_cfg_data[0]),
    .time_us      (slice_time_us[0]),
    .tx_req       (tx_req[2]),
    .tx_req_beats (tx_req_beats[2]),
    .tx_grant     (tx_grant[2]),
    .tx_stop      (tx_stop[2]),
    .tx_valid     (tx_valid[2]),
    .tx_data      (tx_data[2]),
    .tx_keep      (tx_keep[2]),
    .tx_last      (tx_last[2]),
    .tx_user      (tx_user[2]),
    .desc_valid   (desc_valid[2]),
    .desc_data    (desc_data[2]),
    .desc_credit  (desc_credit[2])
  );

  rsc_slice u_slice3 (
    .clk          (clk),
    .rst_n        (slice_rst_n[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[31:24]),
    .scan_out     (scan_out[31:24]),
    .in_valid     (sl_valid[3]),
    .in_first     (sl_first),
    .in_last      (sl_last),
    .in_data      (sl_data),
    .in_keep      (sl_keep),
    .in_info      (sl_info),
    .in_credit    (sl_credit[3]),
    .cfg_valid    (slice_cfg_valid[1]),
    .cfg_addr     (slice_cfg_addr[1]),
    .cfg_data     (slice_cfg_data[1]),
    .time_us      (slice_time_us[1]),
    .tx_req       (tx_req[3]),
    .tx_req_beats (tx_req_beats[3]),
    .tx_grant     (tx_grant[3]),
    .tx_stop      (tx_stop[3]),
    .tx_valid     (tx_valid[3]),
    .tx_data      (tx_data[3]),
    .tx_keep      (tx_keep[3]),
    .tx_last      (tx_last[3]),
    .tx_user      (tx_user[3]),
    .desc_valid   (desc_valid[3]),
    .desc_data    (desc_data[3]),
    .desc_credit  (desc_credit[3])
  );

  // the tb_clk chain holds no slice segment
  assign scan_out[32] = 1'b0;

  // ---------------------------------------------------------------------------
  // Slice outputs that carry data
  // ---------------------------------------------------------------------------
  // The slice ties the tx_user and desc_data bits that none of its fields
  // use to zero, and its timing view has no arc for those pins, so no top
  // register may read them. SLICE_WAYS must equal the slice's WAYS, which
  // sets how many bits of a slot's way field are used.
  localparam int SLICE_WAYS  = 4;
  localparam int WAY_FIELD_W = SLOT_W - SET_W - 2;
  localparam int WAY_USED_W  = $clog2(SLICE_WAYS);
  localparam int LANE_W      = $clog2(KEEP_W);

  function automatic logic [TX_USER_W-1:0] tx_user_mask();
    logic [TX_USER_W-1:0] mask;
    mask = '0;
    mask[TXU_KIND +: 2]                                       = '1;
    mask[TXU_SLOT +: WAY_USED_W]                              = '1;
    mask[TXU_SLOT + WAY_FIELD_W +: SET_W]                     = '1;
    mask[TXU_QUEUE +: QUEUE_W]                                = '1;
    mask[TXU_ADDR + LANE_W +: TXU_WINDOW - TXU_ADDR - LANE_W] = '1;
    mask[TXU_WINDOW +: TX_USER_W - TXU_WINDOW]                = '1;
    return mask;
  endfunction

  function automatic logic [DESC_W-1:0] desc_data_mask();
    logic [DESC_W-1:0] mask;
    mask = '0;
    mask[DSC_KIND +: $clog2(DESC_SINGLE + 1)] = '1;
    mask[DSC_CAUSE +: $bits(CAUSE_PSH)]       = '1;
    mask[DSC_SLOT +: WAY_USED_W]              = '1;
    mask[DSC_SLOT + WAY_FIELD_W +: SET_W]     = '1;
    mask[DSC_QUEUE +: QUEUE_W]                = '1;
    mask[DSC_LENGTH +: ENT_SEGS - ENT_OFFSET] = '1;
    mask[DSC_SEGS +: ENT_OPEN - ENT_SEGS]     = '1;
    mask[DSC_SEQ +: ENT_ACK - ENT_SEQ]        = '1;
    mask[DSC_ACK +: ENT_ACK - ENT_SEQ]        = '1;
    return mask;
  endfunction

  localparam logic [TX_USER_W-1:0] TX_USER_MASK   = tx_user_mask();
  localparam logic [DESC_W-1:0]    DESC_DATA_MASK = desc_data_mask();

  for (genvar s = 0; s < SLICES; s++) begin : gen_live
    assign tx_user_live[s]   = tx_user[s] & TX_USER_MASK;
    assign desc_data_live[s] = desc_data[s] & DESC_DATA_MASK;
  end

  // Simulation only: a slice with more ways than SLICE_WAYS, or one that
  // fills a bit that the masks drop, stops the bench here.
  always_ff @(posedge clk) begin
    if (unit_rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        if (tx_valid[s])
          assert ((tx_user[s] & ~TX_USER_MASK) == '0);
        if (desc_valid[s])
          assert ((desc_data[s] & ~DESC_DATA_MASK) == '0);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Merge and interrupt moderation
  // ---------------------------------------------------------------------------
  logic               cmp_valid;
  logic [QUEUE_W-1:0] cmp_queue;
  logic               cmp_hold;

  rsc_merge u_merge (
    .clk             (clk),
    .rst_n           (merge_rst_n),
    .port_rst_n      (clk_rst_n),
    .sl_tx_req       (tx_req),
    .sl_tx_req_beats (tx_req_beats),
    .sl_tx_grant     (tx_grant),
    .sl_tx_stop      (tx_stop),
    .sl_tx_valid     (tx_valid),
    .sl_tx_data      (tx_data),
    .sl_tx_keep      (tx_keep),
    .sl_tx_last      (tx_last),
    .sl_tx_user      (tx_user_live),
    .sl_desc_valid   (desc_valid),
    .sl_desc_data    (desc_data_live),
    .sl_desc_credit  (desc_credit),
    .cans_valid      (cans_valid),
    .cans_data       (cans_data),
    .cans_ready      (cans_ready),
    .cmp_valid       (cmp_valid),
    .cmp_queue       (cmp_queue),
    .cmp_hold        (cmp_hold),
    .tx_tdata        (tx_tdata),
    .tx_tkeep        (tx_tkeep),
    .tx_tlast        (tx_tlast),
    .tx_tuser        (tx_tuser),
    .tx_tvalid       (tx_tvalid),
    .tx_tready       (tx_tready),
    .desc_tdata      (desc_tdata),
    .desc_tvalid     (desc_tvalid),
    .desc_tready     (desc_tready),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  rsc_intmod u_intmod (
    .clk        (clk),
    .rst_n      (intmod_rst_n),
    .port_rst_n (clk_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .bank_time  (bank_time),
    .cmp_valid  (cmp_valid),
    .cmp_queue  (cmp_queue),
    .cmp_hold   (cmp_hold),
    .mreq_valid (mreq_valid),
    .mreq_write (mreq_write),
    .mreq_queue (mreq_queue),
    .mreq_data  (mreq_data),
    .mreq_ready (mreq_ready),
    .mrsp_valid (mrsp_valid),
    .mrsp_data  (mrsp_data),
    .irq_tdata  (irq_tdata),
    .irq_tvalid (irq_tvalid),
    .irq_tready (irq_tready)
  );

endmodule
