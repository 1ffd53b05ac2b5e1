// ============================================================================
// rsc_aging_victim.sv : least recently used way among candidates
// ============================================================================

module rsc_aging_victim
  import rsc_pkg::*;
#(
  parameter int WAYS = 4
) (
  input  logic [AGING_W-1:0] aging,
  input  logic [WAYS-1:0]    among,
  output logic [WAYS-1:0]    victim
);

  // Bit of the order pair (first, second), first < second, counted in the
  // order (0,1), (0,2), ... (WAYS-2, WAYS-1)
  function automatic int pair_index(input int first, input int second);
    int index;
    index = 0;
    for (int k = 0; k < first; k++)
      index = index + WAYS - 1 - k;
    return index + second - first - 1;
  endfunction

  if (WAYS <= 4) begin : gen_pairs

    // candidate older than every other candidate
    always_comb begin
      for (int i = 0; i < WAYS; i++) begin
        victim[i] = among[i];
        for (int j = 0; j < WAYS; j++) begin
          if (j > i)
            victim[i] = victim[i] & (~among[j] | ~aging[pair_index(i, j)]);
          if (j < i)
            victim[i] = victim[i] & (~among[j] | aging[pair_index(j, i)]);
        end
      end
    end

  end else begin : gen_recent

    // lowest candidate not used recently, else the lowest candidate
    logic seen;
    logic seen_any;

    always_comb begin
      seen     = 1'b0;
      seen_any = 1'b0;
      for (int i = 0; i < WAYS; i++) begin
        seen_any = seen_any | (among[i] & ~aging[i]);
      end
      for (int i = 0; i < WAYS; i++) begin
        victim[i] = among[i] & (~aging[i] | ~seen_any) & ~seen;
        seen      = seen | (among[i] & (~aging[i] | ~seen_any));
      end
    end

  end

endmodule
