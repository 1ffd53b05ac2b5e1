// ============================================================================
// rsc_inq.sv : slice input queue for headers and beats
// ============================================================================

module rsc_inq
  import rsc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic              in_first,
  input  logic              in_last,
  input  logic [DATA_W-1:0] in_data,
  input  logic [KEEP_W-1:0] in_keep,
  input  logic [INFO_W-1:0] in_info,
  output logic              in_credit,
  output logic              hdr_valid,
  output logic [INFO_W-1:0] hdr_info,
  input  logic              hdr_pop,
  output logic              beat_valid,
  output logic [DATA_W-1:0] beat_data,
  output logic [KEEP_W-1:0] beat_keep,
  output logic              beat_last,
  input  logic              beat_pop,
  input  logic              scan_en,
  input  logic              test_mode
);

  // Must equal the credits that rsc_steer starts each slice with.
  localparam int DEPTH   = 12;
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int LANE_W  = $clog2(KEEP_W);
  localparam int BEAT_W  = DATA_W + LANE_W + 1;

  logic               test_en;
  logic               pin_valid;
  logic               pin_first;
  logic               pin_last;
  logic [DATA_W-1:0]  pin_data;
  logic [KEEP_W-1:0]  pin_keep;
  logic [INFO_W-1:0]  pin_info;
  logic [COUNT_W-1:0] hdr_count;
  logic [COUNT_W-1:0] beat_count;
  logic [LANE_W-1:0]  pin_top;
  logic [LANE_W-1:0]  head_top;

  assign test_en = scan_en | test_mode;

  // ---------------------------------------------------------------------------
  // E0 pin register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n)
      pin_valid <= 1'b0;
    else
      pin_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    pin_first <= in_first;
    pin_last  <= in_last;
    pin_data  <= in_data;
    pin_keep  <= in_keep;
    pin_info  <= in_info;
  end

  // ---------------------------------------------------------------------------
  // Header and beat FIFOs
  // ---------------------------------------------------------------------------
  // tkeep is contiguous from lane 0, so a beat keeps only its highest lane
  always_comb begin
    pin_top = '0;
    for (int lane = 1; lane < KEEP_W; lane++)
      if (pin_keep[lane])
        pin_top = LANE_W'(lane);
  end

  rsc_fifo #(
    .WIDTH (INFO_W),
    .DEPTH (DEPTH)
  ) u_hdr (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .push      (pin_valid & pin_first),
    .push_data (pin_info),
    .pop       (hdr_pop),
    .head_en   (1'b1),
    .head_data (hdr_info),
    .count     (hdr_count)
  );

  rsc_fifo #(
    .WIDTH (BEAT_W),
    .DEPTH (DEPTH)
  ) u_beat (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .push      (pin_valid),
    .push_data ({pin_last, pin_top, pin_data}),
    .pop       (beat_pop),
    .head_en   (1'b1),
    .head_data ({beat_last, head_top, beat_data}),
    .count     (beat_count)
  );

  always_comb begin
    for (int lane = 0; lane < KEEP_W; lane++)
      beat_keep[lane] = LANE_W'(lane) <= head_top;
  end

  assign hdr_valid  = hdr_count != '0;
  assign beat_valid = beat_count != '0;

  // ---------------------------------------------------------------------------
  // Credit return
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n)
      in_credit <= 1'b0;
    else
      in_credit <= beat_pop;
  end

endmodule
