// ============================================================================
// rsc_tb_pkg.sv : testbench packets, flows and run state
// ============================================================================

package rsc_tb_pkg;

  import rsc_pkg::*;

  // ---------------------------------------------------------------------------
  // Run state shared by the bench
  // ---------------------------------------------------------------------------
  longint cycle_now;
  int     us_now;
  int     error_count;
  int     error_limit;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= error_limit)
      $display("ERROR cycle %0d time_us %0d: %s", cycle_now, us_now, text);
  endfunction

  function automatic void note(string text);
    $display("NOTE cycle %0d time_us %0d: %s", cycle_now, us_now, text);
  endfunction

  // ---------------------------------------------------------------------------
  // Register set applied to lookups
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [13:0] hold;
    logic [5:0]  idle;
    logic [2:0]  idle_shift;
    logic [15:0] bytes;
    logic [5:0]  segs;
    logic        control;
  } rsc_regs_t;

  function automatic rsc_regs_t regs_reset();
    rsc_regs_t regs;
    regs.hold       = HOLD_RESET;
    regs.idle       = IDLE_RESET;
    regs.idle_shift = IDLE_SHIFT_RESET;
    regs.bytes      = BYTES_RESET;
    regs.segs       = SEGS_RESET;
    regs.control    = CONTROL_RESET;
    return regs;
  endfunction

  // ---------------------------------------------------------------------------
  // Random numbers (xorshift64*)
  // ---------------------------------------------------------------------------
  class rsc_random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
      repeat (4)
        void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    // inclusive range
    function int range(int low, int high);
      logic [63:0] value;
      if (high <= low)
        return low;
      value = next();
      return low + int'(value[62:0] % 63'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [31:0] word();
      logic [63:0] value;
      value = next();
      return value[63:32];
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Flow hash
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] crc32c(input byte unsigned bytes[$]);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (bytes[i]) begin
      crc = crc ^ {24'd0, bytes[i]};
      for (int k = 0; k < 8; k++)
        crc = crc[0] ? ((crc >> 1) ^ 32'h82F6_3B78) : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic logic [31:0] flow_hash(logic [127:0] src, logic [127:0] dst,
                                            logic [15:0] sport, logic [15:0] dport,
                                            logic [7:0] protocol, logic [7:0] vf);
    byte unsigned key[$];
    for (int i = 0; i < 16; i++)
      key.push_back(src[8*i +: 8]);
    for (int i = 0; i < 16; i++)
      key.push_back(dst[8*i +: 8]);
    key.push_back(sport[7:0]);
    key.push_back(sport[15:8]);
    key.push_back(dport[7:0]);
    key.push_back(dport[15:8]);
    key.push_back(protocol);
    key.push_back(vf);
    return crc32c(key);
  endfunction

  // payload byte at one sequence position of a flow
  function automatic logic [7:0] stream_byte(int flow, logic [31:0] position);
    logic [31:0] mix;
    mix = (position * 32'h9E37_79B1) ^ (32'(flow) * 32'h85EB_CA77);
    return mix[31:24] ^ mix[15:8];
  endfunction

  // ---------------------------------------------------------------------------
  // Packet
  // ---------------------------------------------------------------------------
  class rsc_packet;
    int           id;
    int           flow;
    int           index;
    logic [1:0]   cls;
    logic [7:0]   vf;
    logic [127:0] src;
    logic [127:0] dst;
    logic [15:0]  sport;
    logic [15:0]  dport;
    logic [7:0]   protocol;
    logic [31:0]  seq;
    logic [31:0]  ack;
    logic [7:0]   flags;
    logic [15:0]  window;
    logic [7:0]   hdr_len;
    logic [15:0]  pay_len;
    logic [9:0]   queue;
    logic [31:0]  hash;
    byte unsigned data[];
    int           gap;
    int           beat_gap;

    // set when the first beat is taken
    longint       accept_cycle;
    int           accept_us;
    rsc_regs_t    regs;
    bit           lost;
    bit           delivered;
    longint       tx_done;

    function new();
      id           = 0;
      flow         = -1;
      index        = 0;
      gap          = 0;
      beat_gap     = 0;
      accept_cycle = -1;
      accept_us    = 0;
      lost         = 0;
      delivered    = 0;
      tx_done      = -1;
    endfunction

    function int length();
      return data.size();
    endfunction

    function int beats();
      return (data.size() + 63) / 64;
    endfunction

    function int slice();
      return int'(hash[HASH_SLICE +: 2]);
    endfunction

    function int set();
      return int'(hash[HASH_SET +: SET_W]);
    endfunction

    function logic [TAG_W-1:0] tag();
      return hash[HASH_TAG +: TAG_W];
    endfunction

    function bit is_tcp();
      return cls == CLASS_TCP4 || cls == CLASS_TCP6;
    endfunction

    function logic [RX_USER_W-1:0] user();
      logic [RX_USER_W-1:0] value;
      value = '0;
      value[RXU_FIRST]              = 1'b1;
      value[RXU_CLASS +: 2]         = cls;
      value[RXU_VF +: 8]            = vf;
      value[RXU_SRC +: 128]         = src;
      value[RXU_DST +: 128]         = dst;
      value[RXU_SPORT +: 16]        = sport;
      value[RXU_DPORT +: 16]        = dport;
      value[RXU_PROTO +: 8]         = protocol;
      value[RXU_SEQ +: 32]          = seq;
      value[RXU_ACK +: 32]          = ack;
      value[RXU_FLAGS +: 8]         = flags;
      value[RXU_WINDOW +: 16]       = window;
      value[RXU_HDR_LEN +: 8]       = hdr_len;
      value[RXU_PAY_LEN +: 16]      = pay_len;
      value[RXU_QUEUE +: QUEUE_W]   = queue;
      return value;
    endfunction

    function string describe();
      string kind;
      case (cls)
        CLASS_OTHER:  kind = "other";
        CLASS_TCP4:   kind = "tcp4";
        CLASS_TCP6:   kind = "tcp6";
        default:      kind = "config";
      endcase
      return $sformatf("packet %0d (%s flow %0d#%0d seq %08h ack %08h flags %02h hdr %0d pay %0d queue %0d slice %0d set %0d tag %04h)",
                       id, kind, flow, index, seq, ack, flags, hdr_len, pay_len, queue,
                       slice(), set(), tag());
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Flow: one TCP connection as the parser sees it
  // ---------------------------------------------------------------------------
  class rsc_flow;
    int           id;
    logic [1:0]   cls;
    logic [7:0]   vf;
    logic [127:0] src;
    logic [127:0] dst;
    logic [15:0]  sport;
    logic [15:0]  dport;
    logic [7:0]   protocol;
    logic [31:0]  hash;
    logic [9:0]   queue;
    logic [7:0]   hdr_len;
    logic [31:0]  next_seq;
    logic [31:0]  ack;
    logic [15:0]  window;
    rsc_packet    sent[$];
    int           delivered;

    function new(int id_value);
      id        = id_value;
      delivered = 0;
    endfunction

    function int slice();
      return int'(hash[HASH_SLICE +: 2]);
    endfunction

    function int set();
      return int'(hash[HASH_SET +: SET_W]);
    endfunction

    function void rehash();
      hash = flow_hash(src, dst, sport, dport, protocol, vf);
    endfunction

    // segment at an explicit sequence number, flow state unchanged
    function rsc_packet segment_at(int packet_id, logic [31:0] seq, int pay_len,
                                   logic [7:0] flags);
      rsc_packet packet;
      int        header;
      packet          = new();
      packet.id       = packet_id;
      packet.flow     = id;
      packet.index    = sent.size();
      packet.cls      = cls;
      packet.vf       = vf;
      packet.src      = src;
      packet.dst      = dst;
      packet.sport    = sport;
      packet.dport    = dport;
      packet.protocol = protocol;
      packet.seq      = seq;
      packet.ack      = ack;
      packet.flags    = flags;
      packet.window   = window;
      packet.hdr_len  = hdr_len;
      packet.pay_len  = 16'(pay_len);
      packet.queue    = queue;
      packet.hash     = hash;
      header          = int'(hdr_len);
      packet.data     = new[header + pay_len];
      for (int i = 0; i < header; i++)
        packet.data[i] = (i < 4) ? 8'(packet_id >> (8 * i)) : 8'(i * 29 + packet_id * 7 + id);
      for (int i = 0; i < pay_len; i++) begin
        logic [7:0] value;
        value = stream_byte(id, seq + 32'(i));
        packet.data[header + i] = value;
      end
      sent.push_back(packet);
      return packet;
    endfunction

    // next in-order segment
    function rsc_packet segment(int packet_id, int pay_len, logic [7:0] flags);
      rsc_packet packet;
      packet   = segment_at(packet_id, next_seq, pay_len, flags);
      next_seq = next_seq + 32'(pay_len);
      return packet;
    endfunction
  endclass

endpackage
