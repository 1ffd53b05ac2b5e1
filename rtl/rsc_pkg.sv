// ============================================================================
// rsc_pkg.sv : field layouts and sizes shared by every unit
// ============================================================================

package rsc_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int DATA_W     = 512;
  localparam int KEEP_W     = 64;
  localparam int DESC_W     = 128;
  localparam int IRQ_W      = 16;
  localparam int SETS       = 256;
  localparam int SET_W      = 8;
  localparam int QUEUE_W    = 10;
  localparam int QUEUES     = 1024;
  localparam int SLICES     = 4;
  localparam int ENTRY_W    = 128;
  localparam int AGING_W    = 32;
  localparam int MOD_W      = 64;
  localparam int TIME_W     = 16;
  localparam int CFG_ADDR_W = 4;
  localparam int CFG_DATA_W = 16;

  // ---------------------------------------------------------------------------
  // rx_tuser: parsed header sideband, header fields valid on a first beat
  // ---------------------------------------------------------------------------
  localparam int RXU_FIRST    = 0;
  localparam int RXU_CLASS    = 1;    // 2 bits
  localparam int RXU_VF       = 3;    // 8
  localparam int RXU_SRC      = 11;   // 128
  localparam int RXU_DST      = 139;  // 128
  localparam int RXU_SPORT    = 267;  // 16
  localparam int RXU_DPORT    = 283;  // 16
  localparam int RXU_PROTO    = 299;  // 8
  localparam int RXU_SEQ      = 307;  // 32
  localparam int RXU_ACK      = 339;  // 32
  localparam int RXU_FLAGS    = 371;  // 8
  localparam int RXU_WINDOW   = 379;  // 16
  localparam int RXU_HDR_LEN  = 395;  // 8
  localparam int RXU_PAY_LEN  = 403;  // 16
  localparam int RXU_QUEUE    = 419;  // 10
  localparam int RX_USER_W    = 429;

  // packet classes
  localparam logic [1:0] CLASS_OTHER  = 2'd0;
  localparam logic [1:0] CLASS_TCP4   = 2'd1;
  localparam logic [1:0] CLASS_TCP6   = 2'd2;
  localparam logic [1:0] CLASS_CONFIG = 2'd3;

  // TCP flag bits
  localparam int FLAG_FIN = 0;
  localparam int FLAG_SYN = 1;
  localparam int FLAG_RST = 2;
  localparam int FLAG_PSH = 3;
  localparam int FLAG_ACK = 4;
  localparam int FLAG_URG = 5;
  localparam int FLAG_ECE = 6;
  localparam int FLAG_CWR = 7;

  // ---------------------------------------------------------------------------
  // Slice header info: what the steer passes to a slice with a first beat
  // ---------------------------------------------------------------------------
  localparam int INF_CLASS   = 0;    // 2
  localparam int INF_HASH    = 2;    // 32
  localparam int INF_QUEUE   = 34;   // 10
  localparam int INF_SEQ     = 44;   // 32
  localparam int INF_ACK     = 76;   // 32
  localparam int INF_FLAGS   = 108;  // 8
  localparam int INF_WINDOW  = 116;  // 16
  localparam int INF_HDR_LEN = 132;  // 8
  localparam int INF_PAY_LEN = 140;  // 16
  localparam int INFO_W      = 156;

  // hash bit use
  localparam int HASH_SLICE = 0;     // 2 bits
  localparam int HASH_SET   = 2;     // 8
  localparam int HASH_TAG   = 10;    // 16
  localparam int TAG_W      = 16;

  // ---------------------------------------------------------------------------
  // tx_tuser, valid on every beat
  // ---------------------------------------------------------------------------
  localparam int TXU_KIND   = 0;     // 2
  localparam int TXU_SLOT   = 2;     // 13: way [2:0], set [10:3], slice [12:11]
  localparam int TXU_QUEUE  = 15;    // 10
  localparam int TXU_ADDR   = 25;    // 16, buffer address of byte lane 0
  localparam int TXU_WINDOW = 41;    // 16
  localparam int TX_USER_W  = 57;
  localparam int SLOT_W     = 13;

  localparam logic [1:0] KIND_SINGLE = 2'd0;
  localparam logic [1:0] KIND_OPEN   = 2'd1;
  localparam logic [1:0] KIND_APPEND = 2'd2;

  // ---------------------------------------------------------------------------
  // Descriptors on desc_tdata
  // ---------------------------------------------------------------------------
  localparam int DSC_KIND   = 0;     // 4
  localparam int DSC_CAUSE  = 4;     // 3
  localparam int DSC_SLOT   = 8;     // 13, same layout as TXU_SLOT
  localparam int DSC_QUEUE  = 21;    // 10
  localparam int DSC_LENGTH = 32;    // 16
  localparam int DSC_SEGS   = 48;    // 6
  localparam int DSC_SEQ    = 64;    // 32
  localparam int DSC_ACK    = 96;    // 32

  // configuration answer
  localparam int DSC_STATUS = 4;     // 4
  localparam int DSC_TAG    = 8;     // 8
  localparam int DSC_CADDR  = 16;    // 16
  localparam int DSC_CDATA  = 32;    // 64

  localparam logic [3:0] DESC_FLUSH  = 4'd1;
  localparam logic [3:0] DESC_SINGLE = 4'd2;
  localparam logic [3:0] DESC_CONFIG = 4'd3;

  localparam logic [2:0] CAUSE_PSH      = 3'd0;
  localparam logic [2:0] CAUSE_BYTES    = 3'd1;
  localparam logic [2:0] CAUSE_SEGS     = 3'd2;
  localparam logic [2:0] CAUSE_MISMATCH = 3'd3;
  localparam logic [2:0] CAUSE_SINGLE   = 3'd4;
  localparam logic [2:0] CAUSE_EVICT    = 3'd5;
  localparam logic [2:0] CAUSE_TIMER    = 3'd6;
  localparam logic [2:0] CAUSE_FLUSHALL = 3'd7;

  localparam logic [3:0] STATUS_OK       = 4'd0;
  localparam logic [3:0] STATUS_BAD_OP   = 4'd1;
  localparam logic [3:0] STATUS_BAD_ADDR = 4'd2;

  // ---------------------------------------------------------------------------
  // Configuration request, first beat of a configuration packet
  // ---------------------------------------------------------------------------
  localparam int REQ_OP   = 0;       // 4
  localparam int REQ_TAG  = 8;       // 8
  localparam int REQ_ADDR = 16;      // 16
  localparam int REQ_DATA = 32;      // 64
  localparam int REQ_W    = 96;

  localparam logic [3:0] OP_READ_REG   = 4'd1;
  localparam logic [3:0] OP_WRITE_REG  = 4'd2;
  localparam logic [3:0] OP_READ_QUEUE = 4'd3;
  localparam logic [3:0] OP_WRITE_QUEUE = 4'd4;
  localparam logic [3:0] OP_FLUSH_ALL  = 4'd5;

  // global registers and their reset values
  localparam logic [3:0] REG_HOLD       = 4'd0;   // 14 bits, us
  localparam logic [3:0] REG_IDLE       = 4'd1;   // 6 bits, idle ticks
  localparam logic [3:0] REG_IDLE_SHIFT = 4'd2;   // 3 bits, tick = 2**n us
  localparam logic [3:0] REG_BYTES      = 4'd3;   // 16 bits
  localparam logic [3:0] REG_SEGS       = 4'd4;   // 6 bits
  localparam logic [3:0] REG_CONTROL    = 4'd5;   // bit 0 coalescing enable
  localparam logic [3:0] CFG_FLUSH_ALL  = 4'd15;  // command on the slice cfg_ bus

  localparam logic [13:0] HOLD_RESET       = 14'd256;
  localparam logic [5:0]  IDLE_RESET       = 6'd4;
  localparam logic [2:0]  IDLE_SHIFT_RESET = 3'd3;
  localparam logic [15:0] BYTES_RESET      = 16'd16384;
  localparam logic [5:0]  SEGS_RESET       = 6'd32;
  localparam logic        CONTROL_RESET    = 1'b1;

  // ---------------------------------------------------------------------------
  // Flow-table entry, one word of a way SRAM
  // ---------------------------------------------------------------------------
  localparam int ENT_VALID  = 0;     // 1
  localparam int ENT_TAG    = 1;     // 16
  localparam int ENT_QUEUE  = 17;    // 10
  localparam int ENT_SEQ    = 27;    // 32, next expected sequence
  localparam int ENT_ACK    = 59;    // 32, last acknowledge
  localparam int ENT_OFFSET = 91;    // 16, bytes written to the buffer
  localparam int ENT_SEGS   = 107;   // 6
  localparam int ENT_OPEN   = 113;   // 15, time_us[14:0] at open
  localparam int OPEN_W     = 15;

  // ---------------------------------------------------------------------------
  // Aging word: replacement state in the low bits, then one stamp per way
  // ---------------------------------------------------------------------------
  function automatic int lru_width(input int ways);
    return (ways <= 4) ? ways * (ways - 1) / 2 : ways;
  endfunction

  function automatic int stamp_width(input int ways);
    return (AGING_W - lru_width(ways)) / ways;
  endfunction

  // ---------------------------------------------------------------------------
  // Interrupt moderation entry and event
  // ---------------------------------------------------------------------------
  localparam int MOD_PENDING   = 0;   // 16
  localparam int MOD_THRESHOLD = 16;  // 16
  localparam int MOD_INTERVAL  = 32;  // 16
  localparam int MOD_DEADLINE  = 48;  // 16

  localparam int IRQ_QUEUE     = 0;   // 10
  localparam int IRQ_THRESHOLD = 10;
  localparam int IRQ_TIMER     = 11;

endpackage
