// ============================================================================
// rsc_tb_bench.sv : stimulus, port monitors and tests of the testbench
// ============================================================================

package rsc_tb_bench;

  import rsc_pkg::*;
  import rsc_tb_pkg::*;
  import rsc_tb_model::*;

  localparam logic [7:0] ACK = 8'(1) << FLAG_ACK;
  localparam logic [7:0] PSH = 8'(1) << FLAG_PSH;
  localparam logic [7:0] FIN = 8'(1) << FLAG_FIN;
  localparam logic [7:0] ECE = 8'(1) << FLAG_ECE;
  localparam logic [7:0] CWR = 8'(1) << FLAG_CWR;

  localparam int READY_TX   = 0;
  localparam int READY_DESC = 1;
  localparam int READY_IRQ  = 2;

  localparam int READY_HIGH    = 0;
  localparam int READY_RANDOM  = 1;
  localparam int READY_PATTERN = 2;
  localparam int READY_LOW     = 3;

  localparam real GOAL_GBPS = 542.5;

  class rsc_bench;

    // -------------------------------------------------------------------------
    // Ports as the bench drives and samples them
    // -------------------------------------------------------------------------
    logic                 rst_n;
    logic                 tb_rst_n;
    real                  reset_delay_ns;
    event                 reset_change;
    event                 tick;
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

    // -------------------------------------------------------------------------
    // Run state
    // -------------------------------------------------------------------------
    string           test_name;
    int              seed;
    real             period_ns;
    longint          cycle_limit;
    rsc_random       rng;
    rsc_model        model;
    rsc_irq_model    irq;
    rsc_config_model cfg;
    int              packet_id;
    int              config_tag;

    // ingress driver
    rsc_packet       send_q[$];
    rsc_packet       current;
    rsc_packet       loaded;
    int              loaded_beat;
    int              beat_index;
    int              gap_left;
    bit              rx_fire;
    longint          rx_beats;
    longint          window_start;
    longint          window_end;
    longint          window_beats;
    longint          window_stalls;
    longint          window_stall_runs;
    bit              stalled;

    // output readies
    int              ready_mode[3];
    int              ready_percent[3];
    int              ready_low[3];
    int              ready_high[3];
    int              ready_phase[3];

    // output monitors
    bit                   tx_waiting;
    longint               tx_present;
    logic [DATA_W-1:0]    tx_saved_data;
    logic [KEEP_W-1:0]    tx_saved_keep;
    logic [TX_USER_W-1:0] tx_saved_user;
    logic                 tx_saved_last;
    rsc_tx_packet         tx_current[SLICES];
    longint               tx_packets;
    bit                   desc_waiting;
    longint               desc_present;
    int                   desc_present_us;
    logic [DESC_W-1:0]    desc_saved;
    longint               desc_count;
    longint               slice_descs[SLICES];
    bit                   irq_waiting;
    logic [IRQ_W-1:0]     irq_saved;
    longint               irq_empty_cycle;
    bit                   slot_live[1 << SLOT_W];
    bit                   slot_streaming[1 << SLOT_W];
    bit                   tx_keep_log;
    rsc_tx_packet         tx_log[$];

    // resets and time base
    bit                   reset_window;
    bit                   reset_risen;
    bit                   reset_reported;
    longint               reset_fall;
    longint               reset_rise;
    longint               reset_ready;
    int                   tb_divider;
    int                   us_count;

    // -------------------------------------------------------------------------
    // Ingress driver and output readies, applied at the falling edge
    // -------------------------------------------------------------------------
    function logic next_ready(int index);
      case (ready_mode[index])
        READY_RANDOM:
          return rng.chance(ready_percent[index]);
        READY_PATTERN: begin
          ready_phase[index] = (ready_phase[index] + 1) % (ready_low[index] + ready_high[index]);
          return ready_phase[index] >= ready_low[index];
        end
        READY_LOW:
          return 1'b0;
        default:
          return 1'b1;
      endcase
    endfunction

    function void load_beat();
      logic [DATA_W-1:0]    data;
      logic [KEEP_W-1:0]    keep;
      logic [447:0]         filler;
      int                   base;
      base = beat_index * 64;
      data = '0;
      keep = '0;
      for (int lane = 0; lane < 64; lane++)
        if (base + lane < current.length()) begin
          data[8*lane +: 8] = current.data[base + lane];
          keep[lane]        = 1'b1;
        end else
          data[8*lane +: 8] = 8'(rng.range(0, 255));
      rx_tdata = data;
      rx_tkeep = keep;
      rx_tlast = (beat_index == current.beats() - 1);
      if (beat_index == 0)
        rx_tuser = current.user();
      else begin
        for (int i = 0; i < 7; i++)
          filler[64*i +: 64] = rng.next();
        filler[RXU_FIRST] = 1'b0;
        rx_tuser = filler[RX_USER_W-1:0];
      end
      loaded      = current;
      loaded_beat = beat_index;
    endfunction

    function void drive();
      if (rx_fire) begin
        rx_fire    = 0;
        beat_index = beat_index + 1;
        if (beat_index >= current.beats())
          current = null;
        else
          gap_left = current.beat_gap;
      end
      if (current == null && send_q.size() > 0) begin
        current    = send_q.pop_front();
        beat_index = 0;
        gap_left   = current.gap;
      end
      if (current != null && gap_left > 0) begin
        gap_left  = gap_left - 1;
        rx_tvalid = 1'b0;
      end else if (current != null) begin
        if (loaded != current || loaded_beat != beat_index)
          load_beat();
        rx_tvalid = 1'b1;
      end else
        rx_tvalid = 1'b0;

      tx_tready   = next_ready(READY_TX);
      desc_tready = next_ready(READY_DESC);
      irq_tready  = next_ready(READY_IRQ);
    endfunction

    // -------------------------------------------------------------------------
    // Sampling just ahead of each rising edge
    // -------------------------------------------------------------------------
    function void packet_taken(rsc_packet p);
      p.accept_cycle = cycle_now;
      p.accept_us    = us_now;
      p.regs         = model.regs;
      if (reset_window) begin
        p.lost = 1;
        return;
      end
      if (p.cls == CLASS_CONFIG) begin
        logic [REQ_W-1:0] word;
        for (int i = 0; i < REQ_W / 8; i++)
          word[8*i +: 8] = p.data[i];
        cfg.request(word, cycle_now);
      end else
        model.inq[p.slice()].push_back(p);
    endfunction

    function void tx_first_presented();
      logic [1:0]        kind;
      logic [SLOT_W-1:0] slot;
      kind = tx_tuser[TXU_KIND +: 2];
      slot = tx_tuser[TXU_SLOT +: SLOT_W];
      if (kind == KIND_OPEN && slot_live[slot])
        fail($sformatf("open packet for slot %0d/%0d/%0d presented on tx_ before the flush descriptor of the slot's previous context was taken",
                       slot[12:11], slot[10:3], slot[2:0]));
      if (kind == KIND_APPEND && !slot_live[slot])
        fail($sformatf("append packet for slot %0d/%0d/%0d presented with no open context in the slot",
                       slot[12:11], slot[10:3], slot[2:0]));
      if (kind == 2'd3)
        fail("tx packet of kind 3");
    endfunction

    function void monitor_tx();
      int                slice;
      logic [SLOT_W-1:0] slot;
      if (!tx_tvalid) begin
        if (tx_waiting)
          fail("tx_tvalid fell before its beat was taken");
        tx_waiting = 0;
        return;
      end
      slice = int'(tx_tuser[TXU_SLOT + 11 +: 2]);
      if (tx_waiting) begin
        if (tx_tdata != tx_saved_data || tx_tkeep != tx_saved_keep || tx_tuser != tx_saved_user || tx_tlast != tx_saved_last)
          fail("tx_ beat changed while it waited for tx_tready");
      end else begin
        tx_present = cycle_now;
        if (tx_current[slice] == null)
          tx_first_presented();
      end
      if (!tx_tready) begin
        tx_waiting    = 1;
        tx_saved_data = tx_tdata;
        tx_saved_keep = tx_tkeep;
        tx_saved_user = tx_tuser;
        tx_saved_last = tx_tlast;
        return;
      end
      tx_waiting = 0;
      if (tx_current[slice] == null) begin
        tx_current[slice]         = new();
        tx_current[slice].present = tx_present;
        slot = tx_tuser[TXU_SLOT +: SLOT_W];
        if (tx_tuser[TXU_KIND +: 2] == KIND_OPEN)
          slot_live[slot] = 1;
        if (tx_tuser[TXU_KIND +: 2] != KIND_SINGLE)
          slot_streaming[slot] = 1;
      end
      tx_current[slice].user.push_back(tx_tuser);
      tx_current[slice].data.push_back(tx_tdata);
      tx_current[slice].keep.push_back(tx_tkeep);
      tx_current[slice].last.push_back(tx_tlast);
      if (tx_tlast) begin
        tx_current[slice].last_accept = cycle_now;
        slot = tx_current[slice].slot();
        if (tx_current[slice].kind() != KIND_SINGLE)
          slot_streaming[slot] = 0;
        model.txq[slice].push_back(tx_current[slice]);
        if (tx_keep_log)
          tx_log.push_back(tx_current[slice]);
        tx_current[slice] = null;
        tx_packets++;
      end
    endfunction

    function void monitor_desc();
      logic [3:0]        kind;
      logic [SLOT_W-1:0] slot;
      rsc_desc           taken;
      if (!desc_tvalid) begin
        if (desc_waiting)
          fail("desc_tvalid fell before its descriptor was taken");
        desc_waiting = 0;
        return;
      end
      kind = desc_tdata[DSC_KIND +: 4];
      slot = desc_tdata[DSC_SLOT +: SLOT_W];
      if (desc_waiting) begin
        if (desc_tdata != desc_saved)
          fail("desc_tdata changed while it waited for desc_tready");
      end else begin
        desc_present    = cycle_now;
        desc_present_us = us_now;
        if (kind == DESC_FLUSH && slot_streaming[slot])
          fail($sformatf("flush descriptor presented while a tx packet of its slot is still streaming: %s",
                         describe_desc(desc_tdata)));
      end
      if (!desc_tready) begin
        desc_waiting = 1;
        desc_saved   = desc_tdata;
        return;
      end
      desc_waiting     = 0;
      desc_count++;
      taken            = new();
      taken.data       = desc_tdata;
      taken.present    = desc_present;
      taken.present_us = desc_present_us;
      taken.accept     = cycle_now;
      taken.accept_us  = us_now;
      case (kind)
        DESC_FLUSH, DESC_SINGLE: begin
          model.dq[slot[12:11]].push_back(taken);
          slice_descs[slot[12:11]]++;
          irq.completion(int'(desc_tdata[DSC_QUEUE +: QUEUE_W]), cycle_now, us_now);
          if (kind == DESC_FLUSH)
            slot_live[slot] = 0;
        end
        DESC_CONFIG:
          cfg.answer(taken);
        default:
          fail($sformatf("descriptor of unknown kind: %032h", desc_tdata));
      endcase
    endfunction

    function void monitor_irq();
      if (!irq_tready)
        irq.stall_cycle = cycle_now;
      if (!irq_tvalid) begin
        if (irq_waiting)
          fail("irq_tvalid fell before its event was taken");
        irq_waiting     = 0;
        irq_empty_cycle = cycle_now;
        return;
      end
      if (irq_waiting && irq_tdata != irq_saved)
        fail("irq_tdata changed while it waited for irq_tready");
      if (!irq_tready) begin
        irq_waiting = 1;
        irq_saved   = irq_tdata;
        return;
      end
      irq_waiting = 0;
      irq.irq_event(irq_tdata, cycle_now, us_now, irq_empty_cycle);
    endfunction

    // registers clear by the third edge after rst_n falls; nothing is judged before
    function void check_reset_window();
      if (cycle_now <= reset_fall + 3)
        return;
      if ((tx_tvalid || desc_tvalid || irq_tvalid) && !reset_reported) begin
        fail($sformatf("output valid during or right after reset, %0d cycles after rst_n fell (tx %0d desc %0d irq %0d)",
                       cycle_now - reset_fall, tx_tvalid, desc_tvalid, irq_tvalid));
        reset_reported = 1;
      end
      if (!reset_risen || cycle_now <= reset_rise + 2) begin
        if (rx_tready && !reset_reported) begin
          fail("rx_tready high while the clk domain is in reset");
          reset_reported = 1;
        end
        return;
      end
      if (rx_tready) begin
        if (cycle_now - reset_rise < 256)
          fail($sformatf("rx_tready rose %0d cycles after rst_n, before the 256-cycle clearing sweep could end",
                         cycle_now - reset_rise));
        if (cycle_now - reset_rise > 300)
          fail($sformatf("rx_tready rose %0d cycles after rst_n, later than 300", cycle_now - reset_rise));
        reset_window = 0;
        reset_risen  = 0;
        reset_ready  = cycle_now;
        model.resync_flows();
      end else if (cycle_now - reset_rise == 301)
        fail("rx_tready still low 300 cycles after rst_n rose");
    endfunction

    function void sample();
      cycle_now = cycle_now + 1;
      us_now    = us_count;
      rx_fire   = rx_tvalid && rx_tready;
      if (reset_window)
        check_reset_window();
      if (rx_fire) begin
        if (beat_index == 0)
          packet_taken(current);
        rx_beats++;
        if (cycle_now >= window_start && cycle_now < window_end)
          window_beats++;
      end
      if (cycle_now >= window_start && cycle_now < window_end && rx_tvalid && !rx_tready) begin
        window_stalls++;
        if (!stalled)
          window_stall_runs++;
      end
      stalled = rx_tvalid && !rx_tready;

      if (!reset_window) begin
        monitor_tx();
        monitor_desc();
        monitor_irq();
      end

      model.process();
      if (cycle_now % 256 == 0) begin
        model.check_timers();
        irq.check_missing(cycle_now, us_now);
      end
      if (error_count > error_limit) begin
        $display("NOTE stopping after %0d errors", error_count);
        end_run();
      end
      if (cycle_now > cycle_limit) begin
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
        end_run();
      end
    endfunction

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------
    function void clk_reset_state();
      reset_window   = 1;
      reset_risen    = 0;
      reset_reported = 0;
      reset_fall     = cycle_now;
      us_count       = 0;
      us_now         = 0;
      model.reset();
      irq.reset();
      cfg.reset();
      tx_waiting   = 0;
      desc_waiting = 0;
      irq_waiting  = 0;
      for (int s = 0; s < SLICES; s++) begin
        tx_current[s]  = null;
        slice_descs[s] = 0;
      end
      for (int i = 0; i < (1 << SLOT_W); i++) begin
        slot_live[i]      = 0;
        slot_streaming[i] = 0;
      end
    endfunction

    // resets change at a random point of the cycle, applied by the module
    task request_reset(logic clk_reset, logic time_reset, real delay_ns);
      rst_n          = clk_reset;
      tb_rst_n       = time_reset;
      reset_delay_ns = delay_ns;
      -> reset_change;
    endtask

    task clk_reset_assert();
      request_reset(1'b0, tb_rst_n, real'(rng.range(1, 900)) / 1000.0 * period_ns);
      clk_reset_state();
    endtask

    task clk_reset_release();
      request_reset(1'b1, tb_rst_n, real'(rng.range(1, 900)) / 1000.0 * period_ns);
      reset_risen = 1;
      reset_rise  = cycle_now;
      irq.us_cycle.delete();
      irq.us_cycle.push_back(cycle_now);
    endtask

    task wait_reset_done();
      int waited;
      waited = 0;
      while (reset_window && waited < 400) begin
        @(tick);
        waited++;
      end
    endtask

    task tb_reset(int us_low);
      request_reset(rst_n, 1'b0, real'(rng.range(1, 3900)) / 1000.0);
      wait_cycles(int'(real'(us_low) * 1000.0 / period_ns));
      request_reset(rst_n, 1'b1, real'(rng.range(1, 3900)) / 1000.0);
      wait_cycles(2);
    endtask

    // -------------------------------------------------------------------------
    // Packets
    // -------------------------------------------------------------------------
    function rsc_flow make_flow(int slice, int set, bit v6, int queue);
      rsc_flow flow;
      flow = new(model.flows.size());
      do begin
        flow.cls      = v6 ? CLASS_TCP6 : CLASS_TCP4;
        flow.vf       = 8'(rng.range(0, 15));
        flow.src      = v6 ? {rng.word(), rng.word(), rng.word(), rng.word()} : {96'd0, 8'd10, 24'(rng.word())};
        flow.dst      = v6 ? {rng.word(), rng.word(), rng.word(), rng.word()} : {96'd0, 8'd192, 24'(rng.word())};
        flow.sport    = 16'(rng.range(1024, 65535));
        flow.dport    = 16'(rng.range(1, 1023));
        flow.protocol = 8'd6;
        flow.rehash();
      end while ((slice >= 0 && flow.slice() != slice) || (set >= 0 && flow.set() != set));
      flow.queue    = 10'(queue);
      flow.hdr_len  = v6 ? 8'(74 + 2 * rng.range(0, 1)) : 8'(66 + 4 * rng.range(0, 2));
      flow.next_seq = rng.word();
      flow.ack      = rng.word();
      flow.window   = 16'(rng.range(1000, 65535));
      model.flows.push_back(flow);
      return flow;
    endfunction

    function rsc_packet segment(rsc_flow flow, int pay_len, logic [7:0] flags);
      packet_id++;
      return flow.segment(packet_id, pay_len, flags);
    endfunction

    function rsc_packet segment_at(rsc_flow flow, logic [31:0] seq, int pay_len, logic [7:0] flags);
      packet_id++;
      return flow.segment_at(packet_id, seq, pay_len, flags);
    endfunction

    function rsc_packet other_packet(int slice, int queue, int length);
      rsc_packet p;
      packet_id++;
      p    = new();
      p.id = packet_id;
      do begin
        p.cls      = CLASS_OTHER;
        p.vf       = 8'(rng.range(0, 15));
        p.src      = {96'd0, rng.word()};
        p.dst      = {96'd0, rng.word()};
        p.sport    = 16'(rng.range(0, 65535));
        p.dport    = 16'(rng.range(0, 65535));
        p.protocol = 8'd17;
        p.hash     = flow_hash(p.src, p.dst, p.sport, p.dport, p.protocol, p.vf);
      end while (slice >= 0 && p.slice() != slice);
      p.seq     = rng.word();
      p.ack     = rng.word();
      p.flags   = 8'(rng.range(0, 255));
      p.window  = 16'(rng.range(1, 65535));
      p.hdr_len = 8'd42;
      p.pay_len = 16'(length - 42);
      p.queue   = 10'(queue);
      p.data    = new[length];
      for (int i = 0; i < length; i++)
        p.data[i] = (i < 4) ? 8'(packet_id >> (8 * i)) : 8'(rng.range(0, 255));
      return p;
    endfunction

    function rsc_packet config_packet(logic [3:0] op, logic [15:0] address, logic [63:0] value, int length);
      rsc_packet        p;
      logic [REQ_W-1:0] word;
      packet_id++;
      config_tag++;
      p          = new();
      p.id       = packet_id;
      p.cls      = CLASS_CONFIG;
      p.vf       = 8'd0;
      p.src      = {96'd0, rng.word()};
      p.dst      = {96'd0, rng.word()};
      p.sport    = 16'(rng.range(0, 65535));
      p.dport    = 16'(rng.range(0, 65535));
      p.protocol = 8'd253;
      p.hash     = flow_hash(p.src, p.dst, p.sport, p.dport, p.protocol, p.vf);
      p.seq      = rng.word();
      p.ack      = rng.word();
      p.flags    = 8'd0;
      p.window   = 16'd0;
      p.hdr_len  = 8'd64;
      p.pay_len  = 16'(length - 64);
      p.queue    = 10'd0;
      word       = '0;
      word[REQ_OP +: 4]    = op;
      word[REQ_TAG +: 8]   = 8'(config_tag);
      word[REQ_ADDR +: 16] = address;
      word[REQ_DATA +: 64] = value;
      p.data = new[length];
      for (int i = 0; i < length; i++)
        p.data[i] = (i < REQ_W / 8) ? word[8*i +: 8] : 8'(rng.range(0, 255));
      return p;
    endfunction

    // a segment as a busy connection sends it
    function rsc_packet mixed_segment(rsc_flow flow);
      int         choice;
      int         pay_len;
      logic [7:0] flags;
      choice = rng.range(0, 99);
      flags  = ACK;
      if (rng.chance(25))
        flow.ack = flow.ack + 32'(rng.range(1, 3000));
      if (rng.chance(10))
        flow.window = 16'(rng.range(0, 65535));
      if (choice < 8)
        return segment(flow, 0, flags);
      pay_len = rng.chance(40) ? 1460 : rng.range(1, 1460);
      if (choice < 14)
        flags = flags | PSH;
      else if (choice < 16)
        flow.next_seq = flow.next_seq + 32'(rng.range(1, 2000));
      else if (choice < 17)
        return segment_at(flow, flow.next_seq - 32'(rng.range(1, 3000)), pay_len, flags);
      else if (choice < 18)
        flags = flags | FIN;
      else if (choice < 19)
        flow.ack = flow.ack + 32'd70000;
      return segment(flow, pay_len, flags);
    endfunction

    function void send(rsc_packet p);
      send_q.push_back(p);
    endfunction

    function void send_gap(rsc_packet p, int gap);
      p.gap = gap;
      send_q.push_back(p);
    endfunction

    // -------------------------------------------------------------------------
    // Waiting
    // -------------------------------------------------------------------------
    task wait_cycles(int count);
      repeat (count)
        @(tick);
    endtask

    task wait_us(int target);
      while (us_now < target)
        @(tick);
    endtask

    function bit driver_idle();
      return send_q.size() == 0 && current == null;
    endfunction

    function bit all_quiet();
      return driver_idle() && model.quiet() && cfg.pending.size() == 0;
    endfunction

    task wait_quiet(int limit_cycles, string what);
      int waited;
      waited = 0;
      while (!all_quiet() && waited < limit_cycles) begin
        @(tick);
        waited++;
      end
      if (!all_quiet()) begin
        fail($sformatf("%s: not finished after %0d cycles (%0d packets to send)", what, limit_cycles, send_q.size()));
        for (int s = 0; s < SLICES; s++)
          model.dump(s);
      end
      wait_cycles(4);
    endtask

    function void set_ready(int index, int mode, int percent, int low, int high);
      ready_mode[index]    = mode;
      ready_percent[index] = percent;
      ready_low[index]     = low;
      ready_high[index]    = high;
      ready_phase[index]   = 0;
    endfunction

    function void all_ready();
      for (int i = 0; i < 3; i++)
        set_ready(i, READY_HIGH, 100, 0, 1);
    endfunction

    // -------------------------------------------------------------------------
    // Configuration requests, each waited for
    // -------------------------------------------------------------------------
    task request(logic [3:0] op, logic [15:0] address, logic [63:0] value, int length);
      rsc_packet p;
      int        waited;
      p = config_packet(op, address, value, length);
      send(p);
      waited = 0;
      while ((p.accept_cycle < 0 || cfg.pending.size() > 0) && waited < 20000) begin
        @(tick);
        waited++;
      end
      if (p.accept_cycle < 0 || cfg.pending.size() > 0)
        fail($sformatf("configuration request op %0d address %0d not answered", op, address));
    endtask

    task write_reg(logic [3:0] index, logic [63:0] value);
      request(OP_WRITE_REG, 16'(index), value, 64);
      wait_cycles(32);
    endtask

    task read_reg(logic [15:0] index);
      request(OP_READ_REG, index, 64'(rng.word()), 64);
    endtask

    task write_queue(int queue, int threshold, int interval);
      request(OP_WRITE_QUEUE, 16'(queue), {32'(rng.word()), 16'(interval), 16'(threshold)}, 64);
    endtask

    task read_queue(int queue);
      request(OP_READ_QUEUE, 16'(queue), 64'd0, 64);
    endtask

    // every context flushed; the sweep is left to finish before new traffic
    task flush_all(bit settle);
      int waited;
      request(OP_FLUSH_ALL, 16'd0, 64'd0, 64);
      waited = 0;
      while ((model.open_contexts() > 0 || !model.quiet()) && waited < 20000) begin
        @(tick);
        waited++;
      end
      if (model.open_contexts() > 0) begin
        fail($sformatf("flush all left %0d contexts open", model.open_contexts()));
        for (int s = 0; s < SLICES; s++)
          model.dump(s);
      end
      if (settle)
        while (model.flush_all_active())
          @(tick);
    endtask

    // -------------------------------------------------------------------------
    // Start and end of a run
    // -------------------------------------------------------------------------
    task startup();
      all_ready();
      clk_reset_state();
      wait_cycles(6);
      request_reset(1'b0, 1'b1, 0.3);
      wait_cycles(4);
      clk_reset_release();
      wait_reset_done();
      if (reset_window)
        fail("rx_tready never rose after the first reset");
      discover_ways();
    endtask

    // seven flows in one set: the first eviction tells the number of ways
    task discover_ways();
      rsc_flow flows[7];
      int      set;
      set = rng.range(0, SETS - 1);
      for (int k = 0; k < 7; k++)
        flows[k] = make_flow(0, set, 0, 0);
      for (int k = 0; k < 7 && model.ways == 0; k++) begin
        send(segment(flows[k], 100, ACK));
        wait_quiet(2000, "way discovery");
      end
      if (model.ways == 0) begin
        fail("no eviction after seven flows in one set");
        end_run();
      end
      flush_all(1);
    endtask

    function void final_checks();
      model.process();
      if (!driver_idle())
        fail($sformatf("%0d packets never sent", send_q.size()));
      for (int s = 0; s < SLICES; s++)
        if (model.busy(s)) begin
          fail($sformatf("slice %0d not finished at the end of the run", s));
          model.dump(s);
        end
      if (model.open_contexts() > 0)
        fail($sformatf("%0d contexts open at the end of the run", model.open_contexts()));
      if (cfg.pending.size() > 0)
        fail($sformatf("%0d configuration requests not answered", cfg.pending.size()));
      foreach (model.flows[i])
        if (model.flows[i].delivered != model.flows[i].sent.size())
          fail($sformatf("flow %0d: %0d of %0d segments delivered", i, model.flows[i].delivered,
                         model.flows[i].sent.size()));
    endfunction

    function void end_run();
      $display("NOTE lookups: %0d open, %0d append, %0d single (%0d held); flushes %0d (evict %0d, timer %0d, flush-all %0d, scanner ahead of lookup %0d)",
               model.count_open, model.count_append, model.count_single, model.count_held,
               model.count_flush + model.count_timer + model.count_flush_all,
               model.count_evict, model.count_timer, model.count_flush_all, model.count_substituted);
      $display("NOTE lookups with two descriptors: %0d; appends to a context whose timer had run out by the bench clock: %0d",
               model.count_two_descriptors, model.count_expired_append);
      $display("NOTE ports: %0d rx beats, %0d tx packets, %0d descriptors, %0d irq events, %0d configuration answers",
               rx_beats, tx_packets, desc_count, irq.event_count, cfg.answers);
      $display("FIGURE cycles %0d", cycle_now);
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL (%0d errors)", error_count);
      $finish;
    endfunction

    task finish_test();
      wait_quiet(100000, "end of test");
      all_ready();
      flush_all(0);
      wait_cycles(64);
      final_checks();
      end_run();
    endtask

    function real window_gbps();
      return 512.0 * real'(window_beats) / (real'(window_end - window_start) * period_ns);
    endfunction

    task report_window(string figure);
      while (cycle_now < window_end)
        @(tick);
      $display("FIGURE %s %0.1f", figure, window_gbps());
      $display("NOTE %s over cycles %0d to %0d: %0d beats in %0d cycles (goal %0.1f); rx_tready low for %0d cycles in %0d runs",
               figure, window_start, window_end, window_beats, window_end - window_start, GOAL_GBPS,
               window_stalls, window_stall_runs);
      if (window_gbps() < GOAL_GBPS)
        note($sformatf("%s %0.1f is below the goal %0.1f", figure, window_gbps(), GOAL_GBPS));
    endtask

    // -------------------------------------------------------------------------
    // Tests
    // -------------------------------------------------------------------------
    rsc_flow pool[$];

    function void self_test();
      byte unsigned text[$];
      string        check;
      check = "123456789";
      for (int i = 0; i < check.len(); i++)
        text.push_back(check[i]);
      if (crc32c(text) != 32'hE306_9283)
        fail("bench CRC-32C fails its check value");
      if (flow_hash({96'd0, 32'h0A00_0001}, {96'd0, 32'h0A00_0002}, 16'd40000, 16'd80, 8'd6, 8'd3) != 32'h063E_BCDC
          || flow_hash({96'd0, 32'h0ED1_68C0}, {96'd0, 32'h0A00_0002}, 16'd40000, 16'd80, 8'd6, 8'd3) != 32'h323E_BCDC
          || flow_hash({96'd0, 32'h0A00_0001}, {96'd0, 32'h0A00_0002}, 16'd16328, 16'd31851, 8'd6, 8'd0) != 32'h0E72_E3EF
          || flow_hash({96'd0, 32'h0A00_0001}, {96'd0, 32'h0A00_0002}, 16'd40306, 16'd17719, 8'd6, 8'd0) != 32'h2A72_E3EF)
        fail("bench flow hash disagrees with the tag collision pairs");
    endfunction

    // tag collision pairs from tests/cases/rsc_tag_collision.py and tests/cases/tag_collision.txt
    function rsc_flow collision_flow(logic [31:0] source, logic [15:0] sport, logic [15:0] dport,
                                     logic [7:0] vf, int queue);
      rsc_flow flow;
      flow          = new(model.flows.size());
      flow.cls      = CLASS_TCP4;
      flow.vf       = vf;
      flow.src      = {96'd0, source};
      flow.dst      = {96'd0, 32'h0A00_0002};
      flow.sport    = sport;
      flow.dport    = dport;
      flow.protocol = 8'd6;
      flow.rehash();
      flow.queue    = 10'(queue);
      flow.hdr_len  = 8'd66;
      flow.next_seq = rng.word();
      flow.ack      = rng.word();
      flow.window   = 16'd8000;
      model.flows.push_back(flow);
      return flow;
    endfunction

    // packets of the pool's flows, with one-beat packets of class other between
    function void queue_traffic(int beats, int other_every);
      int count;
      int total;
      count = 0;
      total = 0;
      while (total < beats) begin
        rsc_packet p;
        if (count % other_every == other_every - 1)
          p = other_packet(-1, rng.range(0, 31), rng.range(46, 64));
        else
          p = mixed_segment(pool[rng.range(0, pool.size() - 1)]);
        send(p);
        total += p.beats();
        count++;
      end
    endfunction

    // put a packet on rx_ at the next falling edge when nothing is mid-frame
    function void send_now(rsc_packet p);
      if (current != null && gap_left > 0 && beat_index == 0) begin
        send_q.push_front(current);
        current    = p;
        gap_left   = 0;
        beat_index = 0;
      end else
        send_q.push_front(p);
    endfunction

    task wait_open_contexts_gone(int limit_cycles, string what);
      int waited;
      waited = 0;
      while ((model.open_contexts() > 0 || !all_quiet()) && waited < limit_cycles) begin
        @(tick);
        waited++;
      end
      if (model.open_contexts() > 0)
        fail($sformatf("%s: %0d contexts still open after %0d cycles", what, model.open_contexts(), limit_cycles));
    endtask

    // -------------------------------------------------------------------------
    // workload: sustained mixed traffic of many flows, every output ready
    // -------------------------------------------------------------------------
    task test_workload();
      int beats;
      int count;
      int active;
      startup();
      for (int q = 0; q < 8; q++)
        write_queue(q, 4 + q, 15 + q);
      for (int i = 0; i < 272; i++)
        pool.push_back(make_flow(-1, -1, rng.chance(25), rng.range(0, 31)));
      for (int k = 0; k < 8; k++) begin
        int slice;
        int set;
        slice = k % SLICES;
        set   = rng.range(0, SETS - 1);
        for (int i = 0; i < model.ways + 2; i++)
          pool.push_back(make_flow(slice, set, 0, rng.range(0, 31)));
      end

      beats = 0;
      count = 0;
      while (beats < 13000) begin
        rsc_packet p;
        if (count % 9 == 8)
          p = other_packet(-1, rng.range(0, 31), rng.range(46, 64));
        else if (count < pool.size() + pool.size() / 8)
          p = mixed_segment(pool[(count - count / 9) % pool.size()]);
        else if (rng.chance(40))
          p = mixed_segment(pool[rng.range(0, 31)]);
        else
          p = mixed_segment(pool[rng.range(0, pool.size() - 1)]);
        send(p);
        beats += p.beats();
        count++;
      end
      window_start = cycle_now + 1000;
      window_end   = window_start + 10000;
      report_window("rx_gbps");

      active = 0;
      foreach (pool[i])
        if (pool[i].sent.size() > 0)
          active++;
      note($sformatf("workload: %0d packets, %0d beats, %0d active flows", count, beats, active));
      finish_test();
    endtask

    // -------------------------------------------------------------------------
    // single_flow: one flow of two-beat segments at full rate into one slice,
    // then a shorter stream into each of the other slices
    // -------------------------------------------------------------------------
    task test_single_flow();
      rsc_flow flow;
      string   figure;
      startup();
      flow         = make_flow(2, -1, 0, 3);
      flow.hdr_len = 8'd66;
      for (int i = 0; i < 5600; i++)
        send(segment(flow, 62, ACK));
      window_start = cycle_now + 500;
      window_end   = window_start + 10000;
      report_window("rx_gbps_single");
      note($sformatf("single_flow: slice %0d", flow.slice()));
      wait_quiet(40000, "single flow");

      // shorter stream into each other slice
      // At the reset value of SEGS a context closes every 32 segments and the
      // next segment opens one, so each window also times the open packets.
      for (int slice = 0; slice < SLICES; slice++) begin
        if (slice == 2)
          continue;
        flow         = make_flow(slice, -1, 0, 3);
        flow.hdr_len = 8'd66;
        for (int i = 0; i < 3300; i++)
          send(segment(flow, 62, ACK));
        window_beats      = 0;
        window_stalls     = 0;
        window_stall_runs = 0;
        window_start      = cycle_now + 500;
        window_end        = window_start + 6000;
        figure            = $sformatf("rx_gbps_single_slice%0d", slice);
        report_window(figure);
        note($sformatf("single_flow: slice %0d", flow.slice()));
        if (window_gbps() < GOAL_GBPS)
          fail($sformatf("single_flow: slice %0d took %0d beats in %0d cycles, %0.1f Gb/s, below the goal %0.1f",
                         slice, window_beats, window_end - window_start, window_gbps(), GOAL_GBPS));
        wait_quiet(40000, $sformatf("single flow in slice %0d", slice));
      end
      finish_test();
    endtask

    // -------------------------------------------------------------------------
    // long: 24-beat segments from one slice at full rate, then under stalls
    // -------------------------------------------------------------------------
    task test_long();
      rsc_flow   flow;
      rsc_flow   second;
      rsc_packet p;
      startup();
      flow         = make_flow(1, -1, 0, 7);
      flow.hdr_len = 8'd66;
      for (int i = 0; i < 420; i++)
        send(segment(flow, 1460, ACK));
      window_start = cycle_now + 500;
      window_end   = window_start + 9000;
      report_window("rx_gbps_long");
      wait_quiet(40000, "long segments");

      set_ready(READY_TX, READY_RANDOM, 80, 0, 1);
      set_ready(READY_DESC, READY_RANDOM, 60, 0, 1);
      second = make_flow(1, -1, 1, 8);
      for (int i = 0; i < 120; i++)
        send(segment(rng.chance(50) ? flow : second, rng.range(600, 1460), rng.chance(10) ? (ACK | PSH) : ACK));
      wait_quiet(40000, "long segments under stalls");

      // rx_tvalid low between beats, so a slice's beat queue runs dry in mid-packet
      all_ready();
      for (int i = 0; i < 40; i++) begin
        p          = segment(rng.chance(50) ? flow : second, rng.range(500, 1460), ACK);
        p.beat_gap = rng.range(1, 3);
        send(p);
      end
      finish_test();
    endtask

    // -------------------------------------------------------------------------
    // reset_clk: rst_n in mid-traffic, in mid-packet and in a tx packet
    // -------------------------------------------------------------------------
    task test_reset_clk();
      rsc_flow long_flow;
      int      waited;
      startup();
      for (int i = 0; i < 48; i++)
        pool.push_back(make_flow(-1, -1, rng.chance(25), rng.range(0, 15)));
      for (int q = 0; q < 4; q++)
        write_queue(q, 3, 10);
      set_ready(READY_TX, READY_RANDOM, 85, 0, 1);
      set_ready(READY_DESC, READY_RANDOM, 85, 0, 1);
      set_ready(READY_IRQ, READY_RANDOM, 85, 0, 1);

      // in mid-frame, with a register write as the first whole frame after it
      queue_traffic(4000, 8);
      wait_cycles(1200);
      waited = 0;
      while (!(current != null && gap_left == 0 && beat_index > 0 && beat_index + 5 < current.beats()) && waited < 20000) begin
        @(tick);
        waited++;
      end
      send_q.push_front(config_packet(OP_WRITE_REG, 16'(REG_HOLD), 64'd300, 64));
      note($sformatf("rst_n falls in beat %0d of %s", beat_index, current.describe()));
      clk_reset_assert();
      wait_cycles(12);
      clk_reset_release();
      wait_reset_done();
      wait_quiet(60000, "traffic after the first reset");
      read_reg(16'(REG_HOLD));
      read_reg(16'(REG_IDLE));
      read_queue(0);

      // while a tx packet streams
      set_ready(READY_TX, READY_PATTERN, 0, 3, 1);
      set_ready(READY_DESC, READY_HIGH, 100, 0, 1);
      set_ready(READY_IRQ, READY_HIGH, 100, 0, 1);
      long_flow = make_flow(-1, -1, 0, 5);
      for (int i = 0; i < 6; i++)
        send(segment(long_flow, 1460, ACK));
      waited = 0;
      while (!(driver_idle() && (tx_current[0] != null || tx_current[1] != null || tx_current[2] != null || tx_current[3] != null))
             && waited < 20000) begin
        @(tick);
        waited++;
      end
      if (waited >= 20000)
        fail("no tx packet in mid-stream to reset");
      clk_reset_assert();
      wait_cycles(5);
      clk_reset_release();

      // offered from the first cycle after rst_n rises
      all_ready();
      send(segment(pool[0], 700, ACK));
      send(segment(pool[1], 300, ACK | PSH));
      send(segment(long_flow, 1000, ACK));
      wait_reset_done();
      wait_quiet(60000, "traffic after the second reset");

      // a short pulse under full traffic
      queue_traffic(3000, 8);
      wait_cycles(700);
      clk_reset_assert();
      wait_cycles(3);
      clk_reset_release();
      wait_reset_done();
      wait_quiet(60000, "traffic after the third reset");
      finish_test();
    endtask

    // -------------------------------------------------------------------------
    // reset_tb: tb_rst_n in mid-traffic; time stands still, timers still act
    // -------------------------------------------------------------------------
    task test_reset_tb();
      rsc_flow first;
      rsc_flow second;
      rsc_flow steady;
      rsc_flow late;
      startup();
      write_reg(REG_HOLD, 12);
      write_reg(REG_IDLE, 4);
      write_reg(REG_IDLE_SHIFT, 1);
      first  = make_flow(-1, -1, 0, 1);
      second = make_flow(-1, -1, 1, 1);
      steady = make_flow(-1, -1, 0, 2);
      late   = make_flow(-1, -1, 0, 3);

      send(segment(first, 400, ACK));
      wait_cycles(2000);
      send(segment(second, 400, ACK));
      for (int i = 0; i < 40; i++) begin
        send_gap(other_packet(-1, 2, 60), 150);
        if (i % 2 == 0)
          send_gap(segment(steady, 200, ACK), 100);
      end
      wait_cycles(1500);
      note("tb_rst_n falls");
      tb_reset(6);
      note("tb_rst_n rises");
      send_now(segment(late, 500, ACK));
      wait_open_contexts_gone(40000, "timers after the time-base reset");

      // again while idle, then a context that must time out
      tb_reset(2);
      send_now(segment(late, 500, ACK));
      send(segment(first, 300, ACK));
      wait_open_contexts_gone(30000, "timers after the second time-base reset");
      finish_test();
    endtask

    // -------------------------------------------------------------------------
    // desc_stall: descriptor back-pressure against opens, and long desc_ stalls
    // -------------------------------------------------------------------------
    task check_held(rsc_packet p, string what);
      wait_cycles(400);
      if (p.tx_done >= 0)
        fail($sformatf("%s: the open packet left on tx_ while desc_tready was low", what));
      set_ready(READY_DESC, READY_HIGH, 100, 0, 1);
      wait_quiet(20000, what);
    endtask

    task check_passes(rsc_packet p, string what);
      int waited;
      waited = 0;
      while (p.tx_done < 0 && waited < 400) begin
        @(tick);
        waited++;
      end
      if (p.tx_done < 0)
        fail($sformatf("%s: the packet was held back on tx_ while desc_tready was low", what));
      set_ready(READY_DESC, READY_HIGH, 100, 0, 1);
      wait_quiet(20000, what);
    endtask

    // The other ways of the flow's set are taken by open contexts, so that a
    // reopen can only take the way that the flow's own context leaves.
    task fill_set(rsc_flow flow);
      for (int i = 1; i < model.ways; i++)
        send(segment(make_flow(flow.slice(), flow.set(), 0, 2), 200, ACK));
    endtask

    // Four singles of the slice fill the desc_ port, its skid entry and the
    // slice's two entries in the merge, so the slice holds no descriptor
    // credit. The eviction's flush then stays in the slice, and the open
    // packet in the victim's slot must wait behind it.
    task evict_without_credit(int slice, int pay_len);
      rsc_flow   crowd[$];
      rsc_packet p;
      int        set;
      set = rng.range(0, SETS - 1);
      for (int i = 0; i <= model.ways; i++)
        crowd.push_back(make_flow(slice, set, 0, 2));
      for (int i = 0; i < model.ways; i++)
        send(segment(crowd[i], 100, ACK));
      wait_quiet(20000, "filling a set");

      set_ready(READY_DESC, READY_LOW, 0, 0, 1);
      for (int i = 0; i < 4; i++)
        send(other_packet(slice, 25, 46));
      wait_cycles(100);
      p = segment(crowd[model.ways], pay_len, ACK);
      send(p);
      check_held(p, $sformatf("eviction in slice %0d with no descriptor credit, %0d-beat open packet", slice, p.beats()));
    endtask

    task test_desc_stall();
      rsc_flow   crowd[$];
      rsc_flow   groups[6][$];
      rsc_flow   flow;
      rsc_packet p;
      int        set;
      startup();

      // eviction in a full set
      set = rng.range(0, SETS - 1);
      for (int i = 0; i <= model.ways; i++)
        crowd.push_back(make_flow(1, set, 0, 2));
      for (int i = 0; i < model.ways; i++)
        send(segment(crowd[i], 200, ACK));
      wait_quiet(20000, "filling a set");
      set_ready(READY_DESC, READY_LOW, 0, 0, 1);
      p = segment(crowd[model.ways], 300, ACK);
      send(p);
      check_held(p, "eviction with desc_tready low");

      // sequence gap in a full set
      flow = make_flow(2, -1, 0, 2);
      send(segment(flow, 200, ACK));
      fill_set(flow);
      wait_quiet(20000, "opening a context");
      set_ready(READY_DESC, READY_LOW, 0, 0, 1);
      flow.next_seq = flow.next_seq + 32'd777;
      p = segment(flow, 200, ACK);
      send(p);
      check_held(p, "sequence gap with desc_tready low");

      // Byte limit reached exactly in a full set, then a new context in the
      // slot. The segment right after the close would open in the previous
      // slot, so it leaves single, and the one after it reopens the slot.
      for (int slice = 0; slice < SLICES; slice++) begin
        flow         = make_flow(slice, -1, 0, 2);
        flow.hdr_len = 8'd66;
        for (int i = 0; i < 11; i++)
          send(segment(flow, 1460, ACK));
        fill_set(flow);
        wait_quiet(20000, "filling a buffer");
        set_ready(READY_DESC, READY_LOW, 0, 0, 1);
        send(segment(flow, 258, ACK));
        send(segment(flow, 500, ACK));
        p = segment(flow, 500, ACK);
        send(p);
        check_held(p, $sformatf("byte limit in slice %0d with desc_tready low", slice));
      end

      // sequence gap with a free way: the reopen takes another slot and waits for no flush
      flow = make_flow(0, -1, 0, 2);
      send(segment(flow, 200, ACK));
      wait_quiet(20000, "opening a context");
      set_ready(READY_DESC, READY_LOW, 0, 0, 1);
      flow.next_seq = flow.next_seq + 32'd777;
      p = segment(flow, 200, ACK);
      send(p);
      check_passes(p, "sequence gap with a free way");

      // a PSH segment of a new flow leaves single without waiting
      set_ready(READY_DESC, READY_LOW, 0, 0, 1);
      flow = make_flow(0, -1, 0, 2);
      p    = segment(flow, 200, ACK | PSH);
      send(p);
      check_passes(p, "PSH segment of a new flow");

      // evictions with no descriptor credit, short and long open packets
      for (int slice = 0; slice < SLICES; slice++) begin
        evict_without_credit(slice, 100);
        evict_without_credit(slice, 600);
      end

      // every packet queue entry holding a waiting open packet
      // Each eviction pushes nine packets into its slice. Nine is prime to the
      // 16 packet queue entries, so 16 evictions in a row put the open packet
      // in every entry once.
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int k = 0; k < 16; k++)
          evict_without_credit(slice, 100);
        for (int k = 0; k < 16; k++)
          evict_without_credit(slice, 600);
        note($sformatf("desc_stall: 32 evictions with no descriptor credit in slice %0d", slice));
      end

      // two-descriptor lookups streaming against long desc_tready stalls
      for (int g = 0; g < 6; g++) begin
        set = rng.range(0, SETS - 1);
        for (int i = 0; i < model.ways + 3; i++)
          groups[g].push_back(make_flow(g % SLICES, set, 0, 2 + g));
        for (int i = 0; i < model.ways; i++)
          send(segment(groups[g][i], 100, ACK));
      end
      wait_quiet(20000, "filling six sets");
      set_ready(READY_DESC, READY_PATTERN, 0, 400, 40);
      set_ready(READY_TX, READY_RANDOM, 95, 0, 1);
      for (int k = 0; k < 480; k++) begin
        int choice;
        int g;
        g    = rng.range(0, 5);
        flow = groups[g][rng.range(0, groups[g].size() - 1)];

        // an in-order segment opens or appends, evicting in a full set
        send(segment(flow, rng.range(1, 500), ACK));

        // then a lookup that flushes it and leaves single, or a new flow's PSH segment
        choice = rng.range(0, 99);
        if (choice < 30)
          p = segment(flow, 0, ACK);
        else if (choice < 55) begin
          flow.next_seq = flow.next_seq + 32'd1000;
          p = segment(flow, rng.range(1, 500), ACK | PSH);
        end else if (choice < 75)
          p = segment(flow, rng.range(1, 500), ACK | FIN);
        else if (choice < 90) begin
          flow = groups[g][rng.range(0, groups[g].size() - 1)];
          p    = segment(flow, rng.range(1, 500), ACK | PSH);
        end else
          p = segment(flow, rng.range(1, 500), ACK);
        send(p);
      end
      wait_quiet(150000, "two-descriptor lookups");
      fill_desc_queue();
      finish_test();
    endtask

    // With desc_ stalled, singles alone leave six descriptors in the slice's
    // queue, because the scanner then takes every read slot that a waiting
    // header cannot use. A flush-all sweep behind them adds the seventh and
    // eighth. Each round starts the stall at another of the eight positions.
    task fill_desc_queue();
      rsc_flow   held[$];
      rsc_packet singles[$];
      bit        used[SETS];
      int        pad;
      int        left;
      flush_all(1);
      write_reg(REG_HOLD, 0);
      write_reg(REG_IDLE, 0);

      for (int round = 0; round < 8; round++) begin

        // contexts in slice 0, one a set
        for (int i = 0; i < SETS; i++)
          used[i] = 0;
        held.delete();
        while (held.size() < 8) begin
          int set;
          set = rng.range(0, SETS - 1);
          if (used[set])
            continue;
          used[set] = 1;
          held.push_back(make_flow(0, set, 0, 24));
        end
        foreach (held[i])
          send(segment(held[i], rng.range(40, 400), ACK));
        wait_quiet(20000, "opening before the queue fill");

        // singles bring the slice's descriptor count to this round's position
        pad = (round - int'(slice_descs[0] % 8) + 8) % 8;
        for (int i = 0; i < pad; i++)
          send(other_packet(0, 25, 46));
        wait_quiet(20000, "singles ahead of the queue fill");

        set_ready(READY_DESC, READY_LOW, 0, 0, 1);
        singles.delete();
        for (int i = 0; i < 12; i++) begin
          singles.push_back(other_packet(0, 25, rng.range(46, 64)));
          send(singles[i]);
        end
        wait_cycles(300);
        send(config_packet(OP_FLUSH_ALL, 16'd0, 64'd0, 64));
        wait_cycles(600);

        left = 0;
        foreach (singles[i])
          if (singles[i].tx_done >= 0)
            left++;
        note($sformatf("queue fill round %0d: %0d of %0d singles left on tx_ while desc_tready was low",
                       round, left, singles.size()));
        if (left == singles.size())
          fail("queue fill: every single left on tx_ while desc_tready was low");

        set_ready(READY_DESC, READY_HIGH, 100, 0, 1);
        wait_quiet(20000, "queue fill");
        while (model.flush_all_active())
          @(tick);
        if (model.open_contexts() > 0)
          fail($sformatf("queue fill: flush all left %0d contexts open", model.open_contexts()));
      end

      write_reg(REG_HOLD, 64'(HOLD_RESET));
      write_reg(REG_IDLE, 64'(IDLE_RESET));
    endtask

    // -------------------------------------------------------------------------
    // credit_wait: singles of one slice wait for desc_tready while open packets
    // of the same slice keep leaving on tx_
    // -------------------------------------------------------------------------
    function int tx_pending(rsc_packet packets[$]);
      int count;
      count = 0;
      foreach (packets[i])
        if (packets[i].tx_done < 0)
          count++;
      return count;
    endfunction

    task wait_tx_done(rsc_packet packets[$], int limit_cycles, string what);
      int waited;
      waited = 0;
      while (tx_pending(packets) > 0 && waited < limit_cycles) begin
        @(tick);
        waited++;
      end
      if (tx_pending(packets) > 0)
        fail($sformatf("%s: %0d of %0d packets not taken on tx_ after %0d cycles",
                       what, tx_pending(packets), packets.size(), limit_cycles));
    endtask

    task test_credit_wait();
      rsc_packet frames[$];
      rsc_packet opens[$];
      rsc_flow   flow;
      bit        used[SETS];
      int        slice;
      int        count;
      int        opened;
      int        taken;
      int        waited;
      longint    descs_before;
      startup();
      write_reg(REG_HOLD, 0);
      write_reg(REG_IDLE, 0);
      slice = rng.range(0, SLICES - 1);
      count = rng.range(33, 60);
      for (int i = 0; i < SETS; i++)
        used[i] = 0;

      // singles of the slice with desc_tready low
      descs_before = slice_descs[slice];
      set_ready(READY_DESC, READY_LOW, 0, 0, 1);
      for (int i = 0; i < 8; i++) begin
        frames.push_back(other_packet(slice, 25, rng.range(60, 200)));
        send(frames[i]);
      end
      wait_tx_done(frames, 2000, "credit_wait singles");
      wait_cycles(200);

      // open packets of the slice, one set each
      opened = model.count_open;
      while (opens.size() < count) begin
        int set;
        set = rng.range(0, SETS - 1);
        if (used[set])
          continue;
        used[set]    = 1;
        flow         = make_flow(slice, set, 0, 24);
        flow.hdr_len = 8'd64;
        opens.push_back(segment(flow, rng.range(1, 100), ACK));
        send(opens[opens.size() - 1]);
      end
      wait_tx_done(opens, 20000, "credit_wait opens");
      if (model.count_open - opened != count)
        fail($sformatf("credit_wait: %0d of %0d segments opened a context", model.count_open - opened, count));
      if (slice_descs[slice] != descs_before)
        fail($sformatf("credit_wait: %0d descriptors of slice %0d taken while desc_tready was low",
                       slice_descs[slice] - descs_before, slice));
      wait_cycles(1000);

      // every single reaches desc_ soon after desc_tready rises
      set_ready(READY_DESC, READY_HIGH, 100, 0, 1);
      waited = 0;
      while (slice_descs[slice] - descs_before < frames.size() && waited < 100) begin
        @(tick);
        waited++;
      end
      taken = int'(slice_descs[slice] - descs_before);
      note($sformatf("credit_wait: slice %0d, %0d open packets behind the singles, %0d of %0d singles taken %0d cycles after desc_tready rose",
                     slice, count, taken, frames.size(), waited));

      // Stop here on a miss, because every later check would wait for the
      // same descriptors and report them again.
      if (taken < frames.size()) begin
        fail($sformatf("credit_wait: %0d of the %0d single descriptors of slice %0d taken within 100 cycles of desc_tready rising",
                       taken, frames.size(), slice));
        model.dump(slice);
        end_run();
      end
      finish_test();
    endtask

    // -------------------------------------------------------------------------
    // scanner: two expired ways in a set while the second flow keeps sending
    // -------------------------------------------------------------------------
    task test_scanner();
      startup();
      write_reg(REG_HOLD, 3);
      write_reg(REG_IDLE, 0);
      write_reg(REG_SEGS, 63);
      write_reg(REG_BYTES, 65535);
      model.sweep_allow_us = 3;
      for (int round = 0; round < 3; round++) begin
        rsc_flow first[$];
        rsc_flow second[$];
        bit      used[SETS];
        int      start_us;
        for (int i = 0; i < SETS; i++)
          used[i] = 0;
        while (first.size() < 20) begin
          int set;
          set = rng.range(0, SETS - 1);
          if (used[set])
            continue;
          used[set] = 1;
          first.push_back(make_flow(3, set, 0, 4));
          second.push_back(make_flow(3, set, 0, 4));
        end
        for (int i = 0; i < 20; i++) begin
          send(segment(first[i], 100, ACK));
          send(segment(second[i], 100, ACK));
        end
        wait_quiet(20000, "opening pairs");
        start_us = us_now;
        wait_us(start_us + 2);
        for (int k = 0; k < 1000; k++)
          send(segment(second[k % 20], rng.range(100, 122), ACK));
        wait_open_contexts_gone(30000, "scanner flushes");
      end

      // three ways per set under a hold that ends well after a sweep
      write_reg(REG_HOLD, 12);
      for (int i = 0; i < 12; i++) begin
        int set;
        set = rng.range(0, SETS - 1);
        for (int w = 0; w < 3; w++)
          send(segment(make_flow(3, set, 0, 4), 100, ACK));
      end
      wait_quiet(20000, "opening three ways");
      wait_open_contexts_gone(40000, "three-way hold flushes");
      finish_test();
    endtask

    // -------------------------------------------------------------------------
    // flags: window and ECN flags in mid-flow, limits, duplicate ACKs, long
    // headers, collision
    // -------------------------------------------------------------------------
    task test_flags();
      rsc_flow    flow;
      rsc_flow    first;
      rsc_flow    second;
      rsc_context context_;
      rsc_packet  p;
      startup();

      // window falling to zero, then ECE and CWR
      flow        = make_flow(-1, -1, 0, 9);
      flow.window = 16'd1000;
      send(segment(flow, 500, ACK));
      for (int window = 900; window >= 0; window -= 100) begin
        flow.window = 16'(window);
        send(segment(flow, 500, ACK));
      end
      send(segment(flow, 300, ACK | ECE));
      send(segment(flow, 300, ACK));
      send(segment(flow, 300, ACK));
      send(segment(flow, 300, ACK | CWR));
      send(segment(flow, 300, ACK));
      flow.window = 16'd4000;
      send(segment(flow, 300, ACK));
      send(segment(flow, 300, ACK | ECE | CWR | PSH));
      wait_quiet(20000, "window and ECN flags");

      // a context at offset 16,000 and an in-order 1,460-byte segment
      flow         = make_flow(-1, -1, 0, 10);
      flow.hdr_len = 8'd66;
      send(segment(flow, 1334, ACK));
      for (int i = 0; i < 10; i++)
        send(segment(flow, 1460, ACK));
      wait_quiet(20000, "building a 16,000-byte context");
      context_ = null;
      for (int w = 0; w < MAX_WAYS; w++)
        if (model.table_[flow.slice()][flow.set()][w] != null)
          context_ = model.table_[flow.slice()][flow.set()][w];
      if (context_ == null || context_.offset != 16000)
        fail("the 16,000-byte context was not built");
      send(segment(flow, 1460, ACK));
      send(segment(flow, 1460, ACK));

      // exactly BYTES, then SEGS
      flow         = make_flow(-1, -1, 0, 10);
      flow.hdr_len = 8'd66;
      for (int i = 0; i < 11; i++)
        send(segment(flow, 1460, ACK));
      send(segment(flow, 258, ACK));
      flow = make_flow(-1, -1, 1, 10);
      for (int i = 0; i < 33; i++)
        send(segment(flow, 10, ACK));
      wait_quiet(20000, "byte and segment limits");

      // three duplicate ACKs behind an open context
      flow = make_flow(-1, -1, 0, 11);
      send(segment(flow, 400, ACK));
      wait_quiet(20000, "opening before duplicate ACKs");
      for (int i = 0; i < 3; i++)
        send(segment(flow, 0, ACK));
      wait_quiet(20000, "duplicate ACKs");

      // headers of two and three beats, the last four flows with rx gaps
      for (int i = 0; i < 8; i++) begin
        flow         = make_flow(i % SLICES, -1, i % 2, 15);
        flow.hdr_len = 8'(128 + 18 * i);
        for (int k = 0; k < 5; k++) begin
          p = segment(flow, rng.range(1, 1400), ACK);
          if (i >= 4)
            p.beat_gap = rng.range(0, 2);
          send(p);
        end
      end
      wait_quiet(20000, "headers of two and three beats");

      // two flows of one slice, set and tag
      for (int pair = 0; pair < 2; pair++) begin
        if (pair == 0) begin
          first  = collision_flow(32'h0A00_0001, 16'd40000, 16'd80, 8'd3, 12);
          second = collision_flow(32'h0ED1_68C0, 16'd40000, 16'd80, 8'd3, 12);
        end else begin
          first  = collision_flow(32'h0A00_0001, 16'd16328, 16'd31851, 8'd0, 13);
          second = collision_flow(32'h0A00_0001, 16'd40306, 16'd17719, 8'd0, 14);
        end
        second.next_seq = first.next_seq + 32'h8000_0000;
        second.ack      = first.ack + 32'h4000_0000;
        for (int i = 0; i < 30; i++) begin
          flow = rng.chance(50) ? first : second;
          send(segment(flow, rng.range(100, 900), rng.chance(10) ? (ACK | PSH) : ACK));
          if (i % 7 == 6)
            send(segment(first, 0, ACK));
        end
        wait_quiet(20000, "tag collision");
      end
      finish_test();
    endtask

    // -------------------------------------------------------------------------
    // moderation: thresholds, a deadline, bank 0 under a completion burst,
    // merges in bank 3 and the completion rate of one bank
    // -------------------------------------------------------------------------
    task test_moderation();
      int events_before;
      startup();
      write_queue(0, 3, 0);
      write_queue(4, 5, 0);
      write_queue(8, 1, 0);
      write_queue(12, 0, 0);
      write_queue(16, 1000, 4);
      write_queue(1, 2, 0);

      // spaced completions fire at exactly the threshold
      for (int i = 0; i < 10; i++)
        send_gap(other_packet(-1, 0, 60), 250);
      for (int i = 0; i < 6; i++)
        send_gap(other_packet(-1, 8, 60), 250);
      wait_quiet(20000, "spaced completions");
      wait_cycles(600);
      if (irq.events[0] != 3)
        fail($sformatf("queue 0: %0d threshold events after 10 spaced completions at threshold 3", irq.events[0]));
      if (irq.events[8] != 6)
        fail($sformatf("queue 8: %0d threshold events after 6 spaced completions at threshold 1", irq.events[8]));
      read_queue(0);

      // queues 0, 4, 8 and 12 in turn land in bank 0, with queue 16's deadline running
      events_before = irq.events[16];
      send(other_packet(-1, 16, 60));
      send(other_packet(-1, 16, 60));
      set_ready(READY_DESC, READY_PATTERN, 0, 500, 250);
      for (int k = 0; k < 5000; k++)
        send(other_packet(-1, (k % 10 == 9) ? 1 : 4 * (k % 4), rng.range(46, 64)));
      wait_quiet(100000, "completion burst");
      set_ready(READY_DESC, READY_HIGH, 100, 0, 1);
      wait_cycles(1000);
      read_queue(12);
      read_queue(0);
      read_queue(4);
      read_queue(8);
      read_queue(1);
      read_queue(16);
      if (irq.events[16] == events_before)
        fail("queue 16: its deadline never fired");

      // a full event queue toward irq_ holds events back but neither completions nor desc_
      set_ready(READY_IRQ, READY_LOW, 0, 0, 1);
      for (int k = 0; k < 1200; k++)
        send(other_packet(-1, (k % 3 == 0) ? 8 : (k % 3 == 1) ? 4 : 1, rng.range(46, 64)));
      wait_quiet(12000, "completions while irq_tready is low");
      set_ready(READY_IRQ, READY_HIGH, 100, 0, 1);
      wait_cycles(6000);
      read_queue(8);
      read_queue(4);
      read_queue(1);

      // bursts of four queues in bank 3, merged in its table, read back exactly
      for (int k = 0; k < 4; k++)
        write_queue(3 + 4 * k, 0, 0);
      set_ready(READY_DESC, READY_PATTERN, 0, 300, 300);
      for (int k = 0; k < 2400; k++)
        send(other_packet(-1, 3 + 4 * rng.range(0, 3), rng.range(46, 64)));
      wait_quiet(60000, "bank 3 merges");
      set_ready(READY_DESC, READY_HIGH, 100, 0, 1);
      wait_cycles(100);
      for (int k = 0; k < 4; k++)
        read_queue(3 + 4 * k);

      completion_rate();
      finish_test();
    endtask

    // Distinct queues of bank 2 allow no merge, so desc_ runs at the bank's
    // rate of seven completions in 16 cycles. The margin covers the window's
    // phase against the slot pairs.
    task completion_rate();
      longint start;
      longint first;
      real    rate;
      int     minimum;
      for (int k = 0; k < 3600; k++)
        send(other_packet(-1, 4 * (k % 256) + 2, 46));
      while (send_q.size() > 3500)
        @(tick);
      wait_cycles(500);
      start = cycle_now;
      first = desc_count;
      wait_cycles(4096);
      rate = real'(desc_count - first) / 4096.0;
      $display("FIGURE bank_completions_per_cycle %0.4f", rate);
      note($sformatf("one bank: %0d completions in 4096 cycles from cycle %0d", desc_count - first, start));
      minimum = 4096 / 16 * 7 - 16;
      if (desc_count - first < minimum)
        fail($sformatf("one bank: %0d completions in 4096 cycles, at least %0d with one slot pair in eight reserved",
                       desc_count - first, minimum));
      wait_quiet(60000, "one-bank completion load");
    endtask

    // -------------------------------------------------------------------------
    // idle_max: IDLE at the largest value honoured and above it, across a
    // stamp wrap
    // -------------------------------------------------------------------------
    task test_idle_max();
      rsc_flow flows[4];
      int      idle_limit;
      int      wrap_us;
      startup();
      idle_limit = model.idle_max();
      note($sformatf("stamp width %0d, IDLE %0d", model.stamp_width, idle_limit));
      write_reg(REG_HOLD, 0);
      write_reg(REG_IDLE_SHIFT, 0);
      write_reg(REG_IDLE, 64'(idle_limit));
      for (int i = 0; i < 4; i++)
        flows[i] = make_flow(i, -1, 0, 6);
      send(segment(flows[0], 300, ACK));
      send(segment(flows[1], 300, ACK));
      wait_us(us_now + idle_limit * 2 / 3);
      send(segment(flows[0], 300, ACK));

      // the register's largest value acts as the largest honoured one
      write_reg(REG_IDLE, 63);
      read_reg(16'(REG_IDLE));

      // the last open's idle time crosses the stamp's wrap
      wrap_us = (1 << model.stamp_width) - idle_limit + 1;
      if (idle_limit <= 63)
        wait_us(wrap_us);
      else
        note("stamp wrap not reached within the run");
      send(segment(flows[2], 300, ACK));
      send(segment(flows[3], 300, ACK));
      wait_open_contexts_gone((idle_limit + 8) * 1100, "idle flushes");
      finish_test();
    endtask

    // -------------------------------------------------------------------------
    // flood: pure ACKs fill every read slot of a slice holding expiring
    // contexts, then a descriptor stall ahead of a stream of appends
    // -------------------------------------------------------------------------
    task test_flood();
      rsc_flow held[SETS];
      rsc_flow acks[4];
      int      count;
      int      timers;
      int      expiry_us;
      int      minimum;
      longint  expired_cycle;
      longint  flood_start;
      longint  flood_end;
      startup();
      write_reg(REG_HOLD, 4);
      write_reg(REG_IDLE, 0);
      model.sweep_allow_us = 1000;

      for (int i = 0; i < SETS; i++)
        held[i] = null;
      count = 0;
      while (count < SETS) begin
        rsc_flow flow;
        flow = make_flow(0, -1, 0, 12);
        if (held[flow.set()] == null) begin
          held[flow.set()] = flow;
          count++;
        end else
          void'(model.flows.pop_back());
      end
      for (int i = 0; i < 4; i++) begin
        acks[i]         = make_flow(0, -1, 0, 13 + i);
        acks[i].hdr_len = 8'd54;
      end
      for (int i = 0; i < SETS; i++)
        send(segment(held[i], 60, ACK));
      for (int i = 0; i < 10000; i++)
        send(segment(acks[i % 4], 0, ACK));

      while (acks[0].sent[0].accept_cycle < 0)
        @(tick);
      flood_start = cycle_now;
      timers      = model.count_timer;
      expiry_us   = held[0].sent[0].accept_us + 4 - 2;
      while (us_now < expiry_us && !driver_idle())
        @(tick);
      expired_cycle = cycle_now;
      while (!driver_idle())
        @(tick);
      flood_end = cycle_now;
      wait_cycles(200);
      model.process();
      timers  = model.count_timer - timers;
      minimum = int'((flood_end - expired_cycle) / (4096 * model.ways));
      if (minimum < 1)
        minimum = 1;
      note($sformatf("flood from cycle %0d to %0d, opens from cycle %0d to %0d, earliest expiry at cycle %0d",
                     flood_start, flood_end, held[0].sent[0].accept_cycle, held[SETS - 1].sent[0].accept_cycle,
                     expired_cycle));
      note($sformatf("flood: %0d timer flushes during the flood, at least %0d required", timers, minimum));
      if (timers < minimum)
        fail($sformatf("flood of pure ACKs: %0d timer flushes in the %0d cycles from the earliest expiry to the end of the flood, at least %0d",
                       timers, flood_end - expired_cycle, minimum));
      wait_open_contexts_gone(6000, "timer flushes after the flood");
      forced_slot(held);
      wait_open_contexts_gone(8000, "timer flushes after the stream");
      model.sweep_allow_us = 2;
      finish_test();
    endtask

    // A descriptor stall leaves the read slots of slice 0 empty while headers
    // wait. Those slots count toward the scanner's forced slot, so the first
    // slot after the stall is the scanner's, ahead of the waiting headers.
    // Expired contexts in every set make each scanner visit a flush.
    task forced_slot(rsc_flow held[SETS]);
      int        expiry_us;
      rsc_flow   stream;
      rsc_packet p;
      longint    released;
      longint    stream_end;
      int        timers;
      int        singles;
      int        waited;
      int        minimum;
      int        count;
      stream         = make_flow(0, -1, 0, 17);
      stream.hdr_len = 8'd66;
      for (int i = 0; i < SETS; i++)
        send(segment(held[i], 60, ACK));
      wait_quiet(20000, "opening before the descriptor stall");
      expiry_us = 0;
      for (int i = 0; i < SETS; i++)
        if (held[i].sent[held[i].sent.size() - 1].accept_us + 4 + 2 > expiry_us)
          expiry_us = held[i].sent[held[i].sent.size() - 1].accept_us + 4 + 2;

      // singles fill the descriptor path until one waits in the slice
      set_ready(READY_DESC, READY_LOW, 0, 0, 1);
      singles = 0;
      do begin
        p = other_packet(0, 18, 46);
        send(p);
        singles++;
        waited = 0;
        while (p.tx_done < 0 && waited < 100) begin
          @(tick);
          waited++;
        end
      end while (p.tx_done >= 0 && singles < 64);
      if (p.tx_done >= 0)
        fail("descriptor stall: 64 single packets left on tx_ while desc_tready was low");
      for (int i = 0; i < 5000; i++)
        send(segment(stream, 62, ACK));
      wait_us(expiry_us);
      wait_cycles(4400);

      timers   = model.timer_cycles.size();
      released = cycle_now;
      set_ready(READY_DESC, READY_HIGH, 100, 0, 1);
      while (model.timer_cycles.size() == timers && cycle_now < released + 8000)
        @(tick);
      if (model.timer_cycles.size() == timers)
        fail("descriptor stall: no timer flush within 8000 cycles after desc_tready rose");
      else begin
        note($sformatf("descriptor stall with %0d singles, released at cycle %0d: first timer flush taken %0d cycles later",
                       singles, released, model.timer_cycles[timers] - released));
        // only the descriptors queued in the stall may leave ahead of it
        if (model.timer_cycles[timers] - released > 200)
          fail($sformatf("descriptor stall: first timer flush taken %0d cycles after desc_tready rose, behind the waiting headers",
                         model.timer_cycles[timers] - released));
      end

      // later forced slots, one in 2,048 read slots under the stream
      while (!driver_idle())
        @(tick);
      stream_end = cycle_now;
      count = 0;
      for (int i = timers; i < model.timer_cycles.size(); i++)
        if (model.timer_cycles[i] > released + 200 && model.timer_cycles[i] <= stream_end)
          count++;
      minimum = int'((stream_end - released - 200) / 4096);
      note($sformatf("stream from cycle %0d to %0d: %0d later timer flushes, at least %0d required",
                     released, stream_end, count, minimum));
      if (count < minimum)
        fail($sformatf("stream of appends: %0d timer flushes in %0d cycles, at least %0d",
                       count, stream_end - released - 200, minimum));
    endtask

    // -------------------------------------------------------------------------
    // config: registers, queue entries, bad requests and the limits they set
    // -------------------------------------------------------------------------
    task test_config();
      rsc_flow flow;
      rsc_packet p;
      startup();
      for (int r = 0; r <= 5; r++)
        read_reg(16'(r));
      for (int r = 0; r <= 5; r++)
        write_reg(4'(r), 64'hFFFF_FFFF_FFFF_FFFF);
      for (int r = 0; r <= 5; r++)
        read_reg(16'(r));
      write_reg(REG_HOLD, 64'(HOLD_RESET));
      write_reg(REG_IDLE, 64'(IDLE_RESET));
      write_reg(REG_IDLE_SHIFT, 64'(IDLE_SHIFT_RESET));
      write_reg(REG_BYTES, 64'(BYTES_RESET));
      write_reg(REG_SEGS, 64'(SEGS_RESET));
      write_reg(REG_CONTROL, 64'(CONTROL_RESET));

      // unknown operations and addresses
      request(4'd0, 16'd0, 64'd0, 64);
      request(4'd6, 16'd1, 64'd0, 64);
      request(4'd15, 16'd2, 64'd0, 64);
      request(OP_READ_REG, 16'd6, 64'd0, 64);
      request(OP_WRITE_REG, 16'd9, 64'd5, 64);
      request(OP_READ_REG, 16'hFFFF, 64'd0, 64);
      for (int r = 0; r <= 5; r++)
        read_reg(16'(r));

      // queue entries
      read_queue(555);
      write_queue(100, 7, 9);
      read_queue(100);
      write_queue(1023, 65535, 65535);
      read_queue(1023);

      // back-to-back requests, one of them three beats long
      for (int i = 0; i < 6; i++)
        send(config_packet(OP_READ_REG, 16'(i), 64'd0, (i == 2) ? 192 : 64));
      wait_quiet(20000, "back-to-back requests");

      // coalescing off
      flow = make_flow(-1, -1, 0, 20);
      send(segment(flow, 300, ACK));
      wait_quiet(20000, "opening before CONTROL");
      write_reg(REG_CONTROL, 0);
      send(segment(flow, 300, ACK));
      send(segment(flow, 300, ACK));
      wait_quiet(20000, "coalescing off");
      write_reg(REG_CONTROL, 1);

      // segment limit
      write_reg(REG_SEGS, 1);
      send(segment(flow, 300, ACK));
      wait_quiet(20000, "SEGS 1");
      write_reg(REG_SEGS, 2);
      send(segment(flow, 300, ACK));
      send(segment(flow, 300, ACK));
      send(segment(flow, 300, ACK));
      wait_quiet(20000, "SEGS 2");
      write_reg(REG_SEGS, 64'(SEGS_RESET));

      // byte limit
      write_reg(REG_BYTES, 1024);
      flow         = make_flow(-1, -1, 0, 21);
      flow.hdr_len = 8'd66;
      send(segment(flow, 1100 - 66, ACK));
      send(segment(flow, 600 - 66, ACK));
      send(segment(flow, 424, ACK));
      send(segment(flow, 1024 - 66, ACK));
      send(segment(flow, 200, ACK));
      send(segment(flow, 900, ACK));
      wait_quiet(20000, "BYTES 1024");
      flush_all(1);
      write_reg(REG_BYTES, 64'(BYTES_RESET));

      // hold time
      write_reg(REG_HOLD, 2);
      write_reg(REG_IDLE, 0);
      for (int i = 0; i < 8; i++)
        send(segment(make_flow(-1, -1, 0, 22), 200, ACK));
      wait_open_contexts_gone(8000, "HOLD 2");
      write_reg(REG_HOLD, 64'(HOLD_RESET));
      write_reg(REG_IDLE, 64'(IDLE_RESET));

      // flush all with contexts in every slice
      for (int i = 0; i < 24; i++)
        send(segment(make_flow(i % SLICES, -1, rng.chance(30), 23), rng.range(10, 1400), ACK));
      wait_quiet(20000, "opening before flush all");
      flush_all(1);
      finish_test();
    endtask

    // -------------------------------------------------------------------------
    // long_flow: one flow of long segments at full rate into one slice; the
    // byte limit closes a context every few segments (+payload=N bytes)
    // -------------------------------------------------------------------------
    task test_long_flow();
      rsc_flow flow;
      int      payload;
      int      beats;
      int      count;
      startup();
      payload = 1467;
      void'($value$plusargs("payload=%d", payload));
      flow         = make_flow(rng.range(0, SLICES - 1), -1, 0, 9);
      flow.hdr_len = 8'd66;
      beats        = (66 + payload + 63) / 64;

      // rx_tvalid stays high past the end of the window
      count = 23000 / beats + 3;
      for (int i = 0; i < count; i++)
        send(segment(flow, payload, ACK));
      window_start = cycle_now + 3000;
      window_end   = window_start + 20000;
      report_window($sformatf("rx_gbps_long_flow_%0d", payload));
      note($sformatf("long_flow: %0d segments of %0d payload bytes, %0d beats each, slice %0d",
                     count, payload, beats, flow.slice()));
      if (window_gbps() < GOAL_GBPS)
        fail($sformatf("long_flow: %0d beats in %0d cycles, %0.1f Gb/s, below the goal %0.1f",
                       window_beats, window_end - window_start, window_gbps(), GOAL_GBPS));
      finish_test();
    endtask

    // -------------------------------------------------------------------------
    // full_set: one flow of long segments at full rate into a set whose other
    // ways hold open contexts (+payload=N bytes)
    // -------------------------------------------------------------------------
    task test_full_set();
      rsc_flow          flow;
      rsc_flow          others[$];
      logic [TAG_W-1:0] tags[$];
      int               payload;
      int               beats;
      int               count;
      int               valid;
      int               held;
      startup();
      write_reg(REG_IDLE, 31);
      payload = 1467;
      void'($value$plusargs("payload=%d", payload));
      flow         = make_flow(rng.range(0, SLICES - 1), -1, 0, 9);
      flow.hdr_len = 8'd66;
      beats        = (66 + payload + 63) / 64;

      // the other ways of the set, each with a tag of its own
      tags.push_back(flow.hash[HASH_TAG +: TAG_W]);
      while (others.size() < model.ways - 1) begin
        rsc_flow other;
        other = make_flow(flow.slice(), flow.set(), 0, 10 + others.size());
        if (other.hash[HASH_TAG +: TAG_W] inside {tags})
          continue;
        tags.push_back(other.hash[HASH_TAG +: TAG_W]);
        other.hdr_len = 8'd66;
        others.push_back(other);
      end
      foreach (others[i])
        send(segment(others[i], 62, ACK));
      wait_quiet(20000, "opening the other ways");
      valid = 0;
      for (int w = 0; w < model.ways; w++)
        if (model.table_[flow.slice()][flow.set()][w] != null)
          valid++;
      if (valid != model.ways - 1)
        fail($sformatf("full_set: %0d ways of set %0d/%0d valid before the stream, expected %0d",
                       valid, flow.slice(), flow.set(), model.ways - 1));

      // rx_tvalid stays high past the end of the window
      held  = model.count_held;
      count = 23000 / beats + 3;
      for (int i = 0; i < count; i++)
        send(segment(flow, payload, ACK));
      window_start = cycle_now + 3000;
      window_end   = window_start + 20000;
      report_window($sformatf("rx_gbps_full_set_%0d", payload));
      note($sformatf("full_set: %0d segments of %0d payload bytes, %0d beats each, slice %0d set %0d, %0d segments held",
                     count, payload, beats, flow.slice(), flow.set(), model.count_held - held));

      // the set must have stayed full through the window
      valid = 0;
      for (int w = 0; w < model.ways; w++)
        if (model.table_[flow.slice()][flow.set()][w] != null
            && model.table_[flow.slice()][flow.set()][w].tag != flow.hash[HASH_TAG +: TAG_W])
          valid++;
      if (valid != others.size())
        fail($sformatf("full_set: %0d of the %0d other contexts still open at the end of the window",
                       valid, others.size()));
      if (window_gbps() < GOAL_GBPS)
        fail($sformatf("full_set: %0d beats in %0d cycles, %0.1f Gb/s, below the goal %0.1f",
                       window_beats, window_end - window_start, window_gbps(), GOAL_GBPS));
      finish_test();
    endtask

    // -------------------------------------------------------------------------
    // two_flows: flows A and D alternate segments at full rate into a set
    // whose other ways hold open contexts, so each context is flushed by a
    // segment of its own flow after a packet of the other (+payload=N bytes,
    // +other_payload=N for D). With +evict=1 a new flow takes D's place in
    // every other segment and evicts the least recently used context.
    // -------------------------------------------------------------------------
    function rsc_flow set_flow(int slice, int set, int queue, ref logic [TAG_W-1:0] tags[$]);
      rsc_flow flow;
      do
        flow = make_flow(slice, set, 0, queue);
      while (flow.hash[HASH_TAG +: TAG_W] inside {tags});
      tags.push_back(flow.hash[HASH_TAG +: TAG_W]);
      flow.hdr_len = 8'd66;
      return flow;
    endfunction

    task test_two_flows();
      rsc_flow          flow_a;
      rsc_flow          flow_d;
      rsc_flow          others[$];
      logic [TAG_W-1:0] tags[$];
      int               payload;
      int               other_payload;
      int               evict;
      int               beats;
      int               other_beats;
      int               count;
      int               valid;
      int               held;
      int               evicted;
      int               newcomers;
      string            figure;
      startup();
      write_reg(REG_IDLE, 31);
      payload = 1467;
      evict   = 0;
      void'($value$plusargs("payload=%d", payload));
      void'($value$plusargs("evict=%d", evict));
      other_payload = payload;
      void'($value$plusargs("other_payload=%d", other_payload));
      flow_a      = set_flow(rng.range(0, SLICES - 1), -1, 9, tags);
      beats       = (66 + payload + 63) / 64;
      other_beats = (66 + other_payload + 63) / 64;

      // B and C, then A and D or the new flows fill the set
      while (others.size() < model.ways - 2)
        others.push_back(set_flow(flow_a.slice(), flow_a.set(), 10 + others.size(), tags));
      if (!evict)
        flow_d = set_flow(flow_a.slice(), flow_a.set(), 12, tags);
      foreach (others[i])
        send(segment(others[i], 62, ACK));
      wait_quiet(20000, "opening the other ways");
      valid = 0;
      for (int w = 0; w < model.ways; w++)
        if (model.table_[flow_a.slice()][flow_a.set()][w] != null)
          valid++;
      if (valid != others.size())
        fail($sformatf("two_flows: %0d ways of set %0d/%0d valid before the stream, expected %0d",
                       valid, flow_a.slice(), flow_a.set(), others.size()));

      // rx_tvalid stays high past the end of the window
      held      = model.count_held;
      evicted   = model.count_evict;
      newcomers = 0;
      count     = 2 * (23000 / (beats + other_beats)) + 4;
      for (int i = 0; i < count; i++)
        if (i % 2 == 0)
          send(segment(flow_a, payload, ACK));
        else if (evict) begin
          send(segment(set_flow(flow_a.slice(), flow_a.set(), 16 + newcomers % 8, tags), other_payload, ACK));
          newcomers++;
        end else
          send(segment(flow_d, other_payload, ACK));
      window_start = cycle_now + 3000;
      window_end   = window_start + 20000;
      figure = $sformatf("rx_gbps_two_flows_%0d", payload);
      if (other_payload != payload)
        figure = $sformatf("%s_%0d", figure, other_payload);
      if (evict)
        figure = {figure, "_evict"};
      report_window(figure);
      note($sformatf("two_flows: %0d segments of %0d and %0d payload bytes in turn (%0d and %0d beats), slice %0d set %0d, %0d new flows",
                     count, payload, other_payload, beats, other_beats, flow_a.slice(), flow_a.set(), newcomers));

      if (!evict) begin
        valid = 0;
        foreach (others[i])
          for (int w = 0; w < model.ways; w++)
            if (model.table_[flow_a.slice()][flow_a.set()][w] != null
                && model.table_[flow_a.slice()][flow_a.set()][w].tag == others[i].hash[HASH_TAG +: TAG_W])
              valid++;
        if (valid != others.size())
          fail($sformatf("two_flows: %0d of the %0d other contexts still open at the end of the window",
                         valid, others.size()));
      end
      if (window_gbps() < GOAL_GBPS)
        fail($sformatf("two_flows: %0d beats in %0d cycles, %0.1f Gb/s, below the goal %0.1f",
                       window_beats, window_end - window_start, window_gbps(), GOAL_GBPS));

      // No segment would take the previous slot, so none is held, and only
      // the first new flow finds a free way.
      wait_quiet(100000, "end of the stream");
      note($sformatf("two_flows: %0d segments held, %0d evictions", model.count_held - held,
                     model.count_evict - evicted));
      if (model.count_held != held)
        fail($sformatf("two_flows: %0d segments held, expected none", model.count_held - held));
      if (evict && model.count_evict - evicted != newcomers - 1)
        fail($sformatf("two_flows: %0d evictions for %0d new flows, expected %0d",
                       model.count_evict - evicted, newcomers, newcomers - 1));
      finish_test();
    endtask

    // -------------------------------------------------------------------------
    // mixed_flush: flushes of one slice that wait for different packets, at
    // full rate (+case=1|2|3, +payload=N, +other_payload=N for flow B,
    // +idle=N in case 3)
    // -------------------------------------------------------------------------
    // Flow A closes a context with PSH every second segment while flow B's
    // segments flush B's old context in their own lookups, in another set of
    // the same slice. In case 2 B's set is full, so B reopens the way that
    // its own lookup flushed.
    task mixed_flush_pair(int mode, int payload);
      rsc_flow           flow_a;
      rsc_flow           flow_b;
      rsc_flow           others[$];
      logic [TAG_W-1:0]  tags[$];
      int                other_payload;
      int                beats;
      int                other_beats;
      int                count;
      int                valid;
      int                held;
      int                flushes;
      int                opens;
      int                reopens;
      int                last_way;
      logic [SLOT_W-1:0] slot;
      write_reg(REG_IDLE, 31);
      other_payload = 8948;
      void'($value$plusargs("other_payload=%d", other_payload));
      flow_a      = set_flow(rng.range(0, SLICES - 1), -1, 9, tags);
      flow_b      = set_flow(flow_a.slice(), (flow_a.set() + rng.range(1, SETS - 1)) % SETS, 10, tags);
      beats       = (66 + payload + 63) / 64;
      other_beats = (66 + other_payload + 63) / 64;

      // the other ways of B's set
      if (mode == 2) begin
        while (others.size() < model.ways - 1)
          others.push_back(set_flow(flow_b.slice(), flow_b.set(), 11 + others.size(), tags));
        foreach (others[i])
          send(segment(others[i], 62, ACK));
        wait_quiet(20000, "opening the other ways");
        valid = 0;
        for (int w = 0; w < model.ways; w++)
          if (model.table_[flow_b.slice()][flow_b.set()][w] != null)
            valid++;
        if (valid != others.size())
          fail($sformatf("mixed_flush: %0d ways of set %0d/%0d valid before the stream, expected %0d",
                         valid, flow_b.slice(), flow_b.set(), others.size()));
      end

      // rx_tvalid stays high past the end of the window
      held    = model.count_held;
      flushes = model.count_flush;
      count   = 2 * (23000 / (beats + other_beats)) + 4;
      tx_log.delete();
      tx_keep_log = 1;
      for (int i = 0; i < count; i++)
        if (i % 2 == 1)
          send(segment(flow_b, other_payload, ACK));
        else if (i % 4 == 2)
          send(segment(flow_a, payload, ACK | PSH));
        else
          send(segment(flow_a, payload, ACK));
      window_start = cycle_now + 3000;
      window_end   = window_start + 20000;
      report_window($sformatf("rx_gbps_mixed_flush_%0d", mode));
      note($sformatf("mixed_flush: %0d segments of %0d and %0d payload bytes in turn (%0d and %0d beats), slice %0d sets %0d and %0d",
                     count, payload, other_payload, beats, other_beats, flow_a.slice(), flow_a.set(), flow_b.set()));

      if (mode == 2) begin
        valid = 0;
        foreach (others[i])
          for (int w = 0; w < model.ways; w++)
            if (model.table_[flow_b.slice()][flow_b.set()][w] != null
                && model.table_[flow_b.slice()][flow_b.set()][w].tag == others[i].hash[HASH_TAG +: TAG_W])
              valid++;
        if (valid != others.size())
          fail($sformatf("mixed_flush: %0d of the %0d other contexts still open at the end of the window",
                         valid, others.size()));
      end
      if (window_gbps() < GOAL_GBPS)
        fail($sformatf("mixed_flush: %0d beats in %0d cycles, %0.1f Gb/s, below the goal %0.1f",
                       window_beats, window_end - window_start, window_gbps(), GOAL_GBPS));

      wait_quiet(100000, "end of the stream");
      tx_keep_log = 0;

      // B reopens the way that its own lookup flushed only in a full set
      opens    = 0;
      reopens  = 0;
      last_way = -1;
      foreach (tx_log[i]) begin
        slot = tx_log[i].slot();
        if (tx_log[i].kind() == KIND_OPEN && int'(slot[10:3]) == flow_b.set()) begin
          if (int'(slot[2:0]) == last_way)
            reopens++;
          last_way = int'(slot[2:0]);
          opens++;
        end
      end
      tx_log.delete();
      note($sformatf("mixed_flush: %0d flushes by lookups, %0d segments held, %0d opens of B, %0d in the way just flushed",
                     model.count_flush - flushes, model.count_held - held, opens, reopens));
      if (model.count_held != held)
        fail($sformatf("mixed_flush: %0d segments held, expected none", model.count_held - held));
      if (reopens != ((mode == 2) ? opens - 1 : 0))
        fail($sformatf("mixed_flush: %0d of B's %0d opens took the way just flushed, expected %0d",
                       reopens, opens, (mode == 2) ? opens - 1 : 0));
    endtask

    // Twelve full sets of one slice hold contexts that expire in turn, two
    // flows of each set a microsecond. Right after each step of time_us the
    // 24 flows whose contexts expire at it send again while the scanner
    // flushes those contexts, and a pad flow in a thirteenth set fills the
    // rest of the microsecond.
    task mixed_flush_timer(int payload);
      rsc_flow          groups[2][$];
      rsc_flow          pad;
      rsc_flow          order[$];
      logic [TAG_W-1:0] tags[$];
      bit               used[SETS];
      int               idle;
      int               slice;
      int               group;
      int               step_us;
      int               timers;
      idle = 2;
      void'($value$plusargs("idle=%d", idle));
      write_reg(REG_HOLD, 0);
      write_reg(REG_IDLE_SHIFT, 0);
      write_reg(REG_IDLE, 64'(idle));
      slice = rng.range(0, SLICES - 1);
      for (int i = 0; i < SETS; i++)
        used[i] = 0;

      // four flows of distinct tags in each of twelve sets
      for (int k = 0; k < 13; k++) begin
        int set;
        do
          set = rng.range(0, SETS - 1);
        while (used[set]);
        used[set] = 1;
        tags.delete();
        if (k == 12)
          pad = set_flow(slice, set, 20, tags);
        else
          for (int i = 0; i < model.ways; i++)
            groups[i / 2].push_back(set_flow(slice, set, 8 + k % 8, tags));
      end

      // rx_tvalid stays high to the end of the window
      timers  = model.count_timer;
      group   = 1;
      step_us = us_now;
      send(segment(pad, payload, ACK));
      window_start = cycle_now + 6000;
      window_end   = window_start + 20000;
      while (cycle_now < window_end) begin
        @(tick);

        // The first segment reaches its lookup about ten cycles after the
        // bench's step, by which time the synchronised time_us has stepped.
        if (us_now != step_us) begin
          step_us = us_now;
          group   = 1 - group;
          order   = groups[group];
          for (int i = order.size() - 1; i > 0; i--) begin
            rsc_flow swap;
            int      j;
            j        = rng.range(0, i);
            swap     = order[i];
            order[i] = order[j];
            order[j] = swap;
          end
          for (int i = order.size() - 1; i >= 0; i--)
            send_q.push_front(segment(order[i], payload, ACK));
        end
        if (send_q.size() == 0)
          send(segment(pad, payload, ACK));
      end
      report_window("rx_gbps_mixed_flush_3");
      note($sformatf("mixed_flush: slice %0d, IDLE %0d, %0d timer flushes", slice, idle, model.count_timer - timers));
      if (idle != 0 && model.count_timer == timers)
        fail("mixed_flush: no timer flush during the stream");
      if (window_gbps() < GOAL_GBPS)
        fail($sformatf("mixed_flush: %0d beats in %0d cycles, %0.1f Gb/s, below the goal %0.1f",
                       window_beats, window_end - window_start, window_gbps(), GOAL_GBPS));
    endtask

    task test_mixed_flush();
      int mode;
      int payload;
      startup();
      mode    = 1;
      payload = 1467;
      void'($value$plusargs("case=%d", mode));
      void'($value$plusargs("payload=%d", payload));
      if (mode == 3)
        mixed_flush_timer(payload);
      else
        mixed_flush_pair(mode, payload);
      finish_test();
    endtask

    // -------------------------------------------------------------------------
    // reset_pulse: rst_n low at exactly one rising edge, repeated in traffic
    // -------------------------------------------------------------------------
    // Each change lands at least 1 ps clear of a rising edge. The fall is
    // requested at the sample point just ahead of edge E0 and the rise at the
    // one ahead of E1, so rst_n is low at E1 alone.
    task clk_reset_pulse();
      int period_ps;
      period_ps = int'(period_ns * 1000.0 + 0.5);
      request_reset(1'b0, tb_rst_n, real'(rng.range(2, period_ps - 3)) / 1000.0);
      clk_reset_state();
      @(tick);
      request_reset(1'b1, tb_rst_n, real'(rng.range(2, period_ps - 3)) / 1000.0);
      reset_risen = 1;
      reset_rise  = cycle_now;
      irq.us_cycle.delete();
      irq.us_cycle.push_back(cycle_now);
    endtask

    task test_reset_pulse();
      string readies;
      startup();
      for (int i = 0; i < 48; i++)
        pool.push_back(make_flow(i % SLICES, -1, rng.chance(25), rng.range(0, 3)));

      for (int pulse = 0; pulse < 10; pulse++) begin
        for (int q = 0; q < 4; q++)
          write_queue(q, 2, 10);
        if (pulse % 2 == 0) begin
          all_ready();
          readies = "high";
        end else begin
          set_ready(READY_TX, READY_RANDOM, 80, 0, 1);
          set_ready(READY_DESC, READY_RANDOM, 80, 0, 1);
          readies = "random";
        end
        queue_traffic(2000, 8);
        wait_cycles(rng.range(200, 1500));
        note($sformatf("reset pulse %0d: %0d packets queued, %0d irq events since the last reset, tx_ and desc_ ready %s",
                       pulse, send_q.size(), irq.event_count, readies));
        clk_reset_pulse();
        wait_reset_done();
        if (reset_window)
          fail($sformatf("rx_tready never rose after reset pulse %0d", pulse));
        else begin
          // The rise comes after the edge that follows reset_rise's sample
          // point, so the specification's edge 261 is seen 262 samples on.
          note($sformatf("reset pulse %0d: rx_tready rose %0d cycles after rst_n", pulse, reset_ready - reset_rise));
          if (reset_ready - reset_rise != 262)
            fail($sformatf("reset pulse %0d: rx_tready rose at edge %0d after rst_n rose, not at edge 261",
                           pulse, reset_ready - reset_rise - 1));
        end

        // a reset that left stale state makes every later check fail too
        if (error_count > 0) begin
          fail($sformatf("stopped after reset pulse %0d", pulse));
          end_run();
        end
        wait_quiet(60000, "traffic after a reset pulse");
      end
      finish_test();
    endtask

    // -------------------------------------------------------------------------
    // tag_append: flows A and B of one slice, set and tag, with B's segment
    // in sequence with A's context; B must never be appended to it
    // -------------------------------------------------------------------------
    function int tx_offset(rsc_tx_packet x);
      for (int lane = 0; lane < 64; lane++)
        if (x.keep[0][lane])
          return int'(x.user[0][TXU_ADDR +: 16]) + lane;
      return int'(x.user[0][TXU_ADDR +: 16]);
    endfunction

    task test_tag_append();
      rsc_flow           first;
      rsc_flow           second;
      logic [SLOT_W-1:0] slot;
      startup();
      first  = collision_flow(32'h0A00_0001, 16'd40000, 16'd5201, 8'd0, 6);
      second = collision_flow(32'h0A00_0001, 16'd41682, 16'd5280, 8'd0, 6);
      if (first.hash != 32'h2657_3C00 || second.hash[25:0] != first.hash[25:0])
        fail($sformatf("tag_append: hashes %08h and %08h do not agree in bits 25:0", first.hash, second.hash));
      second.next_seq = first.next_seq + 32'd500;
      second.ack      = first.ack + 32'd10;

      tx_keep_log = 1;
      send(segment(first, 500, ACK));
      wait_quiet(20000, "flow A opens");
      send(segment(second, 300, ACK));
      wait_quiet(20000, "flow B in sequence with A's context");
      send(segment(first, 500, ACK));
      wait_quiet(20000, "flow A's second segment");
      tx_keep_log = 0;

      if (tx_log.size() != 3)
        fail($sformatf("tag_append: %0d tx packets, expected 3", tx_log.size()));
      else begin
        slot = tx_log[0].slot();
        if (tx_log[0].kind() != KIND_OPEN)
          fail($sformatf("tag_append: flow A's first segment left as %s", tx_log[0].describe()));
        if (tx_log[1].kind() == KIND_APPEND && tx_log[1].slot() == slot)
          fail($sformatf("tag_append: flow B's segment was appended to flow A's context at offset %0d (%s)",
                         tx_offset(tx_log[1]), tx_log[1].describe()));
        if (tx_log[2].kind() != KIND_APPEND || tx_log[2].slot() != slot || tx_offset(tx_log[2]) != 566)
          fail($sformatf("tag_append: flow A's second segment left as %s, expected an append at offset 566 of slot %0d/%0d/%0d",
                         tx_log[2].describe(), slot[12:11], slot[10:3], slot[2:0]));
      end
      finish_test();
    endtask

    // -------------------------------------------------------------------------
    // Time base, called on every rising edge of tb_clk
    // -------------------------------------------------------------------------
    function void time_base(logic time_reset_n, logic clk_reset_n);
      if (!time_reset_n)
        tb_divider = 0;
      else begin
        tb_divider = tb_divider + 1;
        if (tb_divider == 250) begin
          tb_divider = 0;
          if (clk_reset_n) begin
            us_count = us_count + 1;
            irq.us_cycle.push_back(cycle_now);
          end
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Run
    // -------------------------------------------------------------------------
    function new(string name, int seed_value, real period);
      cycle_now       = 0;
      us_now          = 0;
      error_count     = 0;
      error_limit     = 30;
      test_name       = name;
      seed            = seed_value;
      period_ns       = period;
      packet_id       = 0;
      config_tag      = 0;
      tb_divider      = 0;
      us_count        = 0;
      rx_beats        = 0;
      tx_packets      = 0;
      desc_count      = 0;
      window_start    = 64'h7FFF_FFFF_FFFF_FFFF;
      window_end      = 64'h7FFF_FFFF_FFFF_FFFF;
      window_beats    = 0;
      window_stalls   = 0;
      window_stall_runs = 0;
      stalled         = 0;
      current         = null;
      loaded          = null;
      loaded_beat     = 0;
      beat_index      = 0;
      gap_left        = 0;
      rx_fire         = 0;
      irq_empty_cycle = 0;
      tx_keep_log     = 0;
      tx_present      = 0;
      desc_present    = 0;
      desc_present_us = 0;
      reset_fall      = 0;
      reset_rise      = 0;
      reset_ready     = 0;
      reset_delay_ns  = 0.0;
      rst_n           = 1'b0;
      tb_rst_n        = 1'b0;
      rx_tvalid       = 1'b0;
      rx_tdata        = '0;
      rx_tkeep        = '0;
      rx_tlast        = 1'b0;
      rx_tuser        = '0;
      rng             = new(64'(seed));
      model           = new();
      irq             = new();
      cfg             = new(model, irq);
      cycle_limit     = 400000;
      for (int s = 0; s < SLICES; s++) begin
        tx_current[s]  = null;
        slice_descs[s] = 0;
      end
      all_ready();
      tx_tready   = 1'b1;
      desc_tready = 1'b1;
      irq_tready  = 1'b1;
    endfunction

    task run();
      void'($value$plusargs("error_limit=%d", error_limit));
      self_test();
      $display("NOTE test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);
      case (test_name)
        "workload":    test_workload();
        "single_flow": test_single_flow();
        "long":        test_long();
        "reset_clk":   test_reset_clk();
        "reset_tb":    test_reset_tb();
        "desc_stall":  test_desc_stall();
        "credit_wait": test_credit_wait();
        "scanner":     test_scanner();
        "flags":       test_flags();
        "moderation":  test_moderation();
        "idle_max":    test_idle_max();
        "flood":       test_flood();
        "config":      test_config();
        "long_flow":   test_long_flow();
        "full_set":    test_full_set();
        "two_flows":   test_two_flows();
        "mixed_flush": test_mixed_flush();
        "reset_pulse": test_reset_pulse();
        "tag_append":  test_tag_append();
        default: begin
          fail($sformatf("unknown test %s", test_name));
          end_run();
        end
      endcase
    endtask

  endclass

endpackage
