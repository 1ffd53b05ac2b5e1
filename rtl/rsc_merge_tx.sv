// ============================================================================
// rsc_merge_tx.sv : packet pull, shared output buffer and tx_ port
// ============================================================================

module rsc_merge_tx
  import rsc_pkg::*;
#(
  parameter int HELD_W = 3
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        port_rst_n,
  input  logic                        test_en,
  input  logic [SLICES-1:0]           sl_tx_req,
  input  logic [SLICES*8-1:0]         sl_tx_req_beats,
  output logic [SLICES-1:0]           sl_tx_grant,
  output logic [SLICES-1:0]           sl_tx_stop,
  input  logic [SLICES-1:0]           sl_tx_valid,
  input  logic [SLICES*DATA_W-1:0]    sl_tx_data,
  input  logic [SLICES*KEEP_W-1:0]    sl_tx_keep,
  input  logic [SLICES-1:0]           sl_tx_last,
  input  logic [SLICES*TX_USER_W-1:0] sl_tx_user,
  output logic [SLICES-1:0]           land_slice,
  output logic                        land_open,
  output logic [SLOT_W-3:0]           land_slot,
  input  logic [2:0]                  open_need,
  input  logic [SLICES-1:0]           desc_slice,
  input  logic                        desc_tready,
  output logic [SLICES*HELD_W-1:0]    held_stay,
  output logic [SLICES-1:0]           beat_slice,
  output logic [DATA_W-1:0]           tx_tdata,
  output logic [KEEP_W-1:0]           tx_tkeep,
  output logic                        tx_tlast,
  output logic [TX_USER_W-1:0]        tx_tuser,
  output logic                        tx_tvalid,
  input  logic                        tx_tready
);

  // Grant lead and request credits must match rsc_outq.
  localparam int LEAD      = 4;
  localparam int REQS      = 4;
  localparam int SKID      = 4;
  localparam int REQ_CNT_W = $clog2(REQS + 1);
  localparam int SKID_CNT_W = $clog2(SKID + 1);
  localparam int BEAT_W    = 1 + TX_USER_W + KEEP_W + DATA_W;
  localparam int USER_LSB  = DATA_W + KEEP_W;
  localparam int SLICE_LSB = USER_LSB + TXU_SLOT + SLOT_W - 2;
  localparam int ADDR_W    = TXU_WINDOW - TXU_ADDR;
  localparam int MARK_W    = 4;
  localparam int WORD_W    = SLICES + MARK_W + BEAT_W;

  // ---------------------------------------------------------------------------
  // Requests, one FIFO per slice behind the pin register
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0]    req_q;
  logic [7:0]           req_beats_q [SLICES];
  logic [REQ_CNT_W-1:0] req_count   [SLICES];
  logic [7:0]           req_head    [SLICES];
  logic [SLICES-1:0]    candidate;
  logic [7:0]           cand_beats  [SLICES];
  logic [SLICES-1:0]    grant;

  always_ff @(posedge clk) begin
    if (!rst_n)
      req_q <= '0;
    else
      req_q <= sl_tx_req;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLICES; i++)
      req_beats_q[i] <= sl_tx_req_beats[i*8 +: 8];
  end

  for (genvar i = 0; i < SLICES; i++) begin : gen_req
    logic queued;

    assign queued = req_count[i] != '0;

    rsc_fifo #(
      .WIDTH (8),
      .DEPTH (REQS)
    ) u_req (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_en   (test_en),
      .push      (req_q[i] & (queued | ~grant[i])),
      .push_data (req_beats_q[i]),
      .pop       (grant[i] & queued),
      .head_en   (1'b1),
      .head_data (req_head[i]),
      .count     (req_count[i])
    );

    assign candidate[i]  = queued | req_q[i];
    assign cand_beats[i] = queued ? req_head[i] : req_beats_q[i];
  end

  // ---------------------------------------------------------------------------
  // Landing register
  // ---------------------------------------------------------------------------
  // Only the granted slice drives its beat lines, and idle slices drive zero,
  // so the four buses are ORed into one register.
  logic [SLICES-1:0] arrive_q;
  logic [BEAT_W-1:0] land;
  logic [BEAT_W-1:0] bus_or;
  logic              arrive;
  logic [1:0]        arrive_slice;
  logic [BEAT_W-1:0] arrive_word;

  always_comb begin
    bus_or = '0;
    for (int i = 0; i < SLICES; i++)
      bus_or = bus_or | {sl_tx_last[i],
                         sl_tx_user[i*TX_USER_W +: TX_USER_W],
                         sl_tx_keep[i*KEEP_W +: KEEP_W],
                         sl_tx_data[i*DATA_W +: DATA_W]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      arrive_q <= '0;
    else
      arrive_q <= sl_tx_valid;
  end

  always_ff @(posedge clk)
    land <= bus_or;

  always_comb begin
    arrive       = |arrive_q;
    arrive_slice = '0;
    for (int i = 0; i < SLICES; i++)
      if (arrive_q[i])
        arrive_slice = 2'(i);
    arrive_word = land;
    arrive_word[SLICE_LSB +: 2] = land[SLICE_LSB +: 2] | arrive_slice;
  end

  // ---------------------------------------------------------------------------
  // Stop loop
  // ---------------------------------------------------------------------------
  // A slot opened in cycle s lands in cycle s+4. It is opened only while the
  // buffer and port register can hold it together with every beat already on
  // its way, which is this cycle's landing and the last three open slots.
  logic [2:0]            history;
  logic [1:0]            history_count;
  logic [SKID_CNT_W-1:0] buf_fill;
  logic                  out_valid;
  logic                  depart;
  logic                  go_stay;
  logic                  go_depart;
  logic                  go;

  // A departure on tx_ frees one more place, and a landing takes one. Both
  // only select between decisions made from registers, so that tx_tready and
  // the landing flags pass few gates.
  logic [3:0] fill_base;

  always_comb begin
    history_count = 2'(history[0]) + 2'(history[1]) + 2'(history[2]);
    fill_base     = 4'(buf_fill) + 4'(out_valid) + 4'(history_count);
    go_stay       = arrive ? fill_base <= 4'(SKID - 1) : fill_base <= 4'(SKID);
    go_depart     = arrive ? fill_base <= 4'(SKID) : fill_base <= 4'(SKID + 1);
    go            = depart ? go_depart : go_stay;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history    <= '0;
      sl_tx_stop <= '1;
    end else begin
      history    <= {history[1:0], go};
      sl_tx_stop <= {SLICES{~go}};
    end
  end

  // ---------------------------------------------------------------------------
  // Grant schedule
  // ---------------------------------------------------------------------------
  // A packet of LEAD beats or fewer fills the next open slots from its grant.
  // A longer one is unlocked until its beat LEAD from the end lands. The
  // slice sends its last LEAD beats back to back, so the end is then known.
  logic [2:0] left;
  logic       unlocked;
  logic [8:0] owed;
  logic [1:0] lead;
  logic       lock;
  logic       slot_free;
  logic [1:0] last_slice;
  logic [1:0] pick;
  logic       found;
  logic [7:0] win_beats;
  logic       win_short;
  logic       grant_any_q;
  logic [7:0] grant_beats_q;
  logic [2:0] left_next;
  logic       unlocked_next;

  // The winner, its length and its next count are worked out from registers
  // alone. A free slot only enables the grant, and the landing flags and go
  // only select among the results.
  logic [SLICES-1:0] order;
  logic              any_candidate;
  logic [2:0]        win_left;
  logic [2:0]        win_left_go;
  logic [2:0]        lead_left;
  logic [2:0]        lead_left_go;
  logic [2:0]        left_go;

  // The index is a two-bit variable, because Yosys elaborates a size cast
  // of an int sum here to a grant of zero.
  always_comb begin
    order         = '0;
    any_candidate = 1'b0;
    pick          = last_slice;
    for (int k = 1; k <= SLICES; k++) begin
      pick = pick + 2'd1;
      if (!any_candidate && candidate[pick]) begin
        order[pick]   = 1'b1;
        any_candidate = 1'b1;
      end
    end

    win_beats = '0;
    for (int i = 0; i < SLICES; i++)
      win_beats = win_beats | (cand_beats[i] & {8{order[i]}});
    win_short   = win_beats <= 8'(LEAD);
    win_left    = win_short ? win_beats[2:0] : '0;
    win_left_go = win_short ? win_beats[2:0] - 3'd1 : '0;

    lead         = 2'(LEAD - 1) - history_count;
    lead_left    = 3'(lead);
    lead_left_go = (lead == '0) ? '0 : 3'(lead) - 3'd1;
    left_go      = (left == '0) ? '0 : left - 3'd1;
  end

  always_comb begin
    lock      = unlocked & arrive & (owed == 9'(LEAD));
    slot_free = unlocked ? (lock & (lead == '0)) : (left == '0);
    grant     = order & {SLICES{slot_free}};
    found     = slot_free & any_candidate;

    left_next     = go ? left_go : left;
    unlocked_next = unlocked;
    if (found) begin
      unlocked_next = ~win_short;
      left_next     = go ? win_left_go : win_left;
    end else if (lock) begin
      unlocked_next = 1'b0;
      left_next     = go ? lead_left_go : lead_left;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left        <= '0;
      unlocked    <= 1'b0;
      owed        <= '0;
      last_slice  <= '0;
      sl_tx_grant <= '0;
      grant_any_q <= 1'b0;
    end else begin
      left        <= left_next;
      unlocked    <= unlocked_next;
      owed        <= owed + (grant_any_q ? 9'(grant_beats_q) : 9'd0) - 9'(arrive);
      sl_tx_grant <= grant;
      grant_any_q <= found;
      for (int i = 0; i < SLICES; i++)
        if (grant[i])
          last_slice <= 2'(i);
    end
  end

  always_ff @(posedge clk)
    grant_beats_q <= win_beats;

  // ---------------------------------------------------------------------------
  // Flushes ahead of an open packet
  // ---------------------------------------------------------------------------
  // A slice sends an open packet's first beat no earlier than the last
  // descriptor made before it, so every flush of the beat's slot that it
  // waits for is in the merge when it lands. open_need counts that slice's
  // descriptors in the merge up to the last such flush, and the beat is marked
  // with the accepted count that it must reach. Descriptors behind that flush
  // may leave before the beat, so the mark is compared as a signed difference.
  // The counts are a packed array, because synthesis would otherwise make a
  // memory of them and merge its read ports behind the load_out select.
  logic [SLICES-1:0][MARK_W-1:0] desc_left;
  logic [MARK_W-1:0]             arrive_mark;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < SLICES; i++)
        desc_left[i] <= '0;
    end else begin
      for (int i = 0; i < SLICES; i++)
        if (desc_slice[i] & desc_tready)
          desc_left[i] <= desc_left[i] + MARK_W'(1);
    end
  end

  assign land_slice  = arrive_q;
  assign land_open   = (land[USER_LSB + TXU_KIND +: 2] == KIND_OPEN) & (land[USER_LSB + TXU_ADDR +: ADDR_W] == '0);
  assign land_slot   = land[USER_LSB + TXU_SLOT +: SLOT_W - 2];
  assign arrive_mark = desc_left[arrive_slice] + MARK_W'(open_need);

  // ---------------------------------------------------------------------------
  // Shared output buffer and port register
  // ---------------------------------------------------------------------------
  // A waiting open beat stays in the port register with tx_tvalid low, so the
  // port register still counts as room in the stop loop. The next state is
  // worked out for a port register that loads and for one that holds, each
  // with and without a descriptor taken on desc_, and load_out (which carries
  // tx_tready) and desc_tready only select, so that both pass few gates. The
  // fill is counted here rather than in the FIFO, whose count would put its
  // adder after tx_tready.
  logic                  load_out;
  logic                  from_buf;
  logic                  head_valid;
  logic [WORD_W-1:0]     buf_head;
  logic [WORD_W-1:0]     head;
  logic [SLICES-1:0]     head_owner;
  logic [MARK_W-1:0]     head_left;
  logic [MARK_W-1:0]     head_ahead;
  logic                  head_waits;
  logic                  head_mine;
  logic [MARK_W-1:0]     out_left;
  logic                  out_mine;
  logic                  out_clk;
  logic [BEAT_W-1:0]     out_word;
  logic [MARK_W-1:0]     out_mark;
  logic [SLICES-1:0]     out_owner;
  logic                  out_wait;
  logic [1:0]            wait_load;
  logic [1:0]            wait_hold;
  logic [1:0]            send_load;
  logic [1:0]            send_hold;
  logic [SKID_CNT_W-1:0] fill_load;
  logic [SKID_CNT_W-1:0] fill_hold;
  logic                  buf_push;
  logic                  buf_pop;

  // the beat waits while its mark is ahead of the accepted count, counting one accepted now
  always_comb begin
    from_buf   = buf_fill != '0;
    head_valid = from_buf | arrive;
    head       = from_buf ? buf_head : {arrive_q, arrive_mark, arrive_word};
    head_owner = head[BEAT_W + MARK_W +: SLICES];
    head_left  = '0;
    out_left   = '0;
    for (int i = 0; i < SLICES; i++) begin
      head_left = head_left | (desc_left[i] & {MARK_W{head_owner[i]}});
      out_left  = out_left | (desc_left[i] & {MARK_W{out_owner[i]}});
    end
    head_ahead = from_buf ? buf_head[BEAT_W +: MARK_W] - head_left : MARK_W'(open_need);
    head_waits = ~head_ahead[MARK_W-1] & (head_ahead != '0);
    head_mine  = (head_ahead == MARK_W'(1)) & |(desc_slice & head_owner);
    out_mine   = |(desc_slice & out_owner);

    // index: desc_tready
    wait_load[0] = head_valid & head_waits;
    wait_load[1] = head_valid & head_waits & ~head_mine;
    wait_hold[0] = out_wait & (out_left != out_mark);
    wait_hold[1] = out_wait & (out_mine ? (out_left + MARK_W'(1) != out_mark) : (out_left != out_mark));
    send_load    = {2{head_valid}} & ~wait_load;
    send_hold    = {2{out_valid}} & ~wait_hold;

    fill_load = from_buf ? buf_fill + SKID_CNT_W'(arrive) - SKID_CNT_W'(1) : '0;
    fill_hold = buf_fill + SKID_CNT_W'(arrive);

    load_out = ~out_valid | depart;
    buf_push = arrive & ~(load_out & ~from_buf);
    buf_pop  = load_out & from_buf;
  end

  // push follows tx_tready, which arrives late, so the buffer's entries
  // load through data enables rather than clock gates
  rsc_fifo_enabled #(
    .WIDTH (WORD_W),
    .DEPTH (SKID)
  ) u_buf (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (buf_push),
    .push_data ({arrive_q, arrive_mark, arrive_word}),
    .pop       (buf_pop),
    .head_en   (1'b1),
    .head_data (buf_head),
    .count     ()
  );

  rsc_clock_gate u_out_gate (
    .clk     (clk),
    .en      (load_out),
    .test_en (test_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_word  <= head[BEAT_W-1:0];
    out_mark  <= head[BEAT_W +: MARK_W];
    out_owner <= head_owner;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_fill  <= '0;
      out_valid <= 1'b0;
      out_wait  <= 1'b0;
    end else begin
      buf_fill  <= load_out ? fill_load : fill_hold;
      out_valid <= load_out ? head_valid : out_valid;
      out_wait  <= load_out ? wait_load[desc_tready] : wait_hold[desc_tready];
    end
  end

  // tx_tvalid has its own register, cleared by the synchroniser's output an
  // edge ahead of the rest of the merge
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n)
      tx_tvalid <= 1'b0;
    else
      tx_tvalid <= load_out ? send_load[desc_tready] : send_hold[desc_tready];
  end

  assign tx_tlast  = out_word[BEAT_W-1];
  assign tx_tuser  = out_word[USER_LSB +: TX_USER_W];
  assign tx_tkeep  = out_word[DATA_W +: KEEP_W];
  assign tx_tdata  = out_word[DATA_W-1:0];
  assign depart    = tx_tvalid & tx_tready;

  // ---------------------------------------------------------------------------
  // Beats held, by slice
  // ---------------------------------------------------------------------------
  // A descriptor of a slice waits for the beats of that slice held here when
  // it arrives, since each of them left the slice before it. held_stay counts
  // them as if the beat on tx_ stayed, and the beat's slice is given apart.
  logic [HELD_W-1:0] held [SLICES];

  always_comb begin
    for (int i = 0; i < SLICES; i++) begin
      beat_slice[i]                 = tx_tvalid & out_owner[i];
      held_stay[i*HELD_W +: HELD_W] = held[i] + HELD_W'(arrive_q[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < SLICES; i++)
        held[i] <= '0;
    end else begin
      for (int i = 0; i < SLICES; i++)
        if (beat_slice[i] & tx_tready)
          held[i] <= held_stay[i*HELD_W +: HELD_W] - HELD_W'(1);
        else
          held[i] <= held_stay[i*HELD_W +: HELD_W];
    end
  end

endmodule
