// ============================================================================
// rsc_steer.sv : S0, slice select, broadcast and input credits
// ============================================================================

module rsc_steer
  import rsc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              ing_valid,
  output logic              ing_ready,
  input  logic              ing_first,
  input  logic              ing_last,
  input  logic [DATA_W-1:0] ing_data,
  input  logic [KEEP_W-1:0] ing_keep,
  input  logic [INFO_W-1:0] ing_info,
  output logic              creq_valid,
  output logic [REQ_W-1:0]  creq_data,
  input  logic              creq_ready,
  output logic [SLICES-1:0] sl_valid,
  output logic              sl_first,
  output logic              sl_last,
  output logic [DATA_W-1:0] sl_data,
  output logic [KEEP_W-1:0] sl_keep,
  output logic [INFO_W-1:0] sl_info,
  input  logic [SLICES-1:0] sl_credit
);

  // Must equal the depth of the slice input queue (rsc_inq).
  localparam int CREDITS  = 12;
  localparam int CREDIT_W = $clog2(CREDITS + 1);

  logic [SLICES-1:0]   credit_q;
  logic [CREDIT_W-1:0] credits [SLICES];
  logic [SLICES-1:0]   has_credit;
  logic [1:0]          slice_q;
  logic                config_q;
  logic [1:0]          target;
  logic                is_config;
  logic                take;
  logic [SLICES-1:0]   send;

  // ---------------------------------------------------------------------------
  // Packet target, held from the first beat
  // ---------------------------------------------------------------------------
  always_comb begin
    if (ing_first) begin
      target    = ing_info[INF_HASH + HASH_SLICE +: 2];
      is_config = ing_info[INF_CLASS +: 2] == CLASS_CONFIG;
    end else begin
      target    = slice_q;
      is_config = config_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_q  <= '0;
      config_q <= 1'b0;
    end else if (take & ing_first) begin
      slice_q  <= target;
      config_q <= is_config;
    end
  end

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------
  // A configuration request waits in creq until rsc_config takes it, so the
  // first beat of the next one is held. Its later beats are dropped.
  always_comb begin
    for (int i = 0; i < SLICES; i++)
      has_credit[i] = (credits[i] != '0) | credit_q[i];
    if (is_config)
      ing_ready = ~(ing_first & creq_valid);
    else
      ing_ready = has_credit[target];
    take = ing_valid & ing_ready;
    for (int i = 0; i < SLICES; i++)
      send[i] = take & ~is_config & (target == 2'(i));
  end

  // ---------------------------------------------------------------------------
  // Credits per slice input queue
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
      for (int i = 0; i < SLICES; i++)
        credits[i] <= CREDIT_W'(CREDITS);
    end else begin
      credit_q <= sl_credit;
      for (int i = 0; i < SLICES; i++)
        credits[i] <= credits[i] + CREDIT_W'(credit_q[i]) - CREDIT_W'(send[i]);
    end
  end

  // ---------------------------------------------------------------------------
  // Broadcast register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n)
      sl_valid <= '0;
    else
      sl_valid <= send;
  end

  always_ff @(posedge clk) begin
    sl_first <= ing_first;
    sl_last  <= ing_last;
    sl_data  <= ing_data;
    sl_keep  <= ing_keep;
    sl_info  <= ing_info;
  end

  // ---------------------------------------------------------------------------
  // Configuration request
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n)
      creq_valid <= 1'b0;
    else if (take & is_config & ing_first)
      creq_valid <= 1'b1;
    else if (creq_ready)
      creq_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (take & is_config & ing_first)
      creq_data <= ing_data[REQ_W-1:0];
  end

endmodule
