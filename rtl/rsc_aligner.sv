// ============================================================================
// rsc_aligner.sv : two-level byte rotator and buffer line merge
// ============================================================================

module rsc_aligner
  import rsc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 ctl_valid,
  output logic                 ctl_ready,
  input  logic [1:0]           ctl_kind,
  input  logic [5:0]           ctl_rot,
  input  logic [7:0]           ctl_hdr_len,
  // The payload end follows from in_keep, and of the offset and the address
  // only the lane bits and the line bits are read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]          ctl_offset,
  input  logic [15:0]          ctl_pay_len,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]           ctl_beats,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TX_USER_W-1:0] ctl_user,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [DATA_W-1:0]    in_data,
  input  logic [KEEP_W-1:0]    in_keep,
  input  logic                 in_last,

  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [DATA_W-1:0]    out_data,
  output logic [KEEP_W-1:0]    out_keep,
  output logic                 out_last,
  output logic [TX_USER_W-1:0] out_user,

  input  logic                 scan_en,
  input  logic                 test_mode
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int COLUMNS   = 8;
  localparam int COL_K     = KEEP_W / COLUMNS;
  localparam int LANE_W    = 9;
  localparam int LANE_BITS = $clog2(KEEP_W);
  localparam int ADDR_W    = TXU_WINDOW - TXU_ADDR;
  localparam int LINE_W    = ADDR_W - LANE_BITS;
  localparam int WINDOW_W  = TX_USER_W - TXU_WINDOW;

  logic test_en;

  assign test_en = scan_en | test_mode;

  // ---------------------------------------------------------------------------
  // Packet register
  // ---------------------------------------------------------------------------
  // The control word is taken ahead of the packet's first beat, so that the
  // first beat sees registered counters and no compare on the ctl path.
  logic                 packet_valid;
  logic                 packet_load;
  logic                 packet_end;
  logic                 packet_clk;
  logic [5:0]           packet_rot;
  logic [LANE_BITS-1:0] packet_hdr_tail;
  logic [2:0]           packet_hdr_count;
  logic [1:0]           packet_skip;
  logic [7:0]           packet_lines;
  logic [LINE_W-1:0]    packet_line;
  logic [TXU_ADDR-1:0]  packet_user_low;
  logic [WINDOW_W-1:0]  packet_window;

  logic                 append;
  logic                 early;
  logic [1:0]           hdr_beats;

  assign append    = ctl_kind == KIND_APPEND;
  assign early     = ctl_offset[LANE_BITS-1:0] > ctl_hdr_len[LANE_BITS-1:0];
  assign hdr_beats = ctl_hdr_len[7:LANE_BITS];

  // Header-only beats are dropped at the input, hdr_len / 64 of them. When
  // offset mod 64 is above hdr_len mod 64, the first line is formed one beat
  // early with the last header beat as its older beat, so one fewer is dropped.
  logic       skip_beat;
  logic       beat_take;
  logic       stage0_load;
  logic       stage0_free;
  logic       line_emit;
  logic       line_final;

  assign skip_beat   = packet_skip != 2'd0;
  assign in_ready    = packet_valid && (skip_beat || stage0_free);
  assign beat_take   = in_valid && in_ready;
  assign stage0_load = beat_take && !skip_beat;
  assign packet_end  = beat_take && in_last;
  assign ctl_ready   = !packet_valid || packet_end;
  assign packet_load = ctl_valid && ctl_ready;
  assign line_emit   = packet_lines != 8'd0;
  assign line_final  = packet_lines == 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_valid     <= 1'b0;
      packet_skip      <= 2'd0;
      packet_hdr_count <= 3'd0;
      packet_lines     <= 8'd0;
    end else if (packet_load) begin
      packet_valid     <= 1'b1;
      packet_skip      <= append ? hdr_beats - 2'(early) : 2'd0;
      packet_hdr_count <= append ? 3'(hdr_beats) + 3'd1 : 3'd0;
      packet_lines     <= ctl_beats;
    end else if (beat_take) begin
      packet_valid     <= !in_last;
      packet_skip      <= packet_skip - 2'(skip_beat);
      packet_hdr_count <= packet_hdr_count - 3'(packet_hdr_count != 3'd0);
      packet_lines     <= packet_lines - 8'(stage0_load && line_emit);
    end
  end

  always_ff @(posedge clk) begin
    if (packet_load)
      packet_line <= ctl_user[TXU_ADDR + LANE_BITS +: LINE_W];
    else if (stage0_load && line_emit)
      packet_line <= packet_line + LINE_W'(1);
  end

  rsc_clock_gate u_gate_packet (
    .clk     (clk),
    .en      (packet_load),
    .test_en (test_en),
    .gclk    (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    packet_rot      <= append ? ctl_rot : 6'd0;
    packet_hdr_tail <= ctl_hdr_len[LANE_BITS-1:0];
    packet_user_low <= ctl_user[TXU_ADDR-1:0];
    packet_window   <= ctl_user[TX_USER_W-1:TXU_WINDOW];
  end

  // ---------------------------------------------------------------------------
  // Header mask
  // ---------------------------------------------------------------------------
  // packet_hdr_count is above 1 on header-only beats and 1 on the beat that
  // holds the first payload byte.
  logic [KEEP_W-1:0] header_mask;
  logic [KEEP_W-1:0] payload_keep;

  always_comb begin
    for (int lane = 0; lane < KEEP_W; lane++) begin
      header_mask[lane] = (packet_hdr_count > 3'd1) || (packet_hdr_count == 3'd1 && lane < int'(packet_hdr_tail));
    end
  end

  assign payload_keep = in_keep & ~header_mask;

  // ---------------------------------------------------------------------------
  // Stage registers
  // ---------------------------------------------------------------------------
  logic                          stage0_valid;
  logic                          stage0_move;
  logic                          stage0_clk;
  logic [KEEP_W-1:0][LANE_W-1:0] stage0_lanes;
  logic [KEEP_W-1:0][LANE_W-1:0] coarse_by1;
  logic [KEEP_W-1:0][LANE_W-1:0] coarse_by2;
  logic [KEEP_W-1:0][LANE_W-1:0] coarse_by4;
  logic [2:0]                    stage0_fine;
  logic                          stage0_last;
  logic                          stage0_emit;
  logic                          stage0_final;
  logic [TX_USER_W-1:0]          stage0_user;

  logic                          stage1_valid;
  logic                          stage1_move;
  logic                          stage1_free;
  logic                          stage1_clk;
  logic [KEEP_W-1:0][LANE_W-1:0] stage1_lanes;
  logic [KEEP_W-1:0][LANE_W-1:0] fine_by1;
  logic [KEEP_W-1:0][LANE_W-1:0] fine_by2;
  logic [KEEP_W-1:0][LANE_W-1:0] fine_by4;
  logic                          stage1_last;
  logic                          stage1_emit;
  logic                          stage1_final;
  logic [TX_USER_W-1:0]          stage1_user;

  logic                          stage2_valid;
  logic                          stage2_done;
  logic                          stage2_free;
  logic                          stage2_clk;
  logic                          stage2_last;
  logic                          stage2_emit;
  logic                          stage2_final;
  logic [TX_USER_W-1:0]          stage2_user;
  logic                          line_whole;

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------
  // A line takes the lanes below r from the beat in stage 2 and the rest from
  // the next beat of the packet, rotated out of stage 1. With r = 0 the line
  // is the stage 2 beat alone.
  assign out_valid   = stage2_valid && stage2_emit && (stage2_last || line_whole || stage1_valid);
  assign stage2_done = stage2_valid && (!stage2_emit || (out_valid && out_ready));
  assign stage2_free = !stage2_valid || stage2_done;
  assign stage1_move = stage1_valid && stage2_free;
  assign stage1_free = !stage1_valid || stage1_move;
  assign stage0_move = stage0_valid && stage1_free;
  assign stage0_free = !stage0_valid || stage0_move;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage0_valid <= stage0_load || (stage0_valid && !stage0_move);
      stage1_valid <= stage0_move || (stage1_valid && !stage1_move);
      stage2_valid <= stage1_move || (stage2_valid && !stage2_done);
    end
  end

  // ---------------------------------------------------------------------------
  // Beat sideband
  // ---------------------------------------------------------------------------
  rsc_clock_gate u_gate_stage0 (
    .clk     (clk),
    .en      (stage0_load),
    .test_en (test_en),
    .gclk    (stage0_clk)
  );

  rsc_clock_gate u_gate_stage1 (
    .clk     (clk),
    .en      (stage0_move),
    .test_en (test_en),
    .gclk    (stage1_clk)
  );

  rsc_clock_gate u_gate_stage2 (
    .clk     (clk),
    .en      (stage1_move),
    .test_en (test_en),
    .gclk    (stage2_clk)
  );

  always_ff @(posedge stage0_clk) begin
    stage0_fine  <= packet_rot[2:0];
    stage0_last  <= in_last;
    stage0_emit  <= line_emit;
    stage0_final <= line_final;
    stage0_user  <= {packet_window, packet_line, LANE_BITS'(0), packet_user_low};
  end

  always_ff @(posedge stage1_clk) begin
    stage1_last  <= stage0_last;
    stage1_emit  <= stage0_emit;
    stage1_final <= stage0_final;
    stage1_user  <= stage0_user;
  end

  always_ff @(posedge stage2_clk) begin
    stage2_last  <= stage1_last;
    stage2_emit  <= stage1_emit;
    stage2_final <= stage1_final;
    stage2_user  <= stage1_user;
  end

  // ---------------------------------------------------------------------------
  // Columns
  // ---------------------------------------------------------------------------
  // A column is eight byte lanes, each carried with its keep bit. Both levels
  // rotate in three 2:1 steps. Every select copy drives only its own column's
  // muxes, so the copies are kept apart to be placed with their columns.
  for (genvar k = 0; k < COLUMNS; k++) begin : gen_col

    logic                          gclk0;
    logic                          gclk1;
    logic                          gclk2;
    logic [COL_K-1:0][LANE_W-1:0]  lanes0;
    logic [2:0]                    coarse0;
    logic [COL_K-1:0][LANE_W-1:0]  lanes1;
    logic [5:0]                    rot1;
    logic [COL_K-1:0][LANE_W-1:0]  lanes2;
    logic [COL_K-1:0]              merge2;
    logic [COL_K-1:0]              merge_mask;

    rsc_clock_gate u_gate0 (
      .clk     (clk),
      .en      (stage0_load),
      .test_en (test_en),
      .gclk    (gclk0)
    );

    rsc_clock_gate u_gate1 (
      .clk     (clk),
      .en      (stage0_move),
      .test_en (test_en),
      .gclk    (gclk1)
    );

    rsc_clock_gate u_gate2 (
      .clk     (clk),
      .en      (stage1_move),
      .test_en (test_en),
      .gclk    (gclk2)
    );

    // input register
    always_ff @(posedge gclk0) begin
      for (int i = 0; i < COL_K; i++) begin
        lanes0[i] <= {payload_keep[k*COL_K + i], in_data[8*(k*COL_K + i) +: 8]};
      end
    end

    (* keep *)
    always_ff @(posedge gclk0) begin
      coarse0 <= packet_rot[5:3];
    end

    assign stage0_lanes[k*COL_K +: COL_K] = lanes0;

    // coarse level, by one, two and four columns
    for (genvar i = 0; i < COL_K; i++) begin : gen_coarse
      localparam int LANE = k*COL_K + i;
      assign coarse_by1[LANE] = coarse0[0] ? stage0_lanes[(LANE + KEEP_W - 1*COL_K) % KEEP_W] : stage0_lanes[LANE];
      assign coarse_by2[LANE] = coarse0[1] ? coarse_by1[(LANE + KEEP_W - 2*COL_K) % KEEP_W] : coarse_by1[LANE];
      assign coarse_by4[LANE] = coarse0[2] ? coarse_by2[(LANE + KEEP_W - 4*COL_K) % KEEP_W] : coarse_by2[LANE];
    end

    always_ff @(posedge gclk1) begin
      lanes1 <= coarse_by4[k*COL_K +: COL_K];
    end

    (* keep *)
    always_ff @(posedge gclk1) begin
      rot1 <= {coarse0, stage0_fine};
    end

    assign stage1_lanes[k*COL_K +: COL_K] = lanes1;

    // fine level, by one, two and four lanes
    for (genvar i = 0; i < COL_K; i++) begin : gen_fine
      localparam int LANE = k*COL_K + i;
      assign fine_by1[LANE] = rot1[0] ? stage1_lanes[(LANE + KEEP_W - 1) % KEEP_W] : stage1_lanes[LANE];
      assign fine_by2[LANE] = rot1[1] ? fine_by1[(LANE + KEEP_W - 2) % KEEP_W] : fine_by1[LANE];
      assign fine_by4[LANE] = rot1[2] ? fine_by2[(LANE + KEEP_W - 4) % KEEP_W] : fine_by2[LANE];
    end

    // lanes below r come from the older beat
    /* verilator lint_off CMPCONST */
    for (genvar i = 0; i < COL_K; i++) begin : gen_mask
      assign merge_mask[i] = (6'(k*COL_K + i) < rot1) || (rot1 == 6'd0);
    end
    /* verilator lint_on CMPCONST */

    always_ff @(posedge gclk2) begin
      lanes2 <= fine_by4[k*COL_K +: COL_K];
      merge2 <= merge_mask;
    end

    // line merge
    for (genvar i = 0; i < COL_K; i++) begin : gen_merge
      localparam int LANE = k*COL_K + i;
      assign out_data[8*LANE +: 8] = merge2[i] ? lanes2[i][7:0] : fine_by4[LANE][7:0];
      assign out_keep[LANE]        = merge2[i] ? lanes2[i][8] : fine_by4[LANE][8] && !stage2_last;
    end

    if (k == COLUMNS - 1) begin : gen_whole
      assign line_whole = merge2[COL_K-1];
    end

  end

  assign out_last = stage2_final;
  assign out_user = stage2_user;

endmodule
