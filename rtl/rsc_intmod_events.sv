// ============================================================================
// rsc_intmod_events.sv : interrupt event queue and irq_ port register
// ============================================================================

module rsc_intmod_events
  import rsc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,

  input  logic [3:0]            push,
  input  logic [3:0][11:0]      push_data,
  output logic [3:0]            fire_ok,

  output logic [IRQ_W-1:0]      irq_tdata,
  output logic                  irq_tvalid,
  input  logic                  irq_tready
);

  localparam int DEPTH = 8;

  // ---------------------------------------------------------------------------
  // Queue
  // ---------------------------------------------------------------------------
  logic [DEPTH-1:0][11:0] slot;
  logic [2:0]             write_ptr;
  logic [2:0]             read_ptr;
  logic [3:0]             count;
  logic [3:0][2:0]        position;
  logic [2:0]             pushes;
  logic                   pop;

  // Bank b may fire while b + 1 slots are free, so four banks firing in one
  // slot pair always fit, whatever the others do.
  for (genvar b = 0; b < 4; b++) begin : gen_ok
    assign fire_ok[b] = count < 4'(DEPTH - b);
  end

  assign position[0] = write_ptr;
  assign position[1] = write_ptr + 3'(push[0]);
  assign position[2] = write_ptr + 3'(push[0]) + 3'(push[1]);
  assign position[3] = write_ptr + 3'(push[0]) + 3'(push[1]) + 3'(push[2]);
  assign pushes      = 3'(push[0]) + 3'(push[1]) + 3'(push[2]) + 3'(push[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      write_ptr <= write_ptr + pushes;
      read_ptr  <= read_ptr + 3'(pop);
      count     <= count + 4'(pushes) - 4'(pop);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : gen_slot
    logic [3:0]  hit;
    logic [11:0] data;
    logic        gclk;
    logic [11:0] stored;

    for (genvar b = 0; b < 4; b++) begin : gen_hit
      assign hit[b] = push[b] & (position[b] == 3'(i));
    end

    always_comb begin
      data = '0;
      for (int b = 0; b < 4; b++) begin
        data = data | (push_data[b] & {12{hit[b]}});
      end
    end

    rsc_clock_gate u_gate (
      .clk     (clk),
      .en      (|hit),
      .test_en (scan_en | test_mode),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      stored <= data;
    end

    assign slot[i] = stored;
  end

  // ---------------------------------------------------------------------------
  // irq_ port register and skid
  // ---------------------------------------------------------------------------
  // The skid keeps irq_tready out of the queue's pointers. An empty skid
  // entry copies the head in every cycle, so irq_tready enables only the
  // port register, through its clock gate.
  logic        out_free;
  logic        out_gclk;
  logic [11:0] out_data;
  logic        skid_valid;
  logic [11:0] skid_data;

  assign pop      = (count != 4'd0) & ~skid_valid;
  assign out_free = ~irq_tvalid | irq_tready;

  // irq_tvalid is cleared by the synchroniser's output, an edge ahead of the
  // rest of the moderator
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n)
      irq_tvalid <= 1'b0;
    else if (out_free)
      irq_tvalid <= skid_valid | pop;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      skid_valid <= 1'b0;
    else if (out_free)
      skid_valid <= 1'b0;
    else if (pop)
      skid_valid <= 1'b1;
  end

  rsc_clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_free),
    .test_en (scan_en | test_mode),
    .gclk    (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    out_data <= skid_valid ? skid_data : slot[read_ptr];
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= slot[read_ptr];
    end
  end

  assign irq_tdata = IRQ_W'(out_data);

endmodule
