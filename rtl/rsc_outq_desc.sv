// ============================================================================
// rsc_outq_desc.sv : slice descriptor queue and its desc_ pins
// ============================================================================

module rsc_outq_desc
  import rsc_pkg::*;
#(
  parameter int DEPTH   = 8,
  parameter int ORDER_W = 7
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_en,
  input  logic                       d0_valid,
  input  logic [DESC_W-1:0]          d0_data,
  input  logic [ORDER_W-1:0]         d0_tag,
  input  logic                       d1_valid,
  input  logic [DESC_W-1:0]          d1_data,
  input  logic [ORDER_W-1:0]         d1_tag,
  input  logic [ORDER_W-1:0]         packets_sent,
  input  logic                       credit_q,
  output logic [$clog2(DEPTH+1)-1:0] count_push,
  output logic [ORDER_W-1:0]         sent,
  output logic                       fire,
  output logic                       credit_ready,
  output logic                       credit_next,
  output logic                       desc_valid,
  output logic [DESC_W-1:0]          desc_data
);

  // Must equal the entries that rsc_merge holds for each slice.
  localparam int CREDITS = 2;
  localparam int PTR_W   = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int WORD_W  = ORDER_W + DESC_W;

  logic [PTR_W-1:0]   write_ptr;
  logic [DEPTH-1:0]   read_ptr;
  logic [COUNT_W-1:0] count;
  logic [WORD_W-1:0]  entry [DEPTH];
  logic [PTR_W-1:0]   second_ptr;
  logic [1:0]         credits;
  logic [1:0]         credits_next;
  logic [WORD_W-1:0]  head;
  logic [ORDER_W-1:0] head_tag;
  logic [ORDER_W-1:0] wait_count;
  logic               covered;
  logic [ORDER_W-1:0] sent_next;

  // ---------------------------------------------------------------------------
  // Two write ports, d0 ahead of d1
  // ---------------------------------------------------------------------------
  assign second_ptr = write_ptr + PTR_W'(d0_valid);

  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic              take_d0;
    logic              take_d1;
    logic              entry_clk;
    logic [WORD_W-1:0] stored;

    assign take_d0 = d0_valid & (write_ptr == PTR_W'(e));
    assign take_d1 = d1_valid & (second_ptr == PTR_W'(e));

    rsc_clock_gate u_gate (
      .clk     (clk),
      .en      (take_d0 | take_d1),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk)
      stored <= take_d1 ? {d1_tag, d1_data} : {d0_tag, d0_data};

    assign entry[e] = stored;
  end

  // ---------------------------------------------------------------------------
  // Head, sent after the packets it covers
  // ---------------------------------------------------------------------------
  // The tag is the number of packets made before the descriptor. The sent
  // count is registered, so the descriptor leaves at least a cycle after the
  // last beat of the last packet it covers.
  always_comb begin
    head = '0;
    for (int e = 0; e < DEPTH; e++)
      head = head | (entry[e] & {WORD_W{read_ptr[e]}});
    head_tag     = head[DESC_W +: ORDER_W];
    wait_count   = head_tag - packets_sent;
    covered      = wait_count[ORDER_W-1] | (wait_count == '0);
    credit_ready = (credits != '0) | credit_q;
    fire         = (count != '0) & covered & credit_ready;
  end

  // State of the next cycle, for the open packet check in rsc_outq. A credit
  // arriving at the pin in this cycle is added there, at its last select.
  always_comb begin
    sent_next    = sent + ORDER_W'(fire);
    credits_next = credits + 2'(credit_q) - 2'(fire);
    credit_next  = credits_next != '0;
  end

  assign count_push = count + COUNT_W'(d0_valid) + COUNT_W'(d1_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr  <= '0;
      read_ptr   <= DEPTH'(1);
      count      <= '0;
      credits    <= 2'(CREDITS);
      sent       <= '0;
      desc_valid <= 1'b0;
    end else begin
      write_ptr  <= write_ptr + PTR_W'(d0_valid) + PTR_W'(d1_valid);
      if (fire)
        read_ptr <= {read_ptr[DEPTH-2:0], read_ptr[DEPTH-1]};
      count      <= count_push - COUNT_W'(fire);
      credits    <= credits_next;
      sent       <= sent_next;
      desc_valid <= fire;
    end
  end

  always_ff @(posedge clk)
    desc_data <= head[DESC_W-1:0];

endmodule
