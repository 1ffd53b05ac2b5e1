// ============================================================================
// rsc_timebase.sv : microsecond time base and its clock crossing
// ============================================================================

module rsc_timebase
  import rsc_pkg::*;
#(
  parameter int COPIES = 4
) (
  input  logic                          tb_clk,
  input  logic                          tb_rst_n,    // synchronised in tb_clk
  input  logic                          clk,
  input  logic                          rst_n,       // synchronised in clk
  output logic [TIME_W-1:0]             time_us,
  output logic [COPIES-1:0][TIME_W-1:0] time_copy
);

  localparam int TB_DIVIDE = 250;

  // ---------------------------------------------------------------------------
  // tb_clk divider
  // ---------------------------------------------------------------------------
  logic [7:0] divide_count;
  logic       toggle;

  // A reset clears the toggle, which can add one edge. That only ends the
  // microsecond in progress early, so time never steps back.
  always_ff @(posedge tb_clk) begin
    if (!tb_rst_n) begin
      divide_count <= 8'd0;
      toggle       <= 1'b0;
    end else if (divide_count == 8'(TB_DIVIDE - 1)) begin
      divide_count <= 8'd0;
      toggle       <= ~toggle;
    end else begin
      divide_count <= divide_count + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Microsecond count in clk
  // ---------------------------------------------------------------------------
  logic toggle_sync;
  logic toggle_seen;
  logic tick;

  rsc_sync u_toggle_sync (
    .clk (clk),
    .d   (toggle),
    .q   (toggle_sync)
  );

  always_ff @(posedge clk) begin
    toggle_seen <= toggle_sync;
  end

  assign tick = toggle_sync != toggle_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_us <= '0;
    end else if (tick) begin
      time_us <= time_us + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Copies of the count
  // ---------------------------------------------------------------------------
  // Each copy counts on its own from the same tick and reset, so it equals
  // time_us in every cycle. It sits beside its own loads, which keeps the
  // fanout buffers and the wire across the spine off their arithmetic.
  for (genvar c = 0; c < COPIES; c++) begin : gen_copy
    logic [TIME_W-1:0] count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
      end else if (tick) begin
        count <= count + 1'b1;
      end
    end

    assign time_copy[c] = count;
  end

endmodule
