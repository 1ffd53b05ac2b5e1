// ============================================================================
// rsc_outq.sv : slice output queues, ordering rules and merge pull
// ============================================================================

module rsc_outq
  import rsc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 act_valid,
  input  logic                 act_open,
  input  logic [7:0]           act_beats,
  input  logic [SLOT_W-3:0]    act_slot,
  input  logic                 d0_valid,
  input  logic [DESC_W-1:0]    d0_data,
  input  logic                 d1_valid,
  input  logic [DESC_W-1:0]    d1_data,
  output logic [3:0]           desc_free,
  input  logic                 ab_valid,
  output logic                 ab_ready,
  input  logic [DATA_W-1:0]    ab_data,
  input  logic [KEEP_W-1:0]    ab_keep,
  input  logic                 ab_last,
  input  logic [TX_USER_W-1:0] ab_user,
  output logic                 tx_req,
  output logic [7:0]           tx_req_beats,
  input  logic                 tx_grant,
  input  logic                 tx_stop,
  output logic                 tx_valid,
  output logic [DATA_W-1:0]    tx_data,
  output logic [KEEP_W-1:0]    tx_keep,
  output logic                 tx_last,
  output logic [TX_USER_W-1:0] tx_user,
  output logic                 desc_valid,
  output logic [DESC_W-1:0]    desc_data,
  input  logic                 desc_credit,
  input  logic                 scan_en,
  input  logic                 test_mode
);

  // Grant lead and request credits must match rsc_merge.
  localparam int LEAD       = 4;
  localparam int REQS       = 4;
  localparam int BEATS      = 12;
  localparam int PACKETS    = 16;
  localparam int DESCS      = 8;
  localparam int ORDER_W    = 6;
  localparam int CTX_W      = SLOT_W - 2;
  localparam int LANE_W     = $clog2(KEEP_W);
  localparam int LINE_W     = TXU_WINDOW - TXU_ADDR - LANE_W;
  localparam int USER_W     = 2 + CTX_W + QUEUE_W + LINE_W + (TX_USER_W - TXU_WINDOW);
  localparam int BEAT_W     = 1 + USER_W + 2 * LANE_W + DATA_W;
  localparam int BEAT_CNT_W = $clog2(BEATS + 1);
  localparam int PKT_PTR_W  = $clog2(PACKETS) + 1;
  localparam int DESC_CNT_W = $clog2(DESCS + 1);
  localparam int PKT_W      = 1 + 8;

  logic test_en;

  assign test_en = scan_en | test_mode;

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------
  logic grant_q;
  logic stop_q;
  logic credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q  <= 1'b0;
      stop_q   <= 1'b1;
      credit_q <= 1'b0;
    end else begin
      grant_q  <= tx_grant;
      stop_q   <= tx_stop;
      credit_q <= desc_credit;
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup results and their order tags
  // ---------------------------------------------------------------------------
  // Within one result the order is d0, the packet, then d1. A descriptor is
  // tagged with the packets that it waits for. An open packet keeps the
  // descriptor entries that hold flushes of its slot made up to its own d0.
  logic [ORDER_W-1:0] packets_made;
  logic [ORDER_W-1:0] packets_sent;
  logic               packet_end;
  logic [DESCS-1:0]   desc_fire;
  logic [DESCS-1:0]   open_wait;
  logic [DESCS-1:0]   reserved;
  logic [DESCS-1:0]   oldest;
  logic [DESCS-1:0]   reserve;
  logic               reserve_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packets_made <= '0;
      packets_sent <= '0;
    end else begin
      packets_made <= packets_made + ORDER_W'(act_valid);
      packets_sent <= packets_sent + ORDER_W'(packet_end);
    end
  end

  // ---------------------------------------------------------------------------
  // Packet queue
  // ---------------------------------------------------------------------------
  logic [PKT_PTR_W-1:0] pkt_write;
  logic [PKT_PTR_W-1:0] pkt_req;
  logic [PKT_PTR_W-1:0] pkt_send;
  logic [PKT_PTR_W-1:0] pkt_send_next;
  logic [PKT_PTR_W-1:0] pkt_used_push;
  logic [PKT_W-1:0]     pkt_entry [PACKETS];
  logic [PACKETS-1:0]   pkt_live;
  logic [PACKETS-1:0]   pkt_match;
  logic [DESCS-1:0]     pkt_wait [PACKETS];

  // A flush waits only for the unsent packets of its flow slot, or for none.
  // Single packets carry a zero slot, which at worst holds a flush of way 0
  // in set 0 longer.
  for (genvar e = 0; e < PACKETS; e++) begin : gen_pkt
    logic             entry_clk;
    logic [PKT_W-1:0] stored;
    logic [CTX_W-1:0] slot;
    logic             push_here;

    assign push_here = act_valid & (pkt_write[PKT_PTR_W-2:0] == (PKT_PTR_W-1)'(e));

    rsc_clock_gate u_gate (
      .clk     (clk),
      .en      (push_here),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {act_open, act_beats};
      slot   <= act_slot;
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        pkt_wait[e] <= '0;
      else if (push_here)
        pkt_wait[e] <= open_wait & {DESCS{act_open}};
      else
        pkt_wait[e] <= pkt_wait[e] & ~desc_fire;
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        pkt_live[e] <= 1'b0;
      else if (push_here)
        pkt_live[e] <= 1'b1;
      else if (packet_end & (pkt_send[PKT_PTR_W-2:0] == (PKT_PTR_W-1)'(e)))
        pkt_live[e] <= 1'b0;
    end

    assign pkt_entry[e] = stored;
    assign pkt_match[e] = pkt_live[e] & (slot == d0_data[DSC_SLOT +: CTX_W]);
  end

  // A flush of an old context waits for the youngest unsent packet of its
  // slot, so that it leaves ahead of the packets of other slots made after
  // that one.
  logic [PACKETS-1:0]   match_order;
  logic [PKT_PTR_W-2:0] match_last;
  logic [ORDER_W-1:0]   d0_tag;

  always_comb begin
    for (int k = 0; k < PACKETS; k++)
      match_order[k] = pkt_match[pkt_send[PKT_PTR_W-2:0] + (PKT_PTR_W-1)'(k)];
    match_last = '0;
    for (int k = 0; k < PACKETS; k++)
      if (match_order[k])
        match_last = (PKT_PTR_W-1)'(k);
  end

  assign d0_tag = (pkt_match == '0) ? packets_sent : packets_sent + ORDER_W'(match_last) + 1'b1;

  // ---------------------------------------------------------------------------
  // Beat queue
  // ---------------------------------------------------------------------------
  // A beat is stored without the parts of tx_user that are zero in the slice
  // (the byte address below the line and the slice field of the slot), and
  // its tkeep, which is always one contiguous run of lanes, as the first and
  // last lane of that run.
  logic                  beat_push;
  logic                  send;
  logic [BEAT_CNT_W-1:0] beat_count;
  logic [BEAT_CNT_W-1:0] beat_count_next;
  logic [USER_W-1:0]     push_user;
  logic [LANE_W-1:0]     push_first;
  logic [LANE_W-1:0]     push_last;
  logic                  tx_last_next;
  logic [USER_W-1:0]     head_user;
  logic [LANE_W-1:0]     head_first;
  logic [LANE_W-1:0]     head_last;
  logic [DATA_W-1:0]     tx_data_next;
  logic [TX_USER_W-1:0]  tx_user_next;
  logic [KEEP_W-1:0]     tx_keep_next;

  assign beat_push = ab_valid & ab_ready;

  always_comb begin
    push_user = {ab_user[TX_USER_W-1:TXU_WINDOW],
                 ab_user[TXU_ADDR + LANE_W +: LINE_W],
                 ab_user[TXU_QUEUE +: QUEUE_W],
                 ab_user[TXU_SLOT +: CTX_W],
                 ab_user[TXU_KIND +: 2]};
    push_first = '0;
    for (int lane = KEEP_W - 1; lane >= 0; lane--)
      if (ab_keep[lane])
        push_first = LANE_W'(lane);
    push_last = '0;
    for (int lane = 0; lane < KEEP_W; lane++)
      if (ab_keep[lane])
        push_last = LANE_W'(lane);
  end

  rsc_fifo #(
    .WIDTH (BEAT_W),
    .DEPTH (BEATS)
  ) u_beat (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .push      (beat_push),
    .push_data ({ab_last, push_user, push_first, push_last, ab_data}),
    .pop       (send),
    .head_en   (send),
    .head_data ({tx_last_next, head_user, head_first, head_last, tx_data_next}),
    .count     (beat_count)
  );

  // the head is zero while no beat is sent, so only tkeep needs the send term
  always_comb begin
    tx_user_next = '0;
    tx_user_next[TX_USER_W-1:TXU_WINDOW]        = head_user[USER_W-1 -: TX_USER_W - TXU_WINDOW];
    tx_user_next[TXU_ADDR + LANE_W +: LINE_W]   = head_user[2 + CTX_W + QUEUE_W +: LINE_W];
    tx_user_next[TXU_QUEUE +: QUEUE_W]          = head_user[2 + CTX_W +: QUEUE_W];
    tx_user_next[TXU_SLOT +: CTX_W]             = head_user[2 +: CTX_W];
    tx_user_next[TXU_KIND +: 2]                 = head_user[1:0];
    for (int lane = 0; lane < KEEP_W; lane++)
      tx_keep_next[lane] = send & (LANE_W'(lane) >= head_first) & (LANE_W'(lane) <= head_last);
  end

  assign beat_count_next = beat_count + BEAT_CNT_W'(beat_push) - BEAT_CNT_W'(send);

  always_ff @(posedge clk) begin
    if (!rst_n)
      ab_ready <= 1'b0;
    else
      ab_ready <= beat_count_next < BEAT_CNT_W'(BEATS);
  end

  // ---------------------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------------------
  // A packet of LEAD beats or fewer takes the slots that follow its grant, so
  // it waits for all its beats, a longer one only for its first. A beat
  // pushed in this cycle counts. A short open packet also waits until at most
  // one flush of its slot is unsent, and that one is the oldest descriptor
  // and can reserve a credit, so that the flush leaves no later than the
  // packet's first beat. At most one request every other cycle, so avail can
  // take the length late.
  logic [PKT_W-1:0]   req_entry;
  logic               req_open;
  logic               req_long;
  logic [7:0]         req_beats;
  logic [7:0]         req_need;
  logic               req_ready;
  logic [8:0]         avail;
  logic [DESCS-1:0]   req_wait;
  logic               req_single;
  logic               desc_covered;
  logic [2:0]         req_out;
  logic               req_fire;

  always_comb begin
    req_entry    = pkt_entry[pkt_req[PKT_PTR_W-2:0]];
    req_beats    = req_entry[7:0];
    req_open     = req_entry[PKT_W-1];
    req_long     = req_beats > 8'(LEAD);
    req_need     = req_long ? 8'd1 : req_beats;
    req_ready    = ($signed(avail) >= $signed({1'b0, req_need})) | (beat_push & (avail == {1'b0, req_need} - 9'd1));
    req_wait     = pkt_wait[pkt_req[PKT_PTR_W-2:0]] & ~desc_fire;
    req_single   = (req_wait & (req_wait - 1'b1)) == '0;
    desc_covered = (req_wait == '0)
                 | (req_single & ((req_wait & oldest) != '0) & (reserve_ok | ((req_wait & reserved) != '0)));
    req_fire     = (pkt_req != pkt_write) & ~tx_req & ((req_out != 3'(REQS)) | grant_q)
                 & req_ready & (~req_open | req_long | desc_covered);
    reserve      = (req_fire & req_open & ~req_long) ? req_wait & ~reserved : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_req  <= 1'b0;
      pkt_req <= '0;
      req_out <= '0;
      avail   <= '0;
    end else begin
      tx_req  <= req_fire;
      pkt_req <= pkt_req + PKT_PTR_W'(req_fire);
      req_out <= req_out + 3'(req_fire) - 3'(grant_q);
      avail   <= avail + 9'(beat_push) - (tx_req ? {1'b0, tx_req_beats} : 9'd0);
    end
  end

  always_ff @(posedge clk)
    tx_req_beats <= req_beats;

  // ---------------------------------------------------------------------------
  // Beat stream
  // ---------------------------------------------------------------------------
  // The last LEAD beats of a packet leave only when all of them are queued,
  // so the merge can grant the next packet LEAD slots ahead. Gaps before them
  // are allowed, so a longer open packet holds back its first beat until the
  // flushes of its slot have left. send_ok is worked out a cycle early, which
  // leaves only the grant and stop pins on the path to the read selects.
  logic [2:0]         granted;
  logic               active;
  logic [7:0]         remain;
  logic [7:0]         remain_now;
  logic [7:0]         remain_next;
  logic [PKT_W-1:0]   send_entry;
  logic [PKT_W-1:0]   next_entry;
  logic [PKT_W-1:0]   first_entry;
  logic [DESCS-1:0]   first_wait;
  logic               first_clear;
  logic               active_next;
  logic               send_ok;
  logic               send_ok_next;

  assign send = send_ok & ((granted != '0) | grant_q) & ~stop_q;

  always_comb begin
    send_entry    = pkt_entry[pkt_send[PKT_PTR_W-2:0]];
    next_entry    = pkt_entry[pkt_send[PKT_PTR_W-2:0] + 1'b1];
    remain_now    = active ? remain : send_entry[7:0];
    packet_end    = send & (remain_now == 8'd1);
    active_next   = send ? ~packet_end : active;
    remain_next   = send ? remain_now - 8'd1 : remain;
    pkt_send_next = pkt_send + PKT_PTR_W'(packet_end);
    first_entry   = packet_end ? next_entry : send_entry;
    if (!active_next)
      remain_next = first_entry[7:0];
    first_wait    = (packet_end ? pkt_wait[pkt_send[PKT_PTR_W-2:0] + 1'b1] : pkt_wait[pkt_send[PKT_PTR_W-2:0]]) & ~desc_fire;
    first_clear   = active_next | ~first_entry[PKT_W-1] | (first_wait == '0);
    if (remain_next > 8'(LEAD))
      send_ok_next = (beat_count_next != '0) & first_clear;
    else
      send_ok_next = {4'd0, beat_count_next} >= remain_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted  <= '0;
      active   <= 1'b0;
      pkt_send <= '0;
      send_ok  <= 1'b0;
      tx_valid <= 1'b0;
    end else begin
      granted  <= granted + 3'(grant_q) - 3'(packet_end);
      active   <= active_next;
      pkt_send <= pkt_send_next;
      send_ok  <= send_ok_next;
      tx_valid <= send;
    end
  end

  always_ff @(posedge clk)
    remain <= remain_next;

  // The beat bus is zero while no beat is sent, because the merge ORs the
  // four slice buses into one register.
  always_ff @(posedge clk) begin
    tx_last <= tx_last_next;
    tx_user <= tx_user_next;
    tx_keep <= tx_keep_next;
    tx_data <= tx_data_next;
  end

  // ---------------------------------------------------------------------------
  // Packet write pointer
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n)
      pkt_write <= '0;
    else
      pkt_write <= pkt_write + PKT_PTR_W'(act_valid);
  end

  assign pkt_used_push = pkt_write + PKT_PTR_W'(act_valid) - pkt_send;

  // ---------------------------------------------------------------------------
  // Descriptor queue
  // ---------------------------------------------------------------------------
  logic [DESC_CNT_W-1:0] desc_count_push;
  logic [4:0]            desc_room;
  logic [4:0]            pkt_room;

  rsc_outq_desc #(
    .DEPTH   (DESCS),
    .ORDER_W (ORDER_W),
    .CTX_W   (CTX_W)
  ) u_desc (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (test_en),
    .d0_valid     (d0_valid),
    .d0_data      (d0_data),
    .d0_tag       (d0_tag),
    .d1_valid     (d1_valid),
    .d1_data      (d1_data),
    .d1_tag       (packets_made + ORDER_W'(act_valid)),
    .packets_sent (packets_sent),
    .credit_q     (credit_q),
    .open_slot    (act_slot),
    .reserve      (reserve),
    .count_push   (desc_count_push),
    .fire         (desc_fire),
    .open_wait    (open_wait),
    .reserved     (reserved),
    .oldest       (oldest),
    .reserve_ok   (reserve_ok),
    .desc_valid   (desc_valid),
    .desc_data    (desc_data)
  );

  // ---------------------------------------------------------------------------
  // Free entries for the lookup
  // ---------------------------------------------------------------------------
  // The packet queue is counted too, so a lookup that passes the check on
  // desc_free can always push its packet. Entries freed in this cycle count
  // a cycle late, which keeps the sends off this path.
  always_comb begin
    desc_room = 5'(DESCS) - 5'(desc_count_push);
    pkt_room  = 5'(PACKETS) - 5'(pkt_used_push);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      desc_free <= '0;
    else
      desc_free <= (pkt_room < desc_room) ? 4'(pkt_room) : 4'(desc_room);
  end

endmodule
