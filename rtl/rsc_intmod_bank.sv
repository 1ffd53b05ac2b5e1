// ============================================================================
// rsc_intmod_bank.sv : read-modify-write slots of one moderation bank
// ============================================================================

module rsc_intmod_bank
  import rsc_pkg::*;
#(
  parameter logic [1:0] BANK        = 2'd0,
  parameter int         TABLE_DEPTH = 8,
  parameter int         TABLE_PTR_W = 3,
  parameter int         HOLD_LEVEL  = 3,
  parameter int         COUNT_W     = 6
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              test_mode,

  input  logic              sweeping,
  input  logic [7:0]        sweep_index,
  input  logic              read_slot,
  input  logic              write_slot,
  input  logic              reserved,
  input  logic              op_valid,
  input  logic [TIME_W-1:0] time_us,

  input  logic              arrive,
  input  logic [7:0]        arrive_index,
  output logic              hold_next,

  input  logic              request_pending,
  input  logic              request_write,
  input  logic [7:0]        request_index,
  input  logic [31:0]       request_data,
  output logic              request_issue,
  output logic              answer,
  output logic [MOD_W-1:0]  entry_out,

  input  logic              fire_ok,
  output logic              event_valid,
  output logic [11:0]       event_data,

  output logic              bank_ce,
  output logic              bank_we,
  output logic [7:0]        bank_addr,
  output logic [MOD_W-1:0]  bank_wdata,
  input  logic [MOD_W-1:0]  bank_rdata
);

  logic test_en;

  assign test_en = scan_en | test_mode;

  // ---------------------------------------------------------------------------
  // Pending completions
  // ---------------------------------------------------------------------------
  logic               table_valid;
  logic [7:0]         table_index;
  logic [COUNT_W-1:0] table_count;
  logic               take;

  rsc_intmod_table #(
    .DEPTH      (TABLE_DEPTH),
    .PTR_W      (TABLE_PTR_W),
    .HOLD_LEVEL (HOLD_LEVEL),
    .COUNT_W    (COUNT_W)
  ) u_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .arrive       (arrive),
    .arrive_index (arrive_index),
    .take         (take),
    .head_valid   (table_valid),
    .head_index   (table_index),
    .head_count   (table_count),
    .hold_next    (hold_next)
  );

  // ---------------------------------------------------------------------------
  // Read slot owner
  // ---------------------------------------------------------------------------
  logic       select_request;
  logic       select_table;
  logic       select_scan;
  logic [7:0] scan_index;
  logic [7:0] next_index;

  // the reserved slot goes to the scanner, a free slot too
  assign select_request = ~reserved & request_pending;
  assign select_table   = ~reserved & ~request_pending & table_valid;
  assign select_scan    = ~select_request & ~select_table;

  assign take          = read_slot & select_table;
  assign request_issue = read_slot & select_request;

  always_comb begin
    if (select_request) begin
      next_index = request_index;
    end else if (select_table) begin
      next_index = table_index;
    end else begin
      next_index = scan_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_index <= '0;
    end else if (read_slot && select_scan) begin
      scan_index <= scan_index + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot registers
  // ---------------------------------------------------------------------------
  // The kind is one flag per kind and an event's queue is the write index,
  // so that synthesis recodes, merges or ties off none of these registers
  // and the netlist keeps the RTL's names.
  logic               read_gclk;
  logic               write_gclk;
  logic               op_scan;
  logic               op_complete;
  logic               op_entry_read;
  logic               op_entry_write;
  logic [7:0]         op_index;
  logic [COUNT_W-1:0] op_count;
  logic [MOD_W-1:0]   entry;
  logic               write_valid;
  logic [7:0]         write_index;
  logic [MOD_W-1:0]   write_data;
  logic               write_clear;
  logic [MOD_W-1:0]   write_word;
  logic               write_next;
  logic [MOD_W-1:0]   entry_next;
  logic               fire;
  logic               threshold_hit;
  logic               timer_hit;
  logic               event_threshold;
  logic               event_timer;

  rsc_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_slot),
    .test_en (test_en),
    .gclk    (read_gclk)
  );

  rsc_clock_gate u_write_gate (
    .clk     (clk),
    .en      (write_slot),
    .test_en (test_en),
    .gclk    (write_gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      event_valid <= 1'b0;
    end else begin
      event_valid <= read_slot & fire;
      if (read_slot) begin
        write_valid <= write_next;
      end
    end
  end

  always_ff @(posedge read_gclk) begin
    op_scan         <= select_scan;
    op_complete     <= select_table;
    op_entry_read   <= select_request & ~request_write;
    op_entry_write  <= select_request & request_write;
    op_index        <= next_index;
    op_count        <= table_count;
    write_index     <= op_index;
    write_data      <= entry_next;
    write_clear     <= fire;
    event_threshold <= threshold_hit;
    event_timer     <= timer_hit;
  end

  // A fired entry's pending count is cleared behind the write register, so
  // that fire, the deepest term of the update, drives one register instead
  // of sixteen data bits.
  always_comb begin
    write_word = write_data;
    if (write_clear) begin
      write_word[MOD_PENDING +: 16] = '0;
    end
  end

  // An entry is written one cycle after the next read slot has read it, so
  // the write register stands in for the stale word.
  always_ff @(posedge write_gclk) begin
    entry <= (write_valid && write_index == op_index) ? write_word : bank_rdata;
  end

  assign entry_out = entry;

  // ---------------------------------------------------------------------------
  // Entry update
  // ---------------------------------------------------------------------------
  logic [15:0]        pending;
  logic [15:0]        threshold;
  logic [15:0]        interval;
  logic [15:0]        deadline;
  logic               complete;
  logic [COUNT_W-1:0] increment;
  logic [16:0]        sum;
  logic [15:0]        pending_new;
  logic               rising;
  logic [15:0]        deadline_new;
  logic [15:0]        since_deadline;
  logic               late;

  assign pending   = entry[MOD_PENDING +: 16];
  assign threshold = entry[MOD_THRESHOLD +: 16];
  assign interval  = entry[MOD_INTERVAL +: 16];
  assign deadline  = entry[MOD_DEADLINE +: 16];

  assign complete    = op_complete;
  assign increment   = complete ? op_count : '0;
  assign sum         = {1'b0, pending} + 17'(increment);
  assign pending_new = sum[16] ? 16'hFFFF : sum[15:0];

  // A deadline set in this update is reached at once only for an interval
  // above 32,768, so that case needs no second subtraction.
  assign rising         = complete & (pending == 16'd0);
  assign deadline_new   = rising ? time_us + interval : deadline;
  assign since_deadline = time_us - deadline;
  assign late           = rising ? (interval > 16'd32768) : ~since_deadline[15];

  assign threshold_hit = (threshold != 16'd0) & (pending_new >= threshold);
  assign timer_hit     = (complete | (pending != 16'd0)) & (interval != 16'd0) & late;
  assign fire          = op_valid & (complete | op_scan) & (threshold_hit | timer_hit) & fire_ok;

  always_comb begin
    entry_next = '0;
    if (op_entry_write) begin
      entry_next[MOD_THRESHOLD +: 16] = request_data[15:0];
      entry_next[MOD_INTERVAL +: 16]  = request_data[31:16];
    end else begin
      entry_next[MOD_PENDING +: 16]   = pending_new;
      entry_next[MOD_THRESHOLD +: 16] = threshold;
      entry_next[MOD_INTERVAL +: 16]  = interval;
      entry_next[MOD_DEADLINE +: 16]  = deadline_new;
    end
  end

  always_comb begin
    event_data                       = '0;
    event_data[IRQ_QUEUE +: QUEUE_W] = {write_index, BANK};
    event_data[IRQ_THRESHOLD]        = event_threshold;
    event_data[IRQ_TIMER]            = event_timer;
  end

  // a scanner visit writes only when it fires, and a read never writes
  assign write_next = op_valid & (complete | op_entry_write | (op_scan & fire));
  assign answer     = read_slot & op_valid & (op_entry_read | op_entry_write);

  // ---------------------------------------------------------------------------
  // Bank access
  // ---------------------------------------------------------------------------
  assign bank_ce    = sweeping | read_slot | (write_slot & write_valid);
  assign bank_we    = sweeping | write_slot;
  assign bank_addr  = sweeping ? sweep_index : (write_slot ? write_index : next_index);
  assign bank_wdata = sweeping ? '0 : write_word;

endmodule
