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
  localparam int BEAT_W  = DATA_W + KEEP_W + 1;

  logic               test_en;
  logic               pin_valid;
  logic               pin_first;
  logic               pin_last;
  logic [DATA_W-1:0]  pin_data;
  logic [KEEP_W-1:0]  pin_keep;
  logic [INFO_W-1:0]  pin_info;
  logic [COUNT_W-1:0] hdr_count;
  logic [COUNT_W-1:0] beat_count;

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
    .push_data ({pin_last, pin_keep, pin_data}),
    .pop       (beat_pop),
    .head_en   (1'b1),
    .head_data ({beat_last, beat_keep, beat_data}),
    .count     (beat_count)
  );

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
