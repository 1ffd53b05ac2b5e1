// ============================================================================
// rsc_slice_ctlq.sv : per-packet aligner control queue
// ============================================================================

module rsc_slice_ctlq #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 12
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop,

  input  logic             scan_en,
  input  logic             test_mode
);

  // The queue never refuses a push. A lookup result exists only for a header
  // taken from the input queue, and its entry leaves here when the aligner
  // starts on the packet's beats, so no more entries wait than the input queue
  // holds packets. DEPTH must cover that count.
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [COUNT_W-1:0] count;

  rsc_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (scan_en | test_mode),
    .push      (push),
    .push_data (push_data),
    .pop       (pop),
    .head_en   (1'b1),
    .head_data (head_data),
    .count     (count)
  );

  assign head_valid = count != COUNT_W'(0);

endmodule
