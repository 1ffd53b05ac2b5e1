// ============================================================================
// rsc_scanner.sv : timer scanner set pointer, flush-all sweep and clocks
// ============================================================================

module rsc_scanner
  import rsc_pkg::*;
#(
  parameter int WAYS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          read_slot,
  input  logic                          scan_go,
  input  logic                          visit_done,
  input  logic                          visit_flush_all,
  input  logic                          flush_all,

  input  logic [13:0]                   hold_us,
  input  logic [5:0]                    idle,
  input  logic [2:0]                    idle_shift,
  input  logic [TIME_W-1:0]             time_us,

  output logic [SET_W-1:0]              scan_set,
  output logic                          scan_forced,
  output logic                          scan_flush_all,

  output logic [OPEN_W-1:0]             hold_now,
  output logic [OPEN_W-1:0]             hold_edge,
  output logic                          hold_wrap,
  output logic                          hold_on,
  output logic [stamp_width(WAYS)-1:0]  idle_now,
  output logic [stamp_width(WAYS)-1:0]  idle_edge,
  output logic                          idle_wrap,
  output logic                          idle_on
);

  localparam int STAMP_W   = stamp_width(WAYS);
  localparam int IDLE_MAX  = 2 ** (STAMP_W - 1) - 1;
  localparam int SCAN_WAIT = 2047;
  localparam int WAIT_W    = $clog2(SCAN_WAIT + 1);
  localparam int LEFT_W    = $clog2(SETS + 1);

  // ---------------------------------------------------------------------------
  // Set pointer and flush-all sweep
  // ---------------------------------------------------------------------------
  logic [LEFT_W-1:0] sweep_left;

  // A flush-all sweep counts the next SETS moves made by visits issued
  // while it runs, so it covers every set wherever the pointer stood.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_set   <= '0;
      sweep_left <= '0;
    end else begin
      if (visit_done)
        scan_set <= scan_set + 1'b1;
      if (flush_all)
        sweep_left <= LEFT_W'(SETS);
      else if (visit_done & visit_flush_all)
        sweep_left <= sweep_left - 1'b1;
    end
  end

  assign scan_flush_all = |sweep_left;

  // ---------------------------------------------------------------------------
  // Read slots held by headers
  // ---------------------------------------------------------------------------
  logic [WAIT_W-1:0] wait_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (scan_go) begin
      wait_count <= '0;
    end else if (read_slot & ~scan_forced) begin
      wait_count <= wait_count + 1'b1;
    end
  end

  assign scan_forced = wait_count == WAIT_W'(SCAN_WAIT);

  // ---------------------------------------------------------------------------
  // Hold and idle windows
  // ---------------------------------------------------------------------------
  // A stamp is live while it lies in (edge, now], modulo its width. The
  // window wraps when the limit exceeds now, so edge lies above now.
  logic [TIME_W-1:0]  tick_time;
  logic [STAMP_W-1:0] idle_limit;

  assign tick_time  = time_us >> idle_shift;
  assign idle_limit = (int'(idle) > IDLE_MAX) ? STAMP_W'(IDLE_MAX) : STAMP_W'(idle);

  always_ff @(posedge clk) begin
    hold_now               <= time_us[OPEN_W-1:0];
    {hold_wrap, hold_edge} <= {1'b0, time_us[OPEN_W-1:0]} - (OPEN_W + 1)'(hold_us);
    hold_on                <= |hold_us;
    idle_now               <= tick_time[STAMP_W-1:0];
    {idle_wrap, idle_edge} <= {1'b0, tick_time[STAMP_W-1:0]} - {1'b0, idle_limit};
    idle_on                <= |idle;
  end

endmodule
