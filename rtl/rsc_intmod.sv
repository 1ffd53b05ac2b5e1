// ============================================================================
// rsc_intmod.sv : interrupt moderation for 1,024 queues
// ============================================================================

module rsc_intmod
  import rsc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               port_rst_n,
  input  logic               scan_en,
  input  logic               test_mode,

  input  logic [3:0][TIME_W-1:0] bank_time,

  input  logic               cmp_valid,
  input  logic [QUEUE_W-1:0] cmp_queue,
  output logic               cmp_hold,

  input  logic               mreq_valid,
  input  logic               mreq_write,
  input  logic [QUEUE_W-1:0] mreq_queue,
  input  logic [31:0]        mreq_data,
  output logic               mreq_ready,
  output logic               mrsp_valid,
  output logic [MOD_W-1:0]   mrsp_data,

  output logic [IRQ_W-1:0]   irq_tdata,
  output logic               irq_tvalid,
  input  logic               irq_tready
);

  // ---------------------------------------------------------------------------
  // Table sizes
  // ---------------------------------------------------------------------------
  // After cmp_hold rises, a table can still receive the completion in the
  // input register and those the merge has already committed. The merge
  // masks its candidates with the hold, which leaves its registered pulse and
  // the descriptors in its port register and skid entry, three in all. One
  // more is allowed, so that a register added in that path stays safe.
  localparam int MERGE_IN_FLIGHT = 4;
  localparam int TABLE_DEPTH     = 8;
  localparam int TABLE_PTR_W     = 3;
  localparam int HOLD_LEVEL      = TABLE_DEPTH - MERGE_IN_FLIGHT - 1;

  // Entries leave in arrival order within about 28 cycles, so a count of
  // 31 is seldom reached, and a full entry then stops merging.
  localparam int COUNT_W = 5;

  // ---------------------------------------------------------------------------
  // Post-reset sweep and slot phase
  // ---------------------------------------------------------------------------
  logic       sweeping;
  logic [7:0] sweep_index;
  logic       write_phase;
  logic [2:0] pair_count;
  logic       read_slot;
  logic       write_slot;
  logic       reserved;
  logic       op_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping    <= 1'b1;
      sweep_index <= '0;
      write_phase <= 1'b0;
      pair_count  <= '0;
    end else if (sweeping) begin
      sweep_index <= sweep_index + 8'd1;
      sweeping    <= sweep_index != 8'd255;
    end else begin
      write_phase <= ~write_phase;
      if (!write_phase) begin
        pair_count <= pair_count + 3'd1;
      end
    end
  end

  assign read_slot  = ~sweeping & ~write_phase;
  assign write_slot = ~sweeping & write_phase;

  // slot registers of every bank hold an operation from the first read slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else if (read_slot) begin
      op_valid <= 1'b1;
    end
  end

  // one slot pair in eight belongs to the deadline scanners
  assign reserved = pair_count == 3'd7;

  // ---------------------------------------------------------------------------
  // Completion input register
  // ---------------------------------------------------------------------------
  logic               completion_valid;
  logic [QUEUE_W-1:0] completion_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completion_valid <= 1'b0;
    end else begin
      completion_valid <= cmp_valid;
    end
  end

  always_ff @(posedge clk) begin
    completion_queue <= cmp_queue;
  end

  // ---------------------------------------------------------------------------
  // Entry requests from the configuration unit
  // ---------------------------------------------------------------------------
  logic               request_pending;
  logic               request_busy;
  logic               request_write;
  logic [QUEUE_W-1:0] request_queue;
  logic [31:0]        request_data;
  logic [3:0]         request_issue;
  logic [3:0]         answer;
  logic [3:0][MOD_W-1:0] entry;

  assign mreq_ready = ~sweeping & ~request_busy;

  // one request at a time, held until its answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      request_busy    <= 1'b0;
      mrsp_valid      <= 1'b0;
    end else begin
      mrsp_valid <= |answer;
      if (mreq_valid && mreq_ready) begin
        request_pending <= 1'b1;
        request_busy    <= 1'b1;
      end else begin
        if (|request_issue) begin
          request_pending <= 1'b0;
        end
        if (|answer) begin
          request_busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mreq_valid && mreq_ready) begin
      request_write <= mreq_write;
      request_queue <= mreq_queue;
      request_data  <= mreq_data;
    end
    if (|answer) begin
      mrsp_data <= entry[request_queue[1:0]];
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  logic [3:0]       hold_next;
  logic [3:0]       fire_ok;
  logic [3:0]       event_valid;
  logic [3:0][11:0] event_data;

  for (genvar b = 0; b < 4; b++) begin : gen_bank
    logic             bank_ce;
    logic             bank_we;
    logic [7:0]       bank_addr;
    logic [MOD_W-1:0] bank_wdata;
    logic [MOD_W-1:0] bank_rdata;

    rsc_intmod_bank #(
      .BANK        (2'(b)),
      .TABLE_DEPTH (TABLE_DEPTH),
      .TABLE_PTR_W (TABLE_PTR_W),
      .HOLD_LEVEL  (HOLD_LEVEL),
      .COUNT_W     (COUNT_W)
    ) u_slots (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .test_mode       (test_mode),
      .sweeping        (sweeping),
      .sweep_index     (sweep_index),
      .read_slot       (read_slot),
      .write_slot      (write_slot),
      .reserved        (reserved),
      .op_valid        (op_valid),
      .time_us         (bank_time[b]),
      .arrive          (completion_valid & (completion_queue[1:0] == 2'(b))),
      .arrive_index    (completion_queue[QUEUE_W-1:2]),
      .hold_next       (hold_next[b]),
      .request_pending (request_pending & (request_queue[1:0] == 2'(b))),
      .request_write   (request_write),
      .request_index   (request_queue[QUEUE_W-1:2]),
      .request_data    (request_data),
      .request_issue   (request_issue[b]),
      .answer          (answer[b]),
      .entry_out       (entry[b]),
      .fire_ok         (fire_ok[b]),
      .event_valid     (event_valid[b]),
      .event_data      (event_data[b]),
      .bank_ce         (bank_ce),
      .bank_we         (bank_we),
      .bank_addr       (bank_addr),
      .bank_wdata      (bank_wdata),
      .bank_rdata      (bank_rdata)
    );

    rsc_sram_256x64 u_bank (
      .clk   (clk),
      .ce    (bank_ce),
      .we    (bank_we),
      .addr  (bank_addr),
      .wdata (bank_wdata),
      .rdata (bank_rdata)
    );
  end

  // held through the sweep, then while any table is nearly full
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_hold <= 1'b1;
    end else begin
      cmp_hold <= sweeping | (|hold_next);
    end
  end

  // ---------------------------------------------------------------------------
  // Events toward irq_
  // ---------------------------------------------------------------------------
  rsc_intmod_events u_events (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .push       (event_valid),
    .push_data  (event_data),
    .fire_ok    (fire_ok),
    .irq_tdata  (irq_tdata),
    .irq_tvalid (irq_tvalid),
    .irq_tready (irq_tready)
  );

endmodule
