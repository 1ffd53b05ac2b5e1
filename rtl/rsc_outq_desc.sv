// ============================================================================
// rsc_outq_desc.sv : slice descriptor queue and its desc_ pins
// ============================================================================

module rsc_outq_desc
  import rsc_pkg::*;
#(
  parameter int DEPTH   = 8,
  parameter int ORDER_W = 7,
  parameter int CTX_W   = 11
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
  input  logic [CTX_W-1:0]           open_slot,
  input  logic [DEPTH-1:0]           reserve,
  output logic [$clog2(DEPTH+1)-1:0] count_push,
  output logic [DEPTH-1:0]           fire,
  output logic [DEPTH-1:0]           open_wait,
  output logic [DEPTH-1:0]           reserved,
  output logic [DEPTH-1:0]           oldest,
  output logic                       reserve_ok,
  output logic                       desc_valid,
  output logic [DESC_W-1:0]          desc_data
);

  // Must equal the entries that rsc_merge holds for each slice.
  localparam int CREDITS = 2;
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int WORD_W  = ORDER_W + DESC_W;

  logic [COUNT_W-1:0] count;
  logic [DEPTH-1:0]   live;
  logic [DEPTH-1:0]   take_d0;
  logic [DEPTH-1:0]   take_d1;
  logic [DEPTH-1:0]   older [DEPTH];
  logic [WORD_W-1:0]  entry [DEPTH];
  logic [DEPTH-1:0]   covered;
  logic [DEPTH-1:0]   flush_slot;
  logic [DEPTH-1:0]   ready;
  logic [1:0]         credits;
  logic [1:0]         credits_next;
  logic [1:0]         held;
  logic               spare;
  logic [WORD_W-1:0]  head;

  // ---------------------------------------------------------------------------
  // Two write ports, d0 ahead of d1
  // ---------------------------------------------------------------------------
  // d0 takes the lowest free entry and d1 the highest. The lookup issues only
  // while desc_free covers both, so the two never meet.
  always_comb begin
    take_d0 = '0;
    take_d1 = '0;
    for (int e = DEPTH - 1; e >= 0; e--)
      if (!live[e])
        take_d0 = DEPTH'(1) << e;
    for (int e = 0; e < DEPTH; e++)
      if (!live[e])
        take_d1 = DEPTH'(1) << e;
    take_d0 = take_d0 & {DEPTH{d0_valid}};
    take_d1 = take_d1 & {DEPTH{d1_valid}};
  end

  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic              entry_clk;
    logic [WORD_W-1:0] stored;

    rsc_clock_gate u_gate (
      .clk     (clk),
      .en      (take_d0[e] | take_d1[e]),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk)
      stored <= take_d1[e] ? {d1_tag, d1_data} : {d0_tag, d0_data};

    assign entry[e] = stored;

    // Ready once the count of packets sent reaches the tag, which is
    // registered, so a descriptor leaves a cycle after its last beat at the
    // earliest. The tag leads the count by at most the 16 entries of the
    // packet queue while the entry waits for packets, so the difference reads
    // true modulo ORDER_W bits only until the tag is reached; past_tag then
    // keeps the entry covered however far the count runs on while it waits
    // for a credit.
    logic [ORDER_W-1:0] wait_count;
    logic               reached;
    logic               past_tag;

    assign wait_count = stored[DESC_W +: ORDER_W] - packets_sent;
    assign reached    = wait_count[ORDER_W-1] | (wait_count == '0);

    always_ff @(posedge clk) begin
      if (!rst_n | take_d0[e] | take_d1[e])
        past_tag <= 1'b0;
      else if (live[e] & reached)
        past_tag <= 1'b1;
    end

    assign covered[e]     = past_tag | reached;
    assign flush_slot[e]  = (stored[DSC_KIND +: 4] == DESC_FLUSH) & (stored[DSC_SLOT +: CTX_W] == open_slot);
  end

  // ---------------------------------------------------------------------------
  // Entry age
  // ---------------------------------------------------------------------------
  // older[i][j] is set while entry i was written before entry j.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++)
      for (int j = 0; j < DEPTH; j++)
        if (i == j)
          older[i][j] <= 1'b0;
        else if (take_d0[j] | take_d1[j])
          older[i][j] <= live[i] | (take_d0[i] & take_d1[j]);
        else if (take_d0[i] | take_d1[i])
          older[i][j] <= 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Pick
  // ---------------------------------------------------------------------------
  // The oldest ready descriptor leaves, so one that waits for no packet never
  // queues behind one that does, and the descriptors of one flow keep their
  // order. A reservation holds one of the credits for the oldest entry, so
  // that it leaves as soon as it is ready, no later than the short open
  // packet that was requested on that promise (rsc_outq).
  always_comb begin
    held  = credits + 2'(credit_q);
    spare = (held != '0) & ((held != 2'd1) | (reserved == '0));
    ready = live & covered;
    for (int i = 0; i < DEPTH; i++) begin
      logic beaten;
      logic younger;
      beaten  = 1'b0;
      younger = 1'b0;
      for (int j = 0; j < DEPTH; j++) begin
        beaten  = beaten | (ready[j] & older[j][i]);
        younger = younger | (live[j] & older[j][i]);
      end
      fire[i]   = ready[i] & ~beaten & (reserved[i] ? held != '0 : spare);
      oldest[i] = live[i] & ~younger;
    end
  end

  always_comb begin
    head = '0;
    for (int e = 0; e < DEPTH; e++)
      head = head | (entry[e] & {WORD_W{fire[e]}});
  end

  // Flushes of the slot that an open packet of this cycle takes, among the
  // entries that stay and this cycle's d0, which comes ahead of the packet.
  assign open_wait = (live & ~fire & flush_slot)
                   | (take_d0 & {DEPTH{(d0_data[DSC_KIND +: 4] == DESC_FLUSH) & (d0_data[DSC_SLOT +: CTX_W] == open_slot)}});

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------
  // One reservation at a time, taken only with a credit left over after this
  // cycle's descriptor.
  assign credits_next = credits + 2'(credit_q) - 2'(fire != '0);
  assign reserve_ok   = (reserved == '0) & (credits_next != '0);

  assign count_push = count + COUNT_W'(d0_valid) + COUNT_W'(d1_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live       <= '0;
      reserved   <= '0;
      count      <= '0;
      credits    <= 2'(CREDITS);
      desc_valid <= 1'b0;
    end else begin
      live       <= (live & ~fire) | take_d0 | take_d1;
      reserved   <= (reserved & ~fire) | reserve;
      count      <= count_push - COUNT_W'(fire != '0);
      credits    <= credits_next;
      desc_valid <= fire != '0;
    end
  end

  always_ff @(posedge clk)
    desc_data <= head[DESC_W-1:0];

endmodule
