// ============================================================================
// rsc_fifo_enabled.sv : show-ahead FIFO with data-enabled entries
// ============================================================================

module rsc_fifo_enabled #(
  parameter int WIDTH   = 8,
  parameter int DEPTH   = 4,
  parameter int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  input  logic               head_en,
  output logic [WIDTH-1:0]   head_data,
  output logic [COUNT_W-1:0] count
);

  logic [DEPTH-1:0] write_ptr;
  logic [DEPTH-1:0] read_ptr;
  logic [WIDTH-1:0] entry [DEPTH];

  // ---------------------------------------------------------------------------
  // Pointers and count
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= DEPTH'(1);
      read_ptr  <= DEPTH'(1);
      count     <= '0;
    end else begin
      if (push)
        write_ptr <= {write_ptr[DEPTH-2:0], write_ptr[DEPTH-1]};
      if (pop)
        read_ptr <= {read_ptr[DEPTH-2:0], read_ptr[DEPTH-1]};
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Storage, one data enable per entry
  // ---------------------------------------------------------------------------
  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic [WIDTH-1:0] stored;

    always_ff @(posedge clk)
      if (push & write_ptr[e])
        stored <= push_data;

    assign entry[e] = stored;
  end

  // ---------------------------------------------------------------------------
  // Head, zero while head_en is low
  // ---------------------------------------------------------------------------
  always_comb begin
    head_data = '0;
    for (int e = 0; e < DEPTH; e++)
      head_data = head_data | (entry[e] & {WIDTH{read_ptr[e] & head_en}});
  end

endmodule
