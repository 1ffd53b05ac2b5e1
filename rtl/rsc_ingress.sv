// ============================================================================
// rsc_ingress.sv : rx_ port register, classification and flow hash
// ============================================================================

module rsc_ingress
  import rsc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,

  input  logic [DATA_W-1:0]    rx_tdata,
  input  logic [KEEP_W-1:0]    rx_tkeep,
  input  logic                 rx_tlast,
  input  logic [RX_USER_W-1:0] rx_tuser,
  input  logic                 rx_tvalid,
  output logic                 rx_tready,

  input  logic                 sweep_done,

  output logic                 ing_valid,
  input  logic                 ing_ready,
  output logic                 ing_first,
  output logic                 ing_last,
  output logic [DATA_W-1:0]    ing_data,
  output logic [KEEP_W-1:0]    ing_keep,
  output logic [INFO_W-1:0]    ing_info
);

  localparam int BEAT_KEEP = DATA_W;
  localparam int BEAT_LAST = DATA_W + KEEP_W;
  localparam int BEAT_USER = DATA_W + KEEP_W + 1;
  localparam int BEAT_W    = DATA_W + KEEP_W + 1 + RX_USER_W;

  // ---------------------------------------------------------------------------
  // I0: port register and skid
  // ---------------------------------------------------------------------------
  logic              synced;
  logic              main_valid;
  logic              skid_valid;
  logic [BEAT_W-1:0] main_beat;
  logic [BEAT_W-1:0] skid_beat;
  logic [BEAT_W-1:0] rx_beat;
  logic              push;
  logic              main_pop;
  logic              main_open;
  logic              skid_open;
  logic              skid_load;
  logic              skid_next;
  logic              ready1;
  logic              test_en;
  logic              main_gclk;
  logic              skid_gclk;
  logic              stage1_gclk;
  logic              stage2_gclk;

  assign rx_beat = {rx_tuser, rx_tlast, rx_tkeep, rx_tdata};

  // beats ahead of the first frame start after reset are taken and dropped
  assign push      = rx_tvalid & rx_tready & (synced | rx_tuser[RXU_FIRST]);
  assign main_pop  = main_valid & ready1;
  assign skid_load = push & main_valid & ~main_pop;

  // The gates open on the registered state alone, wherever a beat could be
  // taken: main when it is empty or popped, the skid when it is empty and
  // main holds. A beat taken without a push leaves its valid flag clear and
  // is never read. No rx_ input then reaches a gate's enable, whose clock
  // pin comes a whole gated branch ahead of the registers.
  assign main_open = ~main_valid | main_pop;
  assign skid_open = ~skid_valid & main_valid & ~main_pop;
  assign skid_next = skid_valid ? ~main_pop : skid_load;

  // rx_tready is cleared by the synchroniser's output, an edge ahead of the
  // rest of the ingress
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n)
      rx_tready <= 1'b0;
    else
      rx_tready <= sweep_done & ~skid_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      synced     <= 1'b0;
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      synced     <= synced | (rx_tvalid & rx_tready & rx_tuser[RXU_FIRST]);
      main_valid <= skid_valid | push | (main_valid & ~main_pop);
      skid_valid <= skid_next;
    end
  end

  assign test_en = scan_en | test_mode;

  rsc_clock_gate u_main_gate (
    .clk     (clk),
    .en      (main_open),
    .test_en (test_en),
    .gclk    (main_gclk)
  );
  rsc_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (skid_open),
    .test_en (test_en),
    .gclk    (skid_gclk)
  );

  always_ff @(posedge main_gclk) begin
    main_beat <= skid_valid ? skid_beat : rx_beat;
  end

  always_ff @(posedge skid_gclk) begin
    skid_beat <= rx_beat;
  end

  // ---------------------------------------------------------------------------
  // I1: classification and the two hash halves
  // ---------------------------------------------------------------------------
  logic [RX_USER_W-1:0] user;
  logic [1:0]           beat_class;
  logic                 tcp;
  logic [303:0]         key;
  logic [31:0]          low_part;
  logic [31:0]          high_part;

  assign user       = main_beat[BEAT_USER +: RX_USER_W];
  assign beat_class = user[RXU_CLASS +: 2];
  assign tcp        = (beat_class == CLASS_TCP4) | (beat_class == CLASS_TCP6);

  // key bytes in hash order: src_addr, dst_addr, src_port, dst_port, protocol, vf
  assign key = {user[RXU_VF +: 8], user[RXU_PROTO + 7 : RXU_SRC]};

  rsc_ingress_crc u_crc (
    .key       (key),
    .low_part  (low_part),
    .high_part (high_part)
  );

  logic              valid1;
  logic              first1;
  logic              last1;
  logic [DATA_W-1:0] data1;
  logic [KEEP_W-1:0] keep1;
  logic [1:0]        class1;
  logic [9:0]        queue1;
  logic [31:0]       seq1;
  logic [31:0]       ack1;
  logic [7:0]        flags1;
  logic [15:0]       window1;
  logic [7:0]        hdr_len1;
  logic [15:0]       pay_len1;
  logic [31:0]       low1;
  logic [31:0]       high1;
  logic              ready2;
  logic              load2;

  assign ready1 = ~valid1 | ready2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= main_pop | (valid1 & ~ready2);
    end
  end

  // TCP fields are zero for the other classes
  rsc_clock_gate u_stage1_gate (
    .clk     (clk),
    .en      (main_pop),
    .test_en (test_en),
    .gclk    (stage1_gclk)
  );

  always_ff @(posedge stage1_gclk) begin
    first1   <= user[RXU_FIRST];
    last1    <= main_beat[BEAT_LAST];
    data1    <= main_beat[DATA_W-1:0];
    keep1    <= main_beat[BEAT_KEEP +: KEEP_W];
    class1   <= beat_class;
    queue1   <= user[RXU_QUEUE +: QUEUE_W];
    seq1     <= tcp ? user[RXU_SEQ +: 32] : 32'd0;
    ack1     <= tcp ? user[RXU_ACK +: 32] : 32'd0;
    flags1   <= tcp ? user[RXU_FLAGS +: 8] : 8'd0;
    window1  <= tcp ? user[RXU_WINDOW +: 16] : 16'd0;
    hdr_len1 <= user[RXU_HDR_LEN +: 8];
    pay_len1 <= user[RXU_PAY_LEN +: 16];
    low1     <= low_part;
    high1    <= high_part;
  end

  // ---------------------------------------------------------------------------
  // I2: hash and output register
  // ---------------------------------------------------------------------------
  assign ready2 = ~ing_valid | ing_ready;
  assign load2  = valid1 & ready2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing_valid <= 1'b0;
    end else begin
      ing_valid <= load2 | (ing_valid & ~ing_ready);
    end
  end

  rsc_clock_gate u_stage2_gate (
    .clk     (clk),
    .en      (load2),
    .test_en (test_en),
    .gclk    (stage2_gclk)
  );

  always_ff @(posedge stage2_gclk) begin
    ing_first                        <= first1;
    ing_last                         <= last1;
    ing_data                         <= data1;
    ing_keep                         <= keep1;
    ing_info[INF_CLASS +: 2]         <= class1;
    ing_info[INF_HASH +: 32]         <= low1 ^ high1;
    ing_info[INF_QUEUE +: QUEUE_W]   <= queue1;
    ing_info[INF_SEQ +: 32]          <= seq1;
    ing_info[INF_ACK +: 32]          <= ack1;
    ing_info[INF_FLAGS +: 8]         <= flags1;
    ing_info[INF_WINDOW +: 16]       <= window1;
    ing_info[INF_HDR_LEN +: 8]       <= hdr_len1;
    ing_info[INF_PAY_LEN +: 16]      <= pay_len1;
  end

endmodule
