// ============================================================================
// rsc_tb_model.sv : reference model and checkers of the testbench
// ============================================================================

package rsc_tb_model;

  import rsc_pkg::*;
  import rsc_tb_pkg::*;

  localparam int MAX_WAYS    = 8;
  localparam int NEVER       = 32'h3FFF_FFFF;
  localparam int STALL_LIMIT = 40000;

  // A descriptor that this many later ones of its slice have passed is
  // counted as missing. It is well above the descriptors that a slice and
  // the merge can hold, so a free descriptor is never judged too early.
  localparam int LATE_DESCRIPTORS = 64;

  // ---------------------------------------------------------------------------
  // Observed items
  // ---------------------------------------------------------------------------
  class rsc_tx_packet;
    logic [TX_USER_W-1:0] user[$];
    logic [DATA_W-1:0]    data[$];
    logic [KEEP_W-1:0]    keep[$];
    logic                 last[$];
    longint               present;
    longint               last_accept;

    function logic [1:0] kind();
      return user[0][TXU_KIND +: 2];
    endfunction

    function logic [SLOT_W-1:0] slot();
      return user[0][TXU_SLOT +: SLOT_W];
    endfunction

    function string describe();
      logic [SLOT_W-1:0] value;
      value = slot();
      return $sformatf("tx packet kind %0d slot %0d/%0d/%0d queue %0d addr %0d beats %0d presented %0d",
                       kind(), value[12:11], value[10:3], value[2:0],
                       user[0][TXU_QUEUE +: QUEUE_W], user[0][TXU_ADDR +: 16], user.size(), present);
    endfunction
  endclass

  class rsc_desc;
    logic [DESC_W-1:0] data;
    longint            present;
    longint            accept;
    int                present_us;
    int                accept_us;
    longint            lookups;

    function new();
      lookups = -1;
    endfunction
  endclass

  function automatic string describe_desc(logic [DESC_W-1:0] data);
    string reserved;
    reserved = "";
    if (data[7] || data[31] || data[63:54] != 0)
      reserved = " (reserved bits set)";
    if (data[DSC_KIND +: 4] == DESC_CONFIG)
      return $sformatf("answer status %0d tag %02h address %04h data %016h",
                       data[DSC_STATUS +: 4], data[DSC_TAG +: 8], data[DSC_CADDR +: 16],
                       data[DSC_CDATA +: 64]);
    return $sformatf("desc kind %0d cause %0d slot %0d/%0d/%0d queue %0d length %0d segs %0d seq %08h ack %08h%s",
                     data[DSC_KIND +: 4], data[DSC_CAUSE +: 3], data[DSC_SLOT + 11 +: 2],
                     data[DSC_SLOT + 3 +: 8], data[DSC_SLOT +: 3], data[DSC_QUEUE +: QUEUE_W],
                     data[DSC_LENGTH +: 16], data[DSC_SEGS +: 6], data[DSC_SEQ +: 32],
                     data[DSC_ACK +: 32], reserved);
  endfunction

  // ---------------------------------------------------------------------------
  // Context: one open flow slot and its host buffer
  // ---------------------------------------------------------------------------
  class rsc_context;
    int               slice;
    int               set;
    int               way;
    logic [TAG_W-1:0] tag;
    logic [9:0]       queue;
    logic [31:0]      next_seq;
    logic [31:0]      last_ack;
    int               offset;
    int               segs;
    int               open_us;
    int               last_us;
    int               size_limit;
    rsc_packet        packets[$];
    byte unsigned     buffer[];
    longint           last_tx;

    function logic [SLOT_W-1:0] slot();
      return {2'(slice), 8'(set), 3'(way)};
    endfunction

    function string describe();
      return $sformatf("context %0d/%0d/%0d queue %0d offset %0d segs %0d next_seq %08h last_ack %08h opened %0d us last %0d us",
                       slice, set, way, queue, offset, segs, next_seq, last_ack, open_us, last_us);
    endfunction
  endclass

  class rsc_expect;
    logic [DESC_W-1:0] data;
    logic [7:0]        causes;
    bit                substitutable;
    rsc_context        context_;
    rsc_packet         packet;
    longint            accept_by;
    longint            seen_at;
  endclass

  typedef struct {
    logic [1:0] kind;
    int         way;
    int         offset;
    int         old_way;
    logic [2:0] old_cause;
    logic [7:0] own_causes;
    bit         held;
  } rsc_decision_t;

  // ---------------------------------------------------------------------------
  // Interrupt moderation
  // ---------------------------------------------------------------------------
  class rsc_irq_model;
    int     threshold[QUEUES];
    int     interval[QUEUES];
    longint completions[QUEUES][$];
    int     completion_us[QUEUES][$];
    int     maybe_taken[QUEUES];
    bit     clean[QUEUES];
    int     events[QUEUES];
    bit     reported[QUEUES];
    longint us_cycle[$];
    longint stall_cycle;
    int     event_count;

    function new();
      reset();
    endfunction

    function void reset();
      for (int q = 0; q < QUEUES; q++) begin
        threshold[q]   = 0;
        interval[q]    = 0;
        completions[q].delete();
        completion_us[q].delete();
        maybe_taken[q] = 0;
        clean[q]       = 1;
        events[q]      = 0;
        reported[q]    = 0;
      end
      us_cycle.delete();
      stall_cycle = -1;
      event_count = 0;
    endfunction

    function void completion(int q, longint cycle, int us);
      completions[q].push_back(cycle);
      completion_us[q].push_back(us);
      clean[q] = 0;
    endfunction

    function void irq_event(logic [IRQ_W-1:0] data, longint cycle, int us, longint empty_cycle);
      int     q;
      int     count;
      longint boundary;
      q     = int'(data[IRQ_QUEUE +: QUEUE_W]);
      count = completions[q].size();
      event_count++;
      events[q]++;
      if (data[IRQ_W-1:12] != 0)
        fail($sformatf("irq event %04h has reserved bits set", data));
      if (!data[IRQ_THRESHOLD] && !data[IRQ_TIMER])
        fail($sformatf("irq event for queue %0d names no cause", q));
      if (count == 0)
        fail($sformatf("irq event for queue %0d with no completion pending (threshold %0d interval %0d)",
                       q, threshold[q], interval[q]));
      if (data[IRQ_THRESHOLD]) begin
        if (threshold[q] == 0)
          fail($sformatf("threshold event for queue %0d whose threshold is zero", q));
        else if (count < threshold[q])
          fail($sformatf("threshold event for queue %0d after %0d completions, threshold %0d",
                         q, count, threshold[q]));
        else if (maybe_taken[q] == 0 && count > threshold[q]
                 && completions[q][threshold[q]] < empty_cycle - 96
                 && completions[q][threshold[q]] - completions[q][threshold[q] - 1] > 600)
          fail($sformatf("threshold event for queue %0d fired after %0d spaced completions, threshold %0d",
                         q, count, threshold[q]));
      end
      if (data[IRQ_TIMER]) begin
        if (interval[q] == 0)
          fail($sformatf("timer event for queue %0d whose interval is zero", q));
        else if (count > 0 && us < completion_us[q][0] + interval[q] - 2)
          fail($sformatf("timer event for queue %0d at %0d us, first completion at %0d us, interval %0d us",
                         q, us, completion_us[q][0], interval[q]));
      end

      // completions well before the event queue last stood empty were taken
      boundary = empty_cycle - 96;
      while (completions[q].size() > 0 && completions[q][0] < boundary) begin
        void'(completions[q].pop_front());
        void'(completion_us[q].pop_front());
      end
      maybe_taken[q] = completions[q].size();
      reported[q]    = 0;
    endfunction

    // an event that must have fired by now
    function void check_missing(longint cycle, int us);
      for (int q = 0; q < QUEUES; q++) begin
        int     certain;
        longint due;
        certain = completions[q].size() - maybe_taken[q];
        if (reported[q] || certain <= 0)
          continue;
        due = -1;
        if (threshold[q] > 0 && certain >= threshold[q])
          due = completions[q][maybe_taken[q] + threshold[q] - 1] + 600;
        if (interval[q] > 0) begin
          int deadline_us;
          deadline_us = completion_us[q][maybe_taken[q]] + interval[q] + 2;
          if (deadline_us < us_cycle.size()) begin
            longint timer_due;
            timer_due = us_cycle[deadline_us] + 4096 + 600;
            if (due < 0 || timer_due < due)
              due = timer_due;
          end
        end
        if (due < 0)
          continue;
        if (stall_cycle >= 0 && stall_cycle + 4096 + 600 > due)
          due = stall_cycle + 4096 + 600;
        if (cycle > due) begin
          fail($sformatf("queue %0d: no irq event although %0d completions are pending since cycle %0d (threshold %0d interval %0d us)",
                         q, certain, completions[q][maybe_taken[q]], threshold[q], interval[q]));
          reported[q] = 1;
        end
      end
    endfunction

    function void write_entry(int q, logic [63:0] value);
      threshold[q]   = int'(value[15:0]);
      interval[q]    = int'(value[31:16]);
      completions[q].delete();
      completion_us[q].delete();
      maybe_taken[q] = 0;
      clean[q]       = 1;
      reported[q]    = 0;
    endfunction

    function void read_entry(int q, logic [63:0] value, longint request_cycle);
      int pending;
      int high;
      int low;
      int recent;
      pending = int'(value[MOD_PENDING +: 16]);
      high    = completions[q].size();
      recent  = 0;
      foreach (completions[q][i])
        if (completions[q][i] >= request_cycle)
          recent++;
      low = high - maybe_taken[q] - recent;
      if (low < 0)
        low = 0;
      if (int'(value[MOD_THRESHOLD +: 16]) != threshold[q] || int'(value[MOD_INTERVAL +: 16]) != interval[q])
        fail($sformatf("queue %0d entry reads threshold %0d interval %0d, written %0d and %0d",
                       q, value[MOD_THRESHOLD +: 16], value[MOD_INTERVAL +: 16], threshold[q], interval[q]));
      if (pending < low || pending > high)
        fail($sformatf("queue %0d entry reads pending %0d, expected %0d to %0d", q, pending, low, high));
      else if (recent == 0)
        while (completions[q].size() > pending) begin
          void'(completions[q].pop_front());
          void'(completion_us[q].pop_front());
        end
      if (recent == 0 && pending >= low && pending <= high)
        maybe_taken[q] = 0;
      if (clean[q] && value[MOD_DEADLINE +: 16] != 0)
        fail($sformatf("queue %0d entry reads deadline %0d after a write with no completion since",
                       q, value[MOD_DEADLINE +: 16]));

      // the completion that raised pending from zero set the deadline
      if (!clean[q] && pending > 0 && recent == 0 && maybe_taken[q] == 0 && pending == completions[q].size()) begin
        logic [15:0] expected;
        logic [15:0] offset;
        expected = 16'(completion_us[q][0] + interval[q]);
        offset   = value[MOD_DEADLINE +: 16] - expected;
        if (offset > 16'd2 && offset < 16'hFFFE)
          fail($sformatf("queue %0d entry reads deadline %0d, expected about %0d (first pending completion at %0d us, interval %0d)",
                         q, value[MOD_DEADLINE +: 16], expected, completion_us[q][0], interval[q]));
      end
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Flow table, lookups and descriptors of the four slices
  // ---------------------------------------------------------------------------
  class rsc_model;
    int           ways;
    int           stamp_width;
    int           sweep_allow_us;
    rsc_regs_t    regs;
    rsc_context   table_[SLICES][SETS][MAX_WAYS];
    longint       use_order[SLICES][SETS][MAX_WAYS];
    bit           recent[SLICES][SETS][MAX_WAYS];
    longint       use_count;
    int           last_set[SLICES];
    int           last_way[SLICES];
    rsc_packet    inq[SLICES][$];
    rsc_tx_packet txq[SLICES][$];
    rsc_desc      dq[SLICES][$];
    rsc_expect    exq[SLICES][$];
    longint       lookups_done[SLICES];
    longint       descs_seen[SLICES];
    longint       desc_accept_last[SLICES][SETS][MAX_WAYS];
    longint       stall_since[SLICES];
    longint       progress_cycle[SLICES];
    rsc_flow      flows[$];
    longint       flush_all_until;
    int           count_open;
    int           count_append;
    int           count_single;
    int           count_flush;
    int           count_timer;
    int           count_flush_all;
    int           count_evict;
    int           count_held;
    int           count_substituted;
    int           count_expired_append;
    int           count_two_descriptors;
    longint       timer_cycles[$];

    function new();
      ways           = 0;
      stamp_width    = 0;
      sweep_allow_us = 2;
      reset();
    endfunction

    // ------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------
    function void reset();
      regs = regs_reset();
      for (int s = 0; s < SLICES; s++) begin
        for (int set = 0; set < SETS; set++)
          for (int w = 0; w < MAX_WAYS; w++) begin
            table_[s][set][w]    = null;
            use_order[s][set][w] = 0;
            recent[s][set][w]    = 0;
            desc_accept_last[s][set][w] = -1;
          end
        inq[s].delete();
        txq[s].delete();
        dq[s].delete();
        exq[s].delete();
        lookups_done[s]     = 0;
        descs_seen[s]       = 0;
        stall_since[s]      = -1;
        progress_cycle[s]   = cycle_now;
        last_set[s]         = -1;
        last_way[s]         = -1;
      end
      use_count       = 0;
      flush_all_until = -1;
      resync_flows();
    endfunction

    // packets taken before a reset are lost
    function void resync_flows();
      foreach (flows[i]) begin
        int first;
        first = flows[i].sent.size();
        foreach (flows[i].sent[k])
          if (flows[i].sent[k].accept_cycle < 0 && k < first)
            first = k;
        for (int k = flows[i].delivered; k < first; k++)
          flows[i].sent[k].lost = 1;
        if (first > flows[i].delivered)
          flows[i].delivered = first;
      end
    endfunction

    function void set_ways(int value);
      ways = value;
      case (value)
        3:       stamp_width = 9;
        4:       stamp_width = 6;
        5:       stamp_width = 5;
        default: stamp_width = 4;
      endcase
    endfunction

    function int idle_max();
      return (1 << (stamp_width - 1)) - 1;
    endfunction

    function int way_count();
      return (ways == 0) ? MAX_WAYS : ways;
    endfunction

    // ------------------------------------------------------------------
    // Timer windows, in bench microseconds
    // ------------------------------------------------------------------
    // an IDLE above the largest honoured value acts as that value
    function int idle_limit();
      if (stamp_width > 0 && int'(regs.idle) > idle_max())
        return idle_max();
      return int'(regs.idle);
    endfunction

    function int earliest_expiry(rsc_context c);
      int result;
      result = NEVER;
      if (regs.hold != 0)
        result = c.open_us + int'(regs.hold) - 2;
      if (regs.idle != 0) begin
        int tick;
        int since;
        tick  = 1 << regs.idle_shift;
        since = (c.last_us > 2) ? c.last_us - 2 : 0;
        if ((since / tick + idle_limit()) * tick - 2 < result)
          result = (since / tick + idle_limit()) * tick - 2;
      end
      return result;
    endfunction

    function int latest_expiry(rsc_context c);
      int result;
      result = NEVER;
      if (regs.hold != 0)
        result = c.open_us + int'(regs.hold) + 2 + sweep_allow_us;
      if (regs.idle != 0 && stamp_width > 0) begin
        int tick;
        int sweep_ticks;
        tick        = 1 << regs.idle_shift;
        sweep_ticks = (sweep_allow_us + tick - 1) / tick + 1;
        if (idle_limit() + sweep_ticks < (1 << stamp_width)) begin
          int idle_bound;
          idle_bound = ((c.last_us + 2) / tick + idle_limit()) * tick + 2 + sweep_allow_us;
          if (idle_bound < result)
            result = idle_bound;
        end
      end
      return result;
    endfunction

    function bit flush_all_active();
      return flush_all_until >= cycle_now;
    endfunction

    function bit scanner_possible(int s, int set);
      if (flush_all_active())
        return 1;
      for (int w = 0; w < MAX_WAYS; w++)
        if (table_[s][set][w] != null && us_now >= earliest_expiry(table_[s][set][w]))
          return 1;
      return 0;
    endfunction

    // ------------------------------------------------------------------
    // Replacement state
    // ------------------------------------------------------------------
    function void use_way(int s, int set, int w);
      bit all;
      use_count++;
      use_order[s][set][w] = use_count;
      recent[s][set][w]    = 1;
      all = 1;
      for (int i = 0; i < way_count(); i++)
        if (!recent[s][set][i])
          all = 0;
      if (all)
        for (int i = 0; i < way_count(); i++)
          if (i != w)
            recent[s][set][i] = 0;
    endfunction

    function int victim(int s, int set);
      int best;
      if (ways >= 5) begin
        for (int i = 0; i < ways; i++)
          if (!recent[s][set][i])
            return i;
        return 0;
      end
      best = 0;
      for (int i = 1; i < way_count(); i++)
        if (use_order[s][set][i] < use_order[s][set][best])
          best = i;
      return best;
    endfunction

    // slot of the slice's last packet when it was an open or an append
    function bit previous_slot(int s, int set, int w);
      return last_way[s] == w && last_set[s] == set;
    endfunction

    // The way flushed by the lookup itself is still in the table here, so
    // it is never taken as free.
    function bit free_way(int s, int set, int w);
      return table_[s][set][w] == null && !previous_slot(s, set, w);
    endfunction

    function int free_victim(int s, int set);
      int best;
      best = -1;
      if (ways >= 5) begin
        for (int i = 0; i < ways; i++)
          if (free_way(s, set, i) && !recent[s][set][i])
            return i;
        for (int i = 0; i < ways; i++)
          if (free_way(s, set, i))
            return i;
        return -1;
      end
      for (int i = 0; i < way_count(); i++)
        if (free_way(s, set, i) && (best < 0 || use_order[s][set][i] < use_order[s][set][best]))
          best = i;
      return best;
    endfunction

    // ------------------------------------------------------------------
    // Lookup outcome as the specification's table states it
    // ------------------------------------------------------------------
    function rsc_decision_t decide(int s, rsc_packet p);
      rsc_decision_t d;
      int            set;
      int            hit;
      bit            appendable;
      bit            can_open;
      logic [7:0]    other_flags;
      d.kind       = KIND_SINGLE;
      d.way        = -1;
      d.offset     = 0;
      d.old_way    = -1;
      d.old_cause  = 0;
      d.own_causes = 0;
      d.held       = 0;
      if (!p.is_tcp())
        return d;

      set         = p.set();
      other_flags = p.flags & ~(8'(1) << FLAG_ACK) & ~(8'(1) << FLAG_PSH);
      appendable  = p.regs.control && p.hdr_len >= 64 && p.pay_len != 0 && other_flags == 0;
      hit         = -1;
      for (int w = 0; w < way_count(); w++)
        if (table_[s][set][w] != null && table_[s][set][w].tag == p.tag())
          hit = w;

      if (hit >= 0) begin
        rsc_context  c;
        bit          in_order;
        bit          fits;
        logic [31:0] ack_ahead;
        c         = table_[s][set][hit];
        ack_ahead = p.ack - c.last_ack;
        in_order   = c.queue == p.queue && c.next_seq == p.seq && ack_ahead < 32'd65536;
        fits      = c.offset + int'(p.pay_len) <= int'(p.regs.bytes);
        if (appendable && in_order && fits) begin
          d.kind   = KIND_APPEND;
          d.way    = hit;
          d.offset = c.offset;
          if (p.flags[FLAG_PSH])
            d.own_causes[CAUSE_PSH] = 1;
          if (c.offset + int'(p.pay_len) == int'(p.regs.bytes))
            d.own_causes[CAUSE_BYTES] = 1;
          if (c.segs + 1 >= int'(p.regs.segs))
            d.own_causes[CAUSE_SEGS] = 1;
          return d;
        end
        d.old_way   = hit;
        d.old_cause = !appendable ? CAUSE_SINGLE : !in_order ? CAUSE_MISMATCH : CAUSE_BYTES;
      end

      can_open = appendable && !p.flags[FLAG_PSH] && p.regs.segs >= 2 && p.length() < int'(p.regs.bytes);
      if (can_open) begin
        int way;
        int invalid;

        // least recently used free way, else the way just flushed, else an
        // invalid way (only the previous slot can be left), else the victim
        way     = free_victim(s, set);
        invalid = -1;
        for (int w = way_count() - 1; w >= 0; w--)
          if (table_[s][set][w] == null)
            invalid = w;
        if (way >= 0) begin
          d.kind = KIND_OPEN;
          d.way  = way;
          return d;
        end
        if (d.old_way >= 0)
          way = d.old_way;
        else if (invalid >= 0)
          way = invalid;
        else
          way = victim(s, set);

        // held: leaves single after the flush of its hit way
        if (previous_slot(s, set, way)) begin
          d.held = 1;
          return d;
        end
        if (d.old_way < 0 && invalid < 0) begin
          d.old_way   = way;
          d.old_cause = CAUSE_EVICT;
        end
        d.kind = KIND_OPEN;
        d.way  = way;
      end
      return d;
    endfunction

    function logic [SLOT_W-1:0] decision_slot(int s, rsc_packet p, rsc_decision_t d);
      if (d.kind == KIND_SINGLE)
        return {2'(s), 11'd0};
      return {2'(s), 8'(p.set()), 3'(d.way)};
    endfunction

    // ------------------------------------------------------------------
    // Descriptor words
    // ------------------------------------------------------------------
    function logic [DESC_W-1:0] flush_word(rsc_context c, logic [2:0] cause);
      logic [DESC_W-1:0] d;
      d = '0;
      d[DSC_KIND +: 4]        = DESC_FLUSH;
      d[DSC_CAUSE +: 3]       = cause;
      d[DSC_SLOT +: SLOT_W]   = c.slot();
      d[DSC_QUEUE +: QUEUE_W] = c.queue;
      d[DSC_LENGTH +: 16]     = 16'(c.offset);
      d[DSC_SEGS +: 6]        = 6'(c.segs);
      d[DSC_SEQ +: 32]        = c.next_seq;
      d[DSC_ACK +: 32]        = c.last_ack;
      return d;
    endfunction

    function logic [DESC_W-1:0] single_word(int s, rsc_packet p);
      logic [DESC_W-1:0] d;
      d = '0;
      d[DSC_KIND +: 4]        = DESC_SINGLE;
      d[DSC_SLOT +: SLOT_W]   = {2'(s), 11'd0};
      d[DSC_QUEUE +: QUEUE_W] = p.queue;
      d[DSC_LENGTH +: 16]     = 16'(p.length());
      d[DSC_SEGS +: 6]        = 6'd1;
      d[DSC_SEQ +: 32]        = p.is_tcp() ? p.seq : 32'd0;
      d[DSC_ACK +: 32]        = p.is_tcp() ? p.ack : 32'd0;
      return d;
    endfunction

    function bit same_but_cause(logic [DESC_W-1:0] a, logic [DESC_W-1:0] b);
      logic [DESC_W-1:0] mask;
      mask = '1;
      mask[DSC_CAUSE +: 3] = 3'b000;
      return ((a ^ b) & mask) == 0;
    endfunction

    function bit matches_expect(logic [DESC_W-1:0] data, rsc_expect e);
      if (e.context_ != null)
        return same_but_cause(data, e.data) && e.causes[data[DSC_CAUSE +: 3]];
      return data == e.data;
    endfunction

    function void push_flush(int s, rsc_context c, logic [7:0] causes, bit substitutable, longint accept_by);
      rsc_expect e;
      logic [2:0] first;
      first = 0;
      for (int i = 7; i >= 0; i--)
        if (causes[i])
          first = 3'(i);
      e               = new();
      e.data          = flush_word(c, first);
      e.causes        = causes;
      e.substitutable = substitutable;
      e.context_      = c;
      e.packet        = null;
      e.accept_by     = accept_by;
      push_expect(s, e);
    endfunction

    function void push_expect(int s, rsc_expect e);
      e.seen_at = descs_seen[s];
      exq[s].push_back(e);
    endfunction

    // ------------------------------------------------------------------
    // Delivery and buffer checks at a context's end
    // ------------------------------------------------------------------
    // Descriptors of different flows can pass each other, but one flow's
    // segments must reach the host in order. Lost segments are skipped first,
    // because a reset can mark them after the flow's last delivery.
    function void deliver(rsc_packet p);
      rsc_flow flow;
      if (p.delivered)
        fail($sformatf("%s delivered twice", p.describe()));
      if (p.flow < 0 || p.flow >= flows.size()) begin
        p.delivered = 1;
        return;
      end
      flow = flows[p.flow];
      skip_delivered(flow);
      if (!p.delivered && p.index != flow.delivered)
        fail($sformatf("flow %0d: segment %0d delivered while segment %0d was next (%s)",
                       p.flow, p.index, flow.delivered, p.describe()));
      p.delivered = 1;
      skip_delivered(flow);
    endfunction

    // the run of delivered or lost segments from the flow's start
    function void skip_delivered(rsc_flow flow);
      while (flow.delivered < flow.sent.size()
             && (flow.sent[flow.delivered].delivered || flow.sent[flow.delivered].lost))
        flow.delivered++;
    endfunction

    function void close_context(rsc_context c, rsc_desc o);
      int position;
      int bad;
      if (o.present <= c.last_tx)
        fail($sformatf("flush of %s presented at cycle %0d before its last tx beat was taken at cycle %0d",
                       c.describe(), o.present, c.last_tx));
      position = 0;
      bad      = -1;
      foreach (c.packets[k]) begin
        rsc_packet p;
        int        first;
        p     = c.packets[k];
        first = (k == 0) ? 0 : int'(p.hdr_len);
        for (int i = first; i < p.length(); i++) begin
          if (bad < 0 && (position >= c.buffer.size() || c.buffer[position] != p.data[i]))
            bad = position;
          position++;
        end
        deliver(p);
      end
      if (position != c.offset)
        fail($sformatf("%s: its segments hold %0d bytes", c.describe(), position));
      if (bad >= 0)
        fail($sformatf("%s: host buffer differs from its segments at byte %0d", c.describe(), bad));
    endfunction

    // ------------------------------------------------------------------
    // tx beats of one lookup
    // ------------------------------------------------------------------
    function void check_beats(int s, rsc_packet p, rsc_decision_t d, rsc_tx_packet x, rsc_context c);
      int                start;
      int                first_line;
      int                count;
      logic [SLOT_W-1:0] slot;
      logic [15:0]       window;
      bit                reported;
      slot     = decision_slot(s, p, d);
      window   = p.is_tcp() ? p.window : 16'd0;
      reported = 0;
      if (d.kind == KIND_APPEND) begin
        start      = d.offset;
        first_line = start / 64;
        count      = (start + int'(p.pay_len) - 1) / 64 - first_line + 1;
      end else begin
        start      = 0;
        first_line = 0;
        count      = p.beats();
      end
      if (x.user.size() != count)
        fail($sformatf("%s: %0d tx beats, expected %0d (%s)", p.describe(), x.user.size(), count, x.describe()));

      for (int i = 0; i < x.user.size() && i < count; i++) begin
        logic [TX_USER_W-1:0] user;
        logic [KEEP_W-1:0]    keep;
        int                   address;
        user    = x.user[i];
        address = (first_line + i) * 64;
        keep    = '0;
        if (!reported && (user[TXU_KIND +: 2] != d.kind || user[TXU_SLOT +: SLOT_W] != slot
                          || user[TXU_QUEUE +: QUEUE_W] != p.queue || int'(user[TXU_ADDR +: 16]) != address
                          || user[TXU_WINDOW +: 16] != window)) begin
          fail($sformatf("%s: tx beat %0d sideband kind %0d slot %04h queue %0d addr %0d window %0d, expected %0d %04h %0d %0d %0d",
                         p.describe(), i, user[TXU_KIND +: 2], user[TXU_SLOT +: SLOT_W], user[TXU_QUEUE +: QUEUE_W],
                         user[TXU_ADDR +: 16], user[TXU_WINDOW +: 16], d.kind, slot, p.queue, address, window));
          reported = 1;
        end
        for (int lane = 0; lane < 64; lane++) begin
          int position;
          int source;
          position = address + lane;
          if (d.kind == KIND_APPEND)
            source = (position >= start && position < start + int'(p.pay_len)) ?
                     int'(p.hdr_len) + position - start : -1;
          else
            source = (position < p.length()) ? position : -1;
          keep[lane] = source >= 0;
          if (x.keep[i][lane] && source >= 0 && x.data[i][8*lane +: 8] != p.data[source] && !reported) begin
            fail($sformatf("%s: tx beat %0d lane %0d holds %02h, expected %02h (frame byte %0d)",
                           p.describe(), i, lane, x.data[i][8*lane +: 8], p.data[source], source));
            reported = 1;
          end
          if (c != null && x.keep[i][lane]) begin
            if (position >= c.size_limit)
              fail($sformatf("%s: byte written at buffer address %0d, at or past BYTES %0d",
                             p.describe(), position, c.size_limit));
            else
              c.buffer[position] = x.data[i][8*lane +: 8];
          end
        end
        if (x.keep[i] != keep && !reported) begin
          fail($sformatf("%s: tx beat %0d tkeep %016h, expected %016h", p.describe(), i, x.keep[i], keep));
          reported = 1;
        end
      end
    endfunction

    // ------------------------------------------------------------------
    // Apply one lookup
    // ------------------------------------------------------------------
    function void commit(int s, rsc_packet p, rsc_decision_t d, rsc_tx_packet x);
      int         set;
      rsc_context c;
      set = p.set();
      p.tx_done = x.last_accept;

      // ordering rule 2: an open waits for every earlier flush of its slot
      if (d.kind == KIND_OPEN) begin
        foreach (exq[s][i])
          if (exq[s][i].context_ != null && exq[s][i].context_.set == set && exq[s][i].context_.way == d.way
              && (exq[s][i].accept_by < 0 || exq[s][i].accept_by > x.present))
            exq[s][i].accept_by = x.present;
        if (desc_accept_last[s][set][d.way] >= x.present)
          fail($sformatf("%s: open presented at cycle %0d, before a flush of its slot from an earlier lookup was taken at cycle %0d",
                         p.describe(), x.present, desc_accept_last[s][set][d.way]));
      end

      if (d.old_way >= 0 && (d.kind == KIND_SINGLE || d.own_causes != 0))
        count_two_descriptors++;
      if (d.held)
        count_held++;
      if (d.kind == KIND_OPEN || d.kind == KIND_APPEND) begin
        last_set[s] = set;
        last_way[s] = d.way;
      end else
        last_way[s] = -1;
      if (d.old_way >= 0) begin
        c = table_[s][set][d.old_way];
        push_flush(s, c, 8'(1) << d.old_cause, 1, (d.kind == KIND_OPEN && d.way == d.old_way) ? x.present : -1);
        table_[s][set][d.old_way] = null;
        count_flush++;
        if (d.old_cause == CAUSE_EVICT)
          count_evict++;
      end

      case (d.kind)
        KIND_SINGLE: begin
          rsc_expect e;
          check_beats(s, p, d, x, null);
          e               = new();
          e.data          = single_word(s, p);
          e.causes        = 0;
          e.substitutable = 0;
          e.context_      = null;
          e.packet        = p;
          e.accept_by     = -1;
          push_expect(s, e);
          count_single++;
        end
        KIND_OPEN: begin
          c          = new();
          c.slice    = s;
          c.set      = set;
          c.way      = d.way;
          c.tag      = p.tag();
          c.queue    = p.queue;
          c.next_seq = p.seq + 32'(p.pay_len);
          c.last_ack = p.ack;
          c.offset   = p.length();
          c.segs     = 1;
          c.open_us  = p.accept_us;
          c.last_us  = p.accept_us;
          c.size_limit    = int'(p.regs.bytes);
          c.buffer   = new[c.size_limit];
          c.last_tx  = x.last_accept;
          c.packets.push_back(p);
          check_beats(s, p, d, x, c);
          table_[s][set][d.way] = c;
          use_way(s, set, d.way);
          count_open++;
        end
        default: begin
          c = table_[s][set][d.way];
          if (p.accept_us >= earliest_expiry(c) + 2)
            count_expired_append++;
          check_beats(s, p, d, x, c);
          c.next_seq = c.next_seq + 32'(p.pay_len);
          c.last_ack = p.ack;
          c.offset   = c.offset + int'(p.pay_len);
          c.segs     = c.segs + 1;
          c.last_us  = p.accept_us;
          c.last_tx  = x.last_accept;
          c.packets.push_back(p);
          use_way(s, set, d.way);
          count_append++;
          if (d.own_causes != 0) begin
            push_flush(s, c, d.own_causes, 0, -1);
            table_[s][set][d.way] = null;
            count_flush++;
          end
        end
      endcase
    endfunction

    // ------------------------------------------------------------------
    // Scanner and flush-all descriptors
    // ------------------------------------------------------------------
    function void scanner_flush(int s, rsc_desc o, rsc_context c);
      logic [2:0] cause;
      cause = o.data[DSC_CAUSE +: 3];
      if (cause == CAUSE_FLUSHALL) begin
        count_flush_all++;
        if (!flush_all_active())
          fail($sformatf("flush-all descriptor with no flush all requested: %s", describe_desc(o.data)));
      end else begin
        int earliest;
        int latest;
        count_timer++;
        timer_cycles.push_back(o.accept);
        earliest = earliest_expiry(c);
        latest   = latest_expiry(c);
        if (earliest == NEVER)
          fail($sformatf("timer flush of %s with both timers disabled", c.describe()));
        else if (o.accept_us < earliest)
          fail($sformatf("timer flush of %s taken at %0d us, before expiry (earliest %0d us; HOLD %0d IDLE %0d IDLE_SHIFT %0d)",
                         c.describe(), o.accept_us, earliest, regs.hold, regs.idle, regs.idle_shift));
        if (latest != NEVER && o.present_us > latest)
          fail($sformatf("timer flush of %s presented at %0d us, later than %0d us (HOLD %0d IDLE %0d IDLE_SHIFT %0d)",
                         c.describe(), o.present_us, latest, regs.hold, regs.idle, regs.idle_shift));
      end
      close_context(c, o);
      desc_accept_last[s][c.set][c.way] = o.accept;
    endfunction

    function void check_accept_by(rsc_desc o, rsc_expect e);
      if (e.accept_by >= 0 && o.accept >= e.accept_by)
        fail($sformatf("%s taken at cycle %0d, after an open packet of its slot was presented at cycle %0d",
                       describe_desc(o.data), o.accept, e.accept_by));
    endfunction

    function void accept_expect(int s, rsc_desc o, rsc_expect e);
      check_accept_by(o, e);
      if (e.context_ != null)
        close_context(e.context_, o);
      else begin
        if (o.present <= e.packet.tx_done)
          fail($sformatf("single descriptor of %s presented at cycle %0d before its last tx beat at cycle %0d",
                         e.packet.describe(), o.present, e.packet.tx_done));
        deliver(e.packet);
      end
      if (e.context_ != null)
        desc_accept_last[s][e.context_.set][e.context_.way] = o.accept;
    endfunction

    function bit scanner_cause(logic [DESC_W-1:0] data);
      return data[DSC_KIND +: 4] == DESC_FLUSH
             && (data[DSC_CAUSE +: 3] == CAUSE_TIMER || data[DSC_CAUSE +: 3] == CAUSE_FLUSHALL);
    endfunction

    // The oldest expected descriptor that matches is taken. Two alike ones
    // cover packets in the order they were made, so this keeps every check
    // of rule 1 and rule 2 as strict as the true pairing would.
    function bit match_one(int s, rsc_desc o);
      int         found;
      int         set;
      int         way;
      rsc_context c;
      found = -1;
      foreach (exq[s][i])
        if (found < 0 && matches_expect(o.data, exq[s][i]))
          found = i;
      if (found >= 0) begin
        accept_expect(s, o, exq[s][found]);
        exq[s].delete(found);
        return 1;
      end
      if (!scanner_cause(o.data))
        return 0;

      // a scanner flush that came ahead of a lookup's flush of the same context
      foreach (exq[s][i])
        if (found < 0 && exq[s][i].substitutable && same_but_cause(o.data, exq[s][i].data))
          found = i;
      if (found >= 0) begin
        check_accept_by(o, exq[s][found]);
        scanner_flush(s, o, exq[s][found].context_);
        exq[s].delete(found);
        count_substituted++;
        return 1;
      end

      set = int'(o.data[DSC_SLOT + 3 +: 8]);
      way = int'(o.data[DSC_SLOT +: 3]);
      c   = table_[s][set][way];
      if (c != null && same_but_cause(o.data, flush_word(c, o.data[DSC_CAUSE +: 3]))) begin
        scanner_flush(s, o, c);
        table_[s][set][way] = null;
        return 1;
      end
      return 0;
    endfunction

    // reported against the oldest expected descriptor of its kind and slot
    function void unexplained(int s, rsc_desc o);
      int found;
      found = -1;
      foreach (exq[s][i])
        if (found < 0 && exq[s][i].data[DSC_KIND +: 4] == o.data[DSC_KIND +: 4]
            && exq[s][i].data[DSC_SLOT +: SLOT_W] == o.data[DSC_SLOT +: SLOT_W])
          found = i;
      if (found >= 0) begin
        fail($sformatf("slice %0d: %s, expected %s", s, describe_desc(o.data), describe_desc(exq[s][found].data)));
        exq[s].delete(found);
      end else
        fail($sformatf("slice %0d: unexpected %s", s, describe_desc(o.data)));
    endfunction

    // A descriptor can reach desc_ before the lookup that made it is
    // applied, so it waits until every lookup taken before it is.
    function bit match_descriptors(int s);
      bit progress;
      int i;
      progress = 0;
      i        = 0;
      while (i < dq[s].size()) begin
        rsc_desc o;
        o = dq[s][i];
        if (o.lookups < 0) begin
          o.lookups = lookups_done[s] + inq[s].size();
          descs_seen[s]++;
        end
        if (match_one(s, o)) begin
          dq[s].delete(i);
          progress = 1;
        end else if (lookups_done[s] >= o.lookups) begin
          unexplained(s, o);
          dq[s].delete(i);
          progress = 1;
        end else
          i++;
      end

      // missing descriptors
      while (exq[s].size() > 0 && descs_seen[s] - exq[s][0].seen_at > LATE_DESCRIPTORS) begin
        fail($sformatf("slice %0d: %s not seen while %0d later descriptors of the slice were taken",
                       s, describe_desc(exq[s][0].data), LATE_DESCRIPTORS));
        void'(exq[s].pop_front());
        progress = 1;
      end
      return progress;
    endfunction

    // ------------------------------------------------------------------
    // One lookup, once its tx packet is complete
    // ------------------------------------------------------------------
    function bit step_lookup(int s);
      rsc_packet     p;
      rsc_tx_packet  x;
      rsc_decision_t d;
      if (txq[s].size() == 0)
        return 0;
      if (inq[s].size() == 0) begin
        fail($sformatf("slice %0d: %s with no packet waiting", s, txq[s][0].describe()));
        void'(txq[s].pop_front());
        return 1;
      end
      p = inq[s][0];
      x = txq[s][0];
      d = decide(s, p);

      if (x.kind() != d.kind || x.slot() != decision_slot(s, p, d)) begin
        logic [SLOT_W-1:0] seen;
        seen = x.slot();

        // the first eviction tells the number of ways
        if (ways == 0 && d.kind == KIND_OPEN && x.kind() == KIND_OPEN && seen[2:0] < d.way) begin
          set_ways(d.way);
          note($sformatf("flow table has %0d ways", ways));
          d = decide(s, p);
        end
      end

      if (x.kind() != d.kind || x.slot() != decision_slot(s, p, d)) begin
        if (scanner_possible(s, p.set())) begin
          if (stall_since[s] < 0)
            stall_since[s] = cycle_now;
          if (cycle_now - stall_since[s] < STALL_LIMIT)
            return 0;
        end
        fail($sformatf("%s: expected kind %0d slot %04h, saw %s", p.describe(), d.kind,
                       decision_slot(s, p, d), x.describe()));
        for (int w = 0; w < way_count(); w++)
          if (table_[s][p.set()][w] != null)
            note($sformatf("  way %0d: %s tag %04h", w, table_[s][p.set()][w].describe(),
                           table_[s][p.set()][w].tag));
      end
      stall_since[s] = -1;
      commit(s, p, d, x);
      void'(inq[s].pop_front());
      void'(txq[s].pop_front());
      lookups_done[s]++;
      return 1;
    endfunction

    function void process();
      for (int s = 0; s < SLICES; s++) begin
        bit progress;
        do begin
          progress = match_descriptors(s);
          if (step_lookup(s))
            progress = 1;
          if (progress)
            progress_cycle[s] = cycle_now;
        end while (progress);
        if (busy(s) && cycle_now - progress_cycle[s] > STALL_LIMIT) begin
          fail($sformatf("slice %0d: no progress for %0d cycles", s, STALL_LIMIT));
          dump(s);
          progress_cycle[s] = cycle_now;
        end
      end
    endfunction

    function bit busy(int s);
      return inq[s].size() > 0 || txq[s].size() > 0 || dq[s].size() > 0 || exq[s].size() > 0;
    endfunction

    function bit quiet();
      for (int s = 0; s < SLICES; s++)
        if (busy(s))
          return 0;
      return 1;
    endfunction

    function int open_contexts();
      int count;
      count = 0;
      for (int s = 0; s < SLICES; s++)
        for (int set = 0; set < SETS; set++)
          for (int w = 0; w < MAX_WAYS; w++)
            if (table_[s][set][w] != null)
              count++;
      return count;
    endfunction

    function void dump(int s);
      note($sformatf("slice %0d: %0d packets wait for tx, %0d tx packets, %0d descriptors seen, %0d expected",
                     s, inq[s].size(), txq[s].size(), dq[s].size(), exq[s].size()));
      if (inq[s].size() > 0)
        note($sformatf("  next lookup %s", inq[s][0].describe()));
      if (txq[s].size() > 0)
        note($sformatf("  next %s", txq[s][0].describe()));
      if (dq[s].size() > 0)
        note($sformatf("  next seen %s", describe_desc(dq[s][0].data)));
      if (exq[s].size() > 0)
        note($sformatf("  next expected %s", describe_desc(exq[s][0].data)));
    endfunction

    // contexts that should have timed out by now
    function void check_timers();
      for (int s = 0; s < SLICES; s++) begin
        if (busy(s))
          continue;
        for (int set = 0; set < SETS; set++)
          for (int w = 0; w < MAX_WAYS; w++) begin
            rsc_context c;
            int         latest;
            c = table_[s][set][w];
            if (c == null)
              continue;
            latest = latest_expiry(c);
            if (latest != NEVER && us_now > latest + 1) begin
              fail($sformatf("%s not flushed by its timers by %0d us (HOLD %0d IDLE %0d IDLE_SHIFT %0d)",
                             c.describe(), latest, regs.hold, regs.idle, regs.idle_shift));
              c.open_us = us_now + 1000000;
              c.last_us = us_now + 1000000;
            end
          end
      end
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Configuration requests and their answers
  // ---------------------------------------------------------------------------
  class rsc_request;
    logic [3:0]        op;
    logic [7:0]        tag;
    logic [15:0]       address;
    logic [63:0]       data;
    logic [DESC_W-1:0] expected;
    longint            accept;
  endclass

  class rsc_config_model;
    rsc_regs_t    regs;
    rsc_request   pending[$];
    rsc_model     model;
    rsc_irq_model irq;
    int           answers;

    function new(rsc_model model_value, rsc_irq_model irq_value);
      model   = model_value;
      irq     = irq_value;
      answers = 0;
      reset();
    endfunction

    function void reset();
      regs = regs_reset();
      pending.delete();
    endfunction

    function logic [63:0] read_register(int index);
      case (index)
        0:       return 64'(regs.hold);
        1:       return 64'(regs.idle);
        2:       return 64'(regs.idle_shift);
        3:       return 64'(regs.bytes);
        4:       return 64'(regs.segs);
        default: return 64'(regs.control);
      endcase
    endfunction

    function void write_register(int index, logic [63:0] value);
      case (index)
        0:       regs.hold       = value[13:0];
        1:       regs.idle       = value[5:0];
        2:       regs.idle_shift = value[2:0];
        3:       regs.bytes      = value[15:0];
        4:       regs.segs       = value[5:0];
        default: regs.control    = value[0];
      endcase
    endfunction

    function void request(logic [REQ_W-1:0] word, longint cycle);
      rsc_request r;
      logic [3:0] status;
      logic [63:0] data;
      r         = new();
      r.op      = word[REQ_OP +: 4];
      r.tag     = word[REQ_TAG +: 8];
      r.address = word[REQ_ADDR +: 16];
      r.data    = word[REQ_DATA +: 64];
      r.accept  = cycle;
      status    = STATUS_OK;
      data      = '0;
      case (r.op)
        OP_READ_REG, OP_WRITE_REG: begin
          if (r.address > 16'd5)
            status = STATUS_BAD_ADDR;
          else if (r.op == OP_READ_REG)
            data = read_register(int'(r.address));
          else
            write_register(int'(r.address), r.data);
        end
        OP_READ_QUEUE, OP_WRITE_QUEUE: ;
        OP_FLUSH_ALL:
          model.flush_all_until = 64'h3FFF_FFFF_FFFF_FFFF;
        default:
          status = STATUS_BAD_OP;
      endcase
      r.expected = '0;
      r.expected[DSC_KIND +: 4]    = DESC_CONFIG;
      r.expected[DSC_STATUS +: 4]  = status;
      r.expected[DSC_TAG +: 8]     = r.tag;
      r.expected[DSC_CADDR +: 16]  = r.address;
      r.expected[DSC_CDATA +: 64]  = data;
      pending.push_back(r);
    endfunction

    function void answer(rsc_desc o);
      rsc_request r;
      answers++;
      if (pending.size() == 0) begin
        fail($sformatf("configuration answer with no request pending: %s", describe_desc(o.data)));
        return;
      end
      r = pending.pop_front();
      if (r.op == OP_READ_QUEUE && r.address < 16'(QUEUES)) begin
        logic [DESC_W-1:0] mask;
        mask = '1;
        mask[DSC_CDATA +: 64] = '0;
        if (((o.data ^ r.expected) & mask) != 0)
          fail($sformatf("configuration answer %s, expected %s", describe_desc(o.data), describe_desc(r.expected)));
        irq.read_entry(int'(r.address[9:0]), o.data[DSC_CDATA +: 64], r.accept);
      end else if (o.data != r.expected)
        fail($sformatf("configuration answer %s, expected %s", describe_desc(o.data), describe_desc(r.expected)));

      // effects become visible to the checkers once answered
      if (r.op == OP_WRITE_REG && r.address <= 16'd5)
        model.regs = regs;
      if (r.op == OP_WRITE_QUEUE && r.address < 16'(QUEUES))
        irq.write_entry(int'(r.address[9:0]), r.data);
      if (r.op == OP_FLUSH_ALL)
        model.flush_all_until = cycle_now + 3000;
    endfunction
  endclass

endpackage
