// ============================================================================
// rsc_intmod_table.sv : pending completions of one moderation bank
// ============================================================================

module rsc_intmod_table #(
  parameter int DEPTH      = 8,
  parameter int PTR_W      = 3,
  parameter int HOLD_LEVEL = 3,
  parameter int COUNT_W    = 6
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               arrive,
  input  logic [7:0]         arrive_index,

  input  logic               take,
  output logic               head_valid,
  output logic [7:0]         head_index,
  output logic [COUNT_W-1:0] head_count,

  output logic               hold_next
);

  logic [DEPTH-1:0]              valid;
  logic [DEPTH-1:0][7:0]         index;
  logic [DEPTH-1:0][COUNT_W-1:0] count;
  logic [PTR_W-1:0]              head;
  logic [PTR_W-1:0]              tail;
  logic [PTR_W:0]                occupancy;

  // ---------------------------------------------------------------------------
  // Match and allocate
  // ---------------------------------------------------------------------------
  // An entry that leaves in this cycle, or whose count is full, takes no more
  // completions, so a match on it opens a new entry instead.
  logic [DEPTH-1:0] match;
  logic             allocate;
  logic [PTR_W:0]   occupancy_next;

  for (genvar i = 0; i < DEPTH; i++) begin : gen_match
    assign match[i] = valid[i] & (index[i] == arrive_index) & ~(take & (head == PTR_W'(i))) & ~(&count[i]);
  end

  assign allocate       = arrive & ~(|match);
  assign occupancy_next = occupancy + (PTR_W + 1)'(allocate) - (PTR_W + 1)'(take);
  assign hold_next      = occupancy_next >= (PTR_W + 1)'(HOLD_LEVEL);

  assign head_valid = occupancy != '0;
  assign head_index = index[head];
  assign head_count = count[head];

  // ---------------------------------------------------------------------------
  // Pointers and valid bits
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head      <= '0;
      tail      <= '0;
      occupancy <= '0;
    end else begin
      head      <= head + PTR_W'(take);
      tail      <= tail + PTR_W'(allocate);
      occupancy <= occupancy_next;
    end
  end

  // a slot freed by take can be allocated again in the same cycle
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic               write;
    logic [7:0]         entry_index;
    logic [COUNT_W-1:0] entry_count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[i] <= 1'b0;
      end else if (allocate && tail == PTR_W'(i)) begin
        valid[i] <= 1'b1;
      end else if (take && head == PTR_W'(i)) begin
        valid[i] <= 1'b0;
      end
    end

    assign write = (allocate & (tail == PTR_W'(i))) | (arrive & match[i]);

    // A data enable, not a clock gate: the write comes out of the match
    // compare late in the cycle, and a gate's enable is due its setup ahead
    // of a clock that runs some 250 ps ahead of the registers' own.
    always_ff @(posedge clk) begin
      if (write) begin
        entry_index <= arrive_index;
        entry_count <= allocate ? COUNT_W'(1) : entry_count + COUNT_W'(1);
      end
    end

    assign index[i] = entry_index;
    assign count[i] = entry_count;
  end

endmodule
