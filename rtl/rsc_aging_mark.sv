// ============================================================================
// rsc_aging_mark.sv : aging word after a use of one way
// ============================================================================

module rsc_aging_mark
  import rsc_pkg::*;
#(
  parameter int WAYS = 4
) (
  input  logic [AGING_W-1:0]            aging,
  input  logic [WAYS-1:0]               way,
  input  logic [stamp_width(WAYS)-1:0]  stamp,
  output logic [AGING_W-1:0]            marked
);

  localparam int LRU_W   = lru_width(WAYS);
  localparam int STAMP_W = stamp_width(WAYS);

  function automatic int pair_index(input int first, input int second);
    int index;
    index = 0;
    for (int k = 0; k < first; k++)
      index = index + WAYS - 1 - k;
    return index + second - first - 1;
  endfunction

  logic [LRU_W-1:0] order;

  if (WAYS <= 4) begin : gen_pairs

    // used way becomes newer than every other way
    always_comb begin
      for (int i = 0; i < WAYS; i++)
        for (int j = 0; j < WAYS; j++)
          if (j > i)
            order[pair_index(i, j)] = way[i] | (~way[j] & aging[pair_index(i, j)]);
    end

  end else begin : gen_recent

    // set the way's bit, and start over once every bit would be set
    logic [WAYS-1:0] recent;

    assign recent = aging[WAYS-1:0] | way;
    assign order  = (&recent) ? way : recent;

  end

  // order bits, then the used way's idle stamp
  always_comb begin
    marked            = aging;
    marked[LRU_W-1:0] = order;
    for (int i = 0; i < WAYS; i++)
      if (way[i])
        marked[LRU_W + i * STAMP_W +: STAMP_W] = stamp;
  end

endmodule
