// ============================================================================
// rsc_tb.sv : self-checking top-level testbench of rsc_top
// ============================================================================

module rsc_tb;

  import rsc_pkg::*;
  import rsc_tb_pkg::*;
  import rsc_tb_bench::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic                 clk;
  logic                 tb_clk;
  logic                 rst_n;
  logic                 tb_rst_n;
  logic [DATA_W-1:0]    rx_tdata;
  logic [KEEP_W-1:0]    rx_tkeep;
  logic                 rx_tlast;
  logic [RX_USER_W-1:0] rx_tuser;
  logic                 rx_tvalid;
  logic                 rx_tready;
  logic [DATA_W-1:0]    tx_tdata;
  logic [KEEP_W-1:0]    tx_tkeep;
  logic                 tx_tlast;
  logic [TX_USER_W-1:0] tx_tuser;
  logic                 tx_tvalid;
  logic                 tx_tready;
  logic [DESC_W-1:0]    desc_tdata;
  logic                 desc_tvalid;
  logic                 desc_tready;
  logic [IRQ_W-1:0]     irq_tdata;
  logic                 irq_tvalid;
  logic                 irq_tready;
  logic                 scan_en;
  logic                 test_mode;
  logic [32:0]          scan_in;
  logic [32:0]          scan_out;

  rsc_top dut (
    .clk         (clk),
    .tb_clk      (tb_clk),
    .rst_n       (rst_n),
    .tb_rst_n    (tb_rst_n),
    .rx_tdata    (rx_tdata),
    .rx_tkeep    (rx_tkeep),
    .rx_tlast    (rx_tlast),
    .rx_tuser    (rx_tuser),
    .rx_tvalid   (rx_tvalid),
    .rx_tready   (rx_tready),
    .tx_tdata    (tx_tdata),
    .tx_tkeep    (tx_tkeep),
    .tx_tlast    (tx_tlast),
    .tx_tuser    (tx_tuser),
    .tx_tvalid   (tx_tvalid),
    .tx_tready   (tx_tready),
    .desc_tdata  (desc_tdata),
    .desc_tvalid (desc_tvalid),
    .desc_tready (desc_tready),
    .irq_tdata   (irq_tdata),
    .irq_tvalid  (irq_tvalid),
    .irq_tready  (irq_tready),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Bench
  // ---------------------------------------------------------------------------
  rsc_bench bench;
  string    test_name;
  int       seed;
  real      period_ns;
  real      high_ns;
  real      low_ns;

  function automatic void apply_inputs();
    rx_tdata    = bench.rx_tdata;
    rx_tkeep    = bench.rx_tkeep;
    rx_tlast    = bench.rx_tlast;
    rx_tuser    = bench.rx_tuser;
    rx_tvalid   = bench.rx_tvalid;
    tx_tready   = bench.tx_tready;
    desc_tready = bench.desc_tready;
    irq_tready  = bench.irq_tready;
  endfunction

  function automatic void capture_outputs();
    bench.rx_tready   = rx_tready;
    bench.tx_tdata    = tx_tdata;
    bench.tx_tkeep    = tx_tkeep;
    bench.tx_tlast    = tx_tlast;
    bench.tx_tuser    = tx_tuser;
    bench.tx_tvalid   = tx_tvalid;
    bench.desc_tdata  = desc_tdata;
    bench.desc_tvalid = desc_tvalid;
    bench.irq_tdata   = irq_tdata;
    bench.irq_tvalid  = irq_tvalid;
  endfunction

  // inputs change at the falling edge; outputs are sampled 1 ps before the rising edge
  initial begin : clock
    int  period_ps;
    real period_value;
    clk          = 1'b0;
    period_value = 0.943;
    void'($value$plusargs("period_ns=%f", period_value));
    period_ps = int'(period_value * 1000.0 + 0.5);
    high_ns   = real'(period_ps / 2) / 1000.0;
    low_ns    = real'(period_ps - period_ps / 2) / 1000.0;
    #(low_ns);
    forever begin
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
      bench.drive();
      apply_inputs();
      #(low_ns - 0.001);
      capture_outputs();
      bench.sample();
      -> bench.tick;
      #(0.001);
    end
  end

  initial begin : time_base_clock
    tb_clk = 1'b0;
    forever
      #2.0 tb_clk = ~tb_clk;
  end

  always @(posedge tb_clk)
    bench.time_base(tb_rst_n, rst_n);

  initial begin : resets
    rst_n    = 1'b0;
    tb_rst_n = 1'b0;
    #(0.01);
    forever begin
      @(bench.reset_change);
      #(bench.reset_delay_ns);
      rst_n    = bench.rst_n;
      tb_rst_n = bench.tb_rst_n;
    end
  end

  // Gate-level runs start from random register values, so the design's own
  // assertions count only from the first release of the reset.
  initial begin : assertions
    $assertoff;
    @(posedge rst_n);
    $asserton;
  end

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin : run
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    bench = new(test_name, seed, period_ns);
    apply_inputs();
    bench.run();
  end

endmodule
