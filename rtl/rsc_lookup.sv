// ============================================================================
// rsc_lookup.sv : flow-table lookup and update pipeline
// ============================================================================

module rsc_lookup
  import rsc_pkg::*;
#(
  parameter int WAYS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 hdr_valid,
  input  logic [INFO_W-1:0]    hdr_info,
  output logic                 hdr_pop,

  input  logic [13:0]          hold_us,
  input  logic [5:0]           idle,
  input  logic [2:0]           idle_shift,
  input  logic [15:0]          byte_limit,
  input  logic [5:0]           seg_limit,
  input  logic                 coalesce_en,
  input  logic                 flush_all,
  input  logic [TIME_W-1:0]    time_us,
  input  logic [3:0]           desc_free,

  output logic                 act_valid,
  output logic                 act_open,
  output logic [1:0]           act_kind,
  output logic [TX_USER_W-1:0] act_user,
  output logic [5:0]           act_rot,
  output logic [7:0]           act_hdr_len,
  output logic [15:0]          act_offset,
  output logic [15:0]          act_pay_len,
  output logic [7:0]           act_beats,
  output logic                 d0_valid,
  output logic [DESC_W-1:0]    d0_data,
  output logic                 d1_valid,
  output logic [DESC_W-1:0]    d1_data
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int LRU_W        = lru_width(WAYS);
  localparam int STAMP_W      = stamp_width(WAYS);
  localparam int SLICE_W      = HASH_SET - HASH_SLICE;
  localparam int WAY_W        = SLOT_W - SET_W - SLICE_W;
  localparam int SEQ_W        = ENT_ACK - ENT_SEQ;
  localparam int OFFSET_W     = ENT_SEGS - ENT_OFFSET;
  localparam int SEGS_W       = ENT_OPEN - ENT_SEGS;
  localparam int CLASS_W      = INF_HASH - INF_CLASS;
  localparam int FLAGS_W      = INF_WINDOW - INF_FLAGS;
  localparam int WINDOW_W     = INF_HDR_LEN - INF_WINDOW;
  localparam int HDR_W        = INF_PAY_LEN - INF_HDR_LEN;
  localparam int PAY_W        = INFO_W - INF_PAY_LEN;
  localparam int LINE_W       = $clog2(KEEP_W);
  localparam int BEATS_W      = 8;
  localparam int KIND_W       = $bits(KIND_SINGLE);
  localparam int DKIND_W      = $bits(DESC_FLUSH);
  localparam int CAUSE_W      = $bits(CAUSE_PSH);
  localparam int NEAR_W       = 16;
  localparam int HEADER_DESCS = 2;
  localparam int SCAN_DESCS   = 1;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  // slots and sweep
  logic                            write_slot;
  logic                            sweep_active;
  logic [SET_W-1:0]                sweep_set;

  // C0
  logic [2:0]                      reserved;
  logic                            room_header;
  logic                            room_scan;
  logic                            read_slot;
  logic                            header_go;
  logic                            scan_go;
  logic [SET_W-1:0]                header_set;
  logic [SET_W-1:0]                issue_set;
  logic [SET_W-1:0]                sram_addr;
  logic [ENTRY_W-1:0]              write_entry;
  logic [AGING_W-1:0]              write_aging;
  logic                            aging_we;

  // scanner
  logic [SET_W-1:0]                scan_set;
  logic                            scan_forced;
  logic                            scan_flush_all;
  logic                            visit_done;
  logic [OPEN_W-1:0]               hold_now;
  logic [OPEN_W-1:0]               hold_edge;
  logic                            hold_wrap;
  logic                            hold_on;
  logic [STAMP_W-1:0]              idle_now;
  logic [STAMP_W-1:0]              idle_edge;
  logic                            idle_wrap;
  logic                            idle_on;

  // C1 registers
  logic                            c1_valid;
  logic                            c1_scan;
  logic                            c1_flush_all;
  logic [SET_W-1:0]                c1_set;
  logic                            c1_same_set;
  logic [CLASS_W-1:0]              c1_class;
  logic [TAG_W-1:0]                c1_tag;
  logic [QUEUE_W-1:0]              c1_queue;
  logic [SEQ_W-1:0]                c1_seq;
  logic [SEQ_W-1:0]                c1_ack;
  logic [FLAGS_W-1:0]              c1_flags;
  logic [WINDOW_W-1:0]             c1_window;
  logic [HDR_W-1:0]                c1_hdr_len;
  logic [PAY_W-1:0]                c1_pay_len;
  logic [OFFSET_W-1:0]             c1_byte_limit;
  logic [SEGS_W-1:0]               c1_seg_limit;
  logic                            c1_coalesce;

  // C1 logic
  logic [WAYS-1:0][ENTRY_W-1:0]    way_rdata;
  logic [AGING_W-1:0]              aging_rdata;
  logic                            forward;
  logic [WAYS-1:0][ENTRY_W-1:0]    way_entry;
  logic [AGING_W-1:0]              aging_word;
  logic [WAYS-1:0]                 way_valid;
  logic [WAYS-1:0]                 way_invalid;
  logic [WAYS-1:0]                 way_hit;
  logic [WAYS-1:0]                 way_expired;
  logic [WAYS-1:0]                 way_last;
  logic [WAYS-1:0]                 way_open;
  logic [WAYS-1:0]                 way_free;
  logic [WAYS-1:0]                 way_first;
  logic [WAYS-1:0]                 victim;
  logic                            any_hit;
  logic                            any_free;
  logic                            any_expired;
  logic                            more_expired;
  logic [WAYS-1:0]                 header_pick;
  logic [WAYS-1:0]                 pick;
  logic [WAYS-1:0]                 held_way;
  logic                            held;
  logic [ENTRY_W-1:0]              picked_entry;
  logic                            c1_tcp;
  logic [FLAGS_W-1:0]              coalesce_flags;
  logic                            c1_appendable;
  logic                            c1_long_hdr;
  logic [PAY_W:0]                  c1_frame_len;
  logic                            c1_can_open;
  logic [PAY_W:0]                  c1_room;
  logic [SEGS_W-1:0]               c1_segs_close;
  logic [PAY_W:0]                  c1_frame_round;
  logic [PAY_W:0]                  c1_pay_round;

  // C2 registers
  logic                            c2_valid;
  logic                            c2_scan;
  logic                            c2_flush_all;
  logic [SET_W-1:0]                c2_set;
  logic                            c2_hit;
  logic [WAYS-1:0]                 c2_pick;
  logic [WAYS-1:0]                 c2_free;
  logic                            c2_any_free;
  logic                            c2_held;
  logic [ENTRY_W-1:0]              c2_entry;
  logic [AGING_W-1:0]              c2_aging;
  logic                            c2_appendable;
  logic                            c2_can_open;
  logic                            c2_psh;
  logic [TAG_W-1:0]                c2_tag;
  logic [QUEUE_W-1:0]              c2_queue;
  logic [SEQ_W-1:0]                c2_seq;
  logic [SEQ_W-1:0]                c2_next_seq;
  logic [SEQ_W-1:0]                c2_ack;
  logic [SEQ_W-NEAR_W-1:0]         c2_ack_prev;
  logic [WINDOW_W-1:0]             c2_window;
  logic [HDR_W-1:0]                c2_hdr_len;
  logic [PAY_W-1:0]                c2_pay_len;
  logic [OFFSET_W-1:0]             c2_frame_len;
  logic [BEATS_W-1:0]              c2_frame_beats;
  logic [PAY_W:0]                  c2_pay_round;
  logic [PAY_W:0]                  c2_room;
  logic [SEGS_W-1:0]               c2_segs_close;

  // C2 logic
  logic                            e_valid;
  logic [QUEUE_W-1:0]              e_queue;
  logic [SEQ_W-1:0]                e_seq;
  logic [SEQ_W-1:0]                e_ack;
  logic [OFFSET_W-1:0]             e_offset;
  logic [SEGS_W-1:0]               e_segs;
  logic [OPEN_W-1:0]               e_open;
  logic [WAY_W-1:0]                c2_way;
  logic [SLOT_W-1:0]               c2_slot;
  logic                            ack_behind;
  logic                            ack_near;
  logic                            same_flow;
  logic                            fits;
  logic                            close_bytes;
  logic                            close_segs;
  logic                            closes;
  logic                            header_op;
  logic                            append;
  logic                            opens;
  logic                            flush_old;
  logic                            evict;
  logic                            single;
  logic                            timer_flush;
  logic                            use_way;
  logic                            moved;
  logic [WAYS-1:0]                 open_pick;
  logic [WAY_W-1:0]                open_way;
  logic [SLOT_W-1:0]               open_slot;
  logic                            table_write;
  logic [OFFSET_W-1:0]             new_offset;
  logic [SEGS_W-1:0]               new_segs;
  logic [SEQ_W-1:0]                new_seq;
  logic [OPEN_W-1:0]               new_open;
  logic [ENTRY_W-1:0]              new_entry;
  logic [AGING_W-1:0]              aging_marked;
  logic [AGING_W-1:0]              marked_pick;
  logic [AGING_W-1:0]              marked_free;
  logic [CAUSE_W-1:0]              d0_cause;
  logic [CAUSE_W-1:0]              d1_cause;
  logic [DESC_W-1:0]               d0_next;
  logic [DESC_W-1:0]               d1_next;
  logic [KIND_W-1:0]               kind_next;
  logic [OFFSET_W-1:0]             offset_next;
  logic [PAY_W:0]                  append_round;
  logic [TX_USER_W-1:0]            user_next;

  // last packet
  logic                            last_valid;
  logic [SET_W-1:0]                last_set;
  logic [WAY_W-1:0]                last_way;

  // C3 registers
  logic                            wb_valid;
  logic [WAYS-1:0]                 wb_clear;
  logic [WAYS-1:0]                 wb_touch;
  logic [SET_W-1:0]                wb_set;
  logic [ENTRY_W-1:0]              wb_entry;
  logic [AGING_W-1:0]              wb_aging;

  // ---------------------------------------------------------------------------
  // Slots and post-reset sweep
  // ---------------------------------------------------------------------------
  // Even cycles are read slots (C0), odd cycles write slots (C3). The sweep
  // writes zero to one set of every SRAM a cycle and holds off every issue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot   <= 1'b0;
      sweep_active <= 1'b1;
      sweep_set    <= '0;
    end else begin
      write_slot <= ~write_slot;
      if (sweep_active)
        sweep_set <= sweep_set + 1'b1;
      if (&sweep_set)
        sweep_active <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // C0: issue
  // ---------------------------------------------------------------------------
  // Descriptor room. Only the operation in C2 holds a reservation here: C1 is
  // empty on every read slot, and the operation before it pushed in the
  // previous cycle, which desc_free already counts.
  assign reserved    = c2_valid ? (c2_scan ? 3'(SCAN_DESCS) : 3'(HEADER_DESCS)) : 3'd0;
  assign room_header = {1'b0, desc_free} >= 5'(reserved) + 5'(HEADER_DESCS);
  assign room_scan   = {1'b0, desc_free} >= 5'(reserved) + 5'(SCAN_DESCS);

  // slot arbitration
  assign read_slot  = ~write_slot & ~sweep_active;
  assign header_go  = read_slot & hdr_valid & room_header & ~scan_forced;
  assign scan_go    = read_slot & room_scan & ~header_go;
  assign hdr_pop    = header_go;
  assign header_set = hdr_info[INF_HASH + HASH_SET +: SET_W];
  assign issue_set  = header_go ? header_set : scan_set;

  // SRAM ports
  assign sram_addr   = sweep_active ? sweep_set : (write_slot ? wb_set : issue_set);
  assign write_entry = sweep_active ? '0 : wb_entry;
  assign write_aging = sweep_active ? '0 : wb_aging;
  assign aging_we    = sweep_active | wb_valid;

  for (genvar i = 0; i < WAYS; i++) begin : gen_way
    logic               way_we;
    logic [ENTRY_W-1:0] way_wdata;

    assign way_we = sweep_active | (wb_valid & wb_touch[i]);

    always_comb begin
      way_wdata            = write_entry;
      way_wdata[ENT_VALID] = write_entry[ENT_VALID] & ~wb_clear[i];
    end

    rsc_sram_256x128 u_way (
      .clk   (clk),
      .ce    (header_go | scan_go | way_we),
      .we    (way_we),
      .addr  (sram_addr),
      .wdata (way_wdata),
      .rdata (way_rdata[i])
    );
  end

  rsc_sram_256x32 u_aging (
    .clk   (clk),
    .ce    (header_go | scan_go | aging_we),
    .we    (aging_we),
    .addr  (sram_addr),
    .wdata (write_aging),
    .rdata (aging_rdata)
  );

  // C1 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
      c1_scan  <= 1'b0;
    end else begin
      c1_valid <= header_go | scan_go;
      c1_scan  <= scan_go;
    end
  end

  always_ff @(posedge clk) begin
    c1_flush_all  <= scan_flush_all;
    c1_set        <= issue_set;
    c1_same_set   <= issue_set == c2_set;
    c1_class      <= hdr_info[INF_CLASS +: CLASS_W];
    c1_tag        <= hdr_info[INF_HASH + HASH_TAG +: TAG_W];
    c1_queue      <= hdr_info[INF_QUEUE +: QUEUE_W];
    c1_seq        <= hdr_info[INF_SEQ +: SEQ_W];
    c1_ack        <= hdr_info[INF_ACK +: SEQ_W];
    c1_flags      <= hdr_info[INF_FLAGS +: FLAGS_W];
    c1_window     <= hdr_info[INF_WINDOW +: WINDOW_W];
    c1_hdr_len    <= hdr_info[INF_HDR_LEN +: HDR_W];
    c1_pay_len    <= hdr_info[INF_PAY_LEN +: PAY_W];
    c1_byte_limit <= byte_limit;
    c1_seg_limit  <= seg_limit;
    c1_coalesce   <= coalesce_en;
  end

  // ---------------------------------------------------------------------------
  // Timer scanner
  // ---------------------------------------------------------------------------
  assign visit_done = c1_valid & c1_scan & ~more_expired;

  rsc_scanner #(
    .WAYS (WAYS)
  ) u_scanner (
    .clk             (clk),
    .rst_n           (rst_n),
    .read_slot       (read_slot),
    .scan_go         (scan_go),
    .visit_done      (visit_done),
    .visit_flush_all (c1_flush_all),
    .flush_all       (flush_all),
    .hold_us         (hold_us),
    .idle            (idle),
    .idle_shift      (idle_shift),
    .time_us         (time_us),
    .scan_set        (scan_set),
    .scan_forced     (scan_forced),
    .scan_flush_all  (scan_flush_all),
    .hold_now        (hold_now),
    .hold_edge       (hold_edge),
    .hold_wrap       (hold_wrap),
    .hold_on         (hold_on),
    .idle_now        (idle_now),
    .idle_edge       (idle_edge),
    .idle_wrap       (idle_wrap),
    .idle_on         (idle_on)
  );

  // ---------------------------------------------------------------------------
  // C1: forward, compare and pick a way
  // ---------------------------------------------------------------------------
  // The write-back register holds the previous operation's way and aging
  // word in this cycle, one cycle before the SRAM has them, so it replaces
  // them when the sets are equal.
  assign forward    = c1_same_set & wb_valid;
  assign aging_word = forward ? wb_aging : aging_rdata;

  for (genvar i = 0; i < WAYS; i++) begin : gen_compare
    logic [OPEN_W-1:0]  open_time;
    logic [STAMP_W-1:0] stamp;
    logic               hold_live;
    logic               idle_live;

    always_comb begin
      way_entry[i] = (forward & wb_touch[i]) ? wb_entry : way_rdata[i];
      way_entry[i][ENT_VALID] = (forward & wb_touch[i]) ? wb_entry[ENT_VALID] & ~wb_clear[i]
                                                        : way_rdata[i][ENT_VALID];
    end

    assign way_valid[i]   = way_entry[i][ENT_VALID];
    assign way_invalid[i] = ~way_valid[i];
    assign way_hit[i]     = way_valid[i] & (way_entry[i][ENT_TAG +: TAG_W] == c1_tag);
    assign way_last[i]    = last_valid & (last_set == c1_set) & (last_way == WAY_W'(i));
    assign way_open[i]    = way_invalid[i] & ~way_last[i];

    // expiry
    assign open_time = way_entry[i][ENT_OPEN +: OPEN_W];
    assign stamp     = aging_word[LRU_W + i * STAMP_W +: STAMP_W];

    assign hold_live = hold_wrap ? ((open_time > hold_edge) | (open_time <= hold_now))
                                 : ((open_time > hold_edge) & (open_time <= hold_now));
    assign idle_live = idle_wrap ? ((stamp > idle_edge) | (stamp <= idle_now))
                                 : ((stamp > idle_edge) & (stamp <= idle_now));

    assign way_expired[i] = way_valid[i] & (c1_flush_all | (hold_on & ~hold_live) | (idle_on & ~idle_live));
  end

  rsc_aging_victim #(
    .WAYS (WAYS)
  ) u_victim (
    .aging  (aging_word),
    .among  ({WAYS{1'b1}}),
    .victim (victim)
  );

  // An open takes the least recently used free way. The way of the slice's
  // last packet, when that packet was an open or an append, is not free: an
  // open packet in that slot would follow the last packet of the flushed
  // context at once and wait a cycle for its flush on desc_.
  rsc_aging_victim #(
    .WAYS (WAYS)
  ) u_free (
    .aging  (aging_word),
    .among  (way_open),
    .victim (way_free)
  );

  // lowest expired way
  always_comb begin
    any_expired  = 1'b0;
    more_expired = 1'b0;
    for (int i = 0; i < WAYS; i++) begin
      way_first[i] = way_expired[i] & ~any_expired;
      more_expired = more_expired | (way_expired[i] & any_expired);
      any_expired  = any_expired | way_expired[i];
    end
  end

  assign any_free = |way_open;

  // way select
  assign any_hit     = |way_hit;
  assign header_pick = any_hit ? way_hit : (any_free ? way_free : victim);
  assign pick        = c1_scan ? way_first : header_pick;

  // With no free way, an open that would take the way of the last packet
  // (the hit way, the way left invalid, or the eviction victim) is held, and
  // the segment leaves single.
  assign held_way = any_hit ? way_hit : (way_invalid | victim);
  assign held     = ~any_free & (|(held_way & way_last));

  always_comb begin
    picked_entry = '0;
    for (int i = 0; i < WAYS; i++)
      picked_entry = picked_entry | (way_entry[i] & {ENTRY_W{pick[i]}});
  end

  // header terms, ahead of C2
  assign c1_tcp         = (c1_class == CLASS_TCP4) | (c1_class == CLASS_TCP6);
  assign coalesce_flags = c1_flags & ~(FLAGS_W'(1) << FLAG_ACK) & ~(FLAGS_W'(1) << FLAG_PSH);
  // Headers shorter than one beat could need an extra output beat on append,
  // so such segments are never coalesced.
  assign c1_long_hdr    = c1_hdr_len >= HDR_W'(KEEP_W);
  assign c1_appendable  = c1_tcp & c1_coalesce & c1_long_hdr & (|c1_pay_len) & ~(|coalesce_flags);
  assign c1_frame_len   = (PAY_W + 1)'(c1_hdr_len) + (PAY_W + 1)'(c1_pay_len);
  assign c1_can_open    = c1_appendable & ~c1_flags[FLAG_PSH] & (c1_seg_limit >= 2)
                        & (c1_frame_len < {1'b0, c1_byte_limit});
  assign c1_room        = {1'b0, c1_byte_limit} - {1'b0, c1_pay_len};
  assign c1_segs_close  = (c1_seg_limit == '0) ? '0 : c1_seg_limit - 1'b1;
  assign c1_frame_round = c1_frame_len + (PAY_W + 1)'(KEEP_W - 1);
  assign c1_pay_round   = c1_pay_len + (PAY_W + 1)'(KEEP_W - 1);

  // C2 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
      c2_scan  <= 1'b0;
    end else begin
      c2_valid <= c1_valid;
      c2_scan  <= c1_scan;
    end
  end

  // Class other never hits, so its lookup leaves the table alone.
  always_ff @(posedge clk) begin
    c2_flush_all   <= c1_flush_all;
    c2_set         <= c1_set;
    c2_hit         <= c1_scan ? any_expired : (any_hit & c1_tcp);
    c2_pick        <= pick;
    c2_free        <= way_free;
    c2_any_free    <= any_free;
    c2_held        <= held;
    c2_entry       <= picked_entry;
    c2_aging       <= aging_word;
    c2_appendable  <= c1_appendable;
    c2_can_open    <= c1_can_open;
    c2_psh         <= c1_flags[FLAG_PSH];
    c2_tag         <= c1_tag;
    c2_queue       <= c1_queue;
    c2_seq         <= c1_tcp ? c1_seq : '0;
    c2_next_seq    <= c1_seq + SEQ_W'(c1_pay_len);
    c2_ack         <= c1_tcp ? c1_ack : '0;
    c2_ack_prev    <= c1_ack[SEQ_W-1:NEAR_W] - 1'b1;
    c2_window      <= c1_tcp ? c1_window : '0;
    c2_hdr_len     <= c1_hdr_len;
    c2_pay_len     <= c1_pay_len;
    c2_frame_len   <= c1_frame_len[OFFSET_W-1:0];
    c2_frame_beats <= c1_frame_round[LINE_W +: BEATS_W];
    c2_pay_round   <= c1_pay_round;
    c2_room        <= c1_room;
    c2_segs_close  <= c1_segs_close;
  end

  // ---------------------------------------------------------------------------
  // C2: outcome, new context and aging word, descriptors
  // ---------------------------------------------------------------------------
  assign e_valid  = c2_entry[ENT_VALID];
  assign e_queue  = c2_entry[ENT_QUEUE +: QUEUE_W];
  assign e_seq    = c2_entry[ENT_SEQ +: SEQ_W];
  assign e_ack    = c2_entry[ENT_ACK +: SEQ_W];
  assign e_offset = c2_entry[ENT_OFFSET +: OFFSET_W];
  assign e_segs   = c2_entry[ENT_SEGS +: SEGS_W];
  assign e_open   = c2_entry[ENT_OPEN +: OPEN_W];

  always_comb begin
    c2_way = '0;
    for (int i = 0; i < WAYS; i++)
      c2_way = c2_way | (WAY_W'(i) & {WAY_W{c2_pick[i]}});
  end

  assign c2_slot = {{SLICE_W{1'b0}}, c2_set, c2_way};

  // The acknowledge is near when ack - last_ack is below 2^NEAR_W, so the
  // upper halves are equal, or one apart when the lower half borrows.
  assign ack_behind = e_ack[NEAR_W-1:0] <= c2_ack[NEAR_W-1:0];
  assign ack_near   = ack_behind ? (e_ack[SEQ_W-1:NEAR_W] == c2_ack[SEQ_W-1:NEAR_W])
                                 : (e_ack[SEQ_W-1:NEAR_W] == c2_ack_prev);

  // c2_room is BYTES - payload_len, negative when the payload alone is too long
  assign same_flow   = (e_queue == c2_queue) & (e_seq == c2_seq) & ack_near;
  assign fits        = ~c2_room[PAY_W] & (e_offset <= c2_room[OFFSET_W-1:0]);
  assign close_bytes = e_offset == c2_room[OFFSET_W-1:0];
  assign close_segs  = e_segs >= c2_segs_close;
  assign closes      = c2_psh | close_bytes | close_segs;

  // outcome
  assign header_op   = c2_valid & ~c2_scan;
  assign append      = header_op & c2_hit & c2_appendable & same_flow & fits;
  assign opens       = header_op & c2_can_open & ~append & ~c2_held;
  assign flush_old   = header_op & c2_hit & ~append;
  assign evict       = opens & ~c2_hit & e_valid;
  assign single      = header_op & ~append & ~opens;
  assign timer_flush = c2_valid & c2_scan & c2_hit;
  assign use_way     = append | opens;
  assign table_write = flush_old | use_way | timer_flush;

  // A hit that flushes and opens moves the new context to a free way when
  // there is one, and writes the old way invalid in the same write slot.
  assign moved     = flush_old & opens & c2_any_free;
  assign open_pick = moved ? c2_free : c2_pick;

  always_comb begin
    open_way = '0;
    for (int i = 0; i < WAYS; i++)
      open_way = open_way | (WAY_W'(i) & {WAY_W{c2_free[i]}});
    if (!moved)
      open_way = c2_way;
  end

  assign open_slot = {{SLICE_W{1'b0}}, c2_set, open_way};

  // New context. A single packet's descriptor takes its fields from here too.
  assign new_offset = append ? e_offset + c2_pay_len : c2_frame_len;
  assign new_segs   = append ? e_segs + 1'b1 : SEGS_W'(1);
  assign new_seq    = single ? c2_seq : c2_next_seq;
  assign new_open   = append ? e_open : hold_now;

  always_comb begin
    new_entry                          = '0;
    new_entry[ENT_VALID]               = opens | (append & ~closes);
    new_entry[ENT_TAG +: TAG_W]        = c2_tag;
    new_entry[ENT_QUEUE +: QUEUE_W]    = c2_queue;
    new_entry[ENT_SEQ +: SEQ_W]        = new_seq;
    new_entry[ENT_ACK +: SEQ_W]        = c2_ack;
    new_entry[ENT_OFFSET +: OFFSET_W]  = new_offset;
    new_entry[ENT_SEGS +: SEGS_W]      = new_segs;
    new_entry[ENT_OPEN +: OPEN_W]      = new_open;
  end

  rsc_aging_mark #(
    .WAYS (WAYS)
  ) u_mark (
    .aging  (c2_aging),
    .way    (c2_pick),
    .stamp  (idle_now),
    .marked (marked_pick)
  );

  rsc_aging_mark #(
    .WAYS (WAYS)
  ) u_mark_free (
    .aging  (c2_aging),
    .way    (c2_free),
    .stamp  (idle_now),
    .marked (marked_free)
  );

  assign aging_marked = moved ? marked_free : marked_pick;

  // descriptor causes
  always_comb begin
    if (c2_scan)
      d0_cause = c2_flush_all ? CAUSE_FLUSHALL : CAUSE_TIMER;
    else if (~c2_hit)
      d0_cause = CAUSE_EVICT;
    else if (~c2_appendable)
      d0_cause = CAUSE_SINGLE;
    else if (~same_flow)
      d0_cause = CAUSE_MISMATCH;
    else
      d0_cause = CAUSE_BYTES;
  end

  always_comb begin
    if (c2_psh)
      d1_cause = CAUSE_PSH;
    else if (close_bytes)
      d1_cause = CAUSE_BYTES;
    else
      d1_cause = CAUSE_SEGS;
  end

  // d0 flushes the old context of the picked way
  always_comb begin
    d0_next                             = '0;
    d0_next[DSC_KIND +: DKIND_W]        = DESC_FLUSH;
    d0_next[DSC_CAUSE +: CAUSE_W]       = d0_cause;
    d0_next[DSC_SLOT +: SLOT_W]         = c2_slot;
    d0_next[DSC_QUEUE +: QUEUE_W]       = e_queue;
    d0_next[DSC_LENGTH +: OFFSET_W]     = e_offset;
    d0_next[DSC_SEGS +: SEGS_W]         = e_segs;
    d0_next[DSC_SEQ +: SEQ_W]           = e_seq;
    d0_next[DSC_ACK +: SEQ_W]           = e_ack;
  end

  // d1 closes the appended context, or describes a single packet
  always_comb begin
    d1_next                             = '0;
    d1_next[DSC_KIND +: DKIND_W]        = append ? DESC_FLUSH : DESC_SINGLE;
    d1_next[DSC_CAUSE +: CAUSE_W]       = append ? d1_cause : '0;
    d1_next[DSC_SLOT +: SLOT_W]         = append ? c2_slot : '0;
    d1_next[DSC_QUEUE +: QUEUE_W]       = c2_queue;
    d1_next[DSC_LENGTH +: OFFSET_W]     = new_offset;
    d1_next[DSC_SEGS +: SEGS_W]         = new_segs;
    d1_next[DSC_SEQ +: SEQ_W]           = new_seq;
    d1_next[DSC_ACK +: SEQ_W]           = c2_ack;
  end

  // aligner control
  assign kind_next    = append ? KIND_APPEND : (opens ? KIND_OPEN : KIND_SINGLE);
  assign offset_next  = append ? e_offset : '0;
  assign append_round = c2_pay_round + (PAY_W + 1)'(e_offset[LINE_W-1:0]);

  always_comb begin
    user_next                                         = '0;
    user_next[TXU_KIND +: KIND_W]                     = kind_next;
    user_next[TXU_SLOT +: SLOT_W]                     = use_way ? open_slot : '0;
    user_next[TXU_QUEUE +: QUEUE_W]                   = c2_queue;
    user_next[TXU_ADDR + LINE_W +: OFFSET_W - LINE_W] = offset_next[OFFSET_W-1:LINE_W];
    user_next[TXU_WINDOW +: WINDOW_W]                 = c2_window;
  end

  // Slot of the last packet, read by the next lookup in C1. Lookups issue on
  // read slots only, so the next one reaches C1 after this register is
  // written. Scanner operations make no packet and leave it.
  always_ff @(posedge clk) begin
    if (!rst_n)
      last_valid <= 1'b0;
    else if (header_op)
      last_valid <= use_way;
  end

  always_ff @(posedge clk) begin
    if (header_op) begin
      last_set <= c2_set;
      last_way <= open_way;
    end
  end

  // ---------------------------------------------------------------------------
  // C3: write-back and results
  // ---------------------------------------------------------------------------
  // The write-back cycle is C3, three cycles after issue. A header that finds
  // the input queue empty issues one or two cycles after its input register,
  // so its context is written back four or five cycles after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid  <= 1'b0;
      act_valid <= 1'b0;
      act_open  <= 1'b0;
      d0_valid  <= 1'b0;
      d1_valid  <= 1'b0;
    end else begin
      wb_valid  <= table_write;
      act_valid <= header_op;
      act_open  <= opens;
      d0_valid  <= flush_old | evict | timer_flush;
      d1_valid  <= single | (append & closes);
    end
  end

  always_ff @(posedge clk) begin
    wb_clear    <= moved ? c2_pick : '0;
    wb_touch    <= c2_pick | open_pick;
    wb_set      <= c2_set;
    wb_entry    <= new_entry;
    wb_aging    <= use_way ? aging_marked : c2_aging;
    d0_data     <= d0_next;
    d1_data     <= d1_next;
    act_kind    <= kind_next;
    act_user    <= user_next;
    act_rot     <= append ? e_offset[LINE_W-1:0] - c2_hdr_len[LINE_W-1:0] : '0;
    act_hdr_len <= c2_hdr_len;
    act_offset  <= offset_next;
    act_pay_len <= c2_pay_len;
    act_beats   <= append ? append_round[LINE_W +: BEATS_W] : c2_frame_beats;
  end

endmodule
