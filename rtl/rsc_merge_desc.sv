// ============================================================================
// rsc_merge_desc.sv : descriptor arbitration and desc_ port
// ============================================================================

module rsc_merge_desc
  import rsc_pkg::*;
#(
  parameter int HELD_W = 3
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     port_rst_n,
  input  logic                     test_en,
  input  logic [SLICES-1:0]        sl_desc_valid,
  input  logic [SLICES*DESC_W-1:0] sl_desc_data,
  output logic [SLICES-1:0]        sl_desc_credit,
  input  logic [SLICES*HELD_W-1:0] held_stay,
  input  logic [SLICES-1:0]        beat_slice,
  input  logic                     tx_tready,
  output logic [SLICES-1:0]        desc_slice,
  input  logic [SLICES-1:0]        land_slice,
  input  logic                     land_open,
  input  logic [SLOT_W-3:0]        land_slot,
  output logic [2:0]               open_need,
  input  logic                     cans_valid,
  input  logic [DESC_W-1:0]        cans_data,
  output logic                     cans_ready,
  output logic                     cmp_valid,
  output logic [QUEUE_W-1:0]       cmp_queue,
  input  logic                     cmp_hold,
  output logic [DESC_W-1:0]        desc_tdata,
  output logic                     desc_tvalid,
  input  logic                     desc_tready
);


  // Sources are the four slices and then the configuration answers.
  localparam int         SOURCES   = SLICES + 1;
  localparam logic [2:0] ANSWER    = 3'(SLICES);
  localparam int         CTX_W     = SLOT_W - 2;
  localparam int         SLICE_BIT = DSC_SLOT + CTX_W;
  localparam int         GROUP_W   = 16;

  logic [SOURCES-1:0] win;
  logic               found;
  logic               out_valid;
  logic [DESC_W-1:0]  out_data;
  logic [2:0]         out_source;
  logic               skid_valid;
  logic [DESC_W-1:0]  skid_data;
  logic [2:0]         skid_source;
  logic               out_match;
  logic               skid_match;
  logic [2:0]         slice_need [SLICES];
  logic [SLICES-1:0]  head_ready;
  logic [SLICES-1:0]  head_near;
  logic [DESC_W-1:0]  head_data [SLICES];

  function automatic logic is_flush_of(logic [DESC_W-1:0] data, logic [CTX_W-1:0] slot);
    return (data[DSC_KIND +: 4] == DESC_FLUSH) & (data[DSC_SLOT +: CTX_W] == slot);
  endfunction

  // ---------------------------------------------------------------------------
  // Slice entries
  // ---------------------------------------------------------------------------
  // Each slice has two entries, written in turn straight from its pins and
  // read in turn, so a descriptor never moves between registers and the
  // arbitration never reaches a data enable. A slice sends a descriptor after
  // the last beats of the packets it covers, so those beats are among the
  // ones of that slice that the tx_ side holds when the descriptor arrives.
  // Each entry counts them down as they leave, and the descriptor can win
  // once none is left, counting one that is accepted in the same cycle.
  for (genvar i = 0; i < SLICES; i++) begin : gen_slice
    logic [1:0]             entry_valid;
    logic [1:0][DESC_W-1:0] entry_data;
    logic [1:0][HELD_W-1:0] entry_wait;
    logic [1:0][HELD_W-1:0] entry_left;
    logic [1:0]             entry_write;
    logic [1:0]             entry_match;
    logic [1:0]             left_ready;
    logic [1:0]             left_near;
    logic                   write_ptr;
    logic                   read_ptr;
    logic                   ready;
    logic                   near;
    logic                   taken;
    logic [HELD_W-1:0]      arrive_wait;
    logic                   arrive_ready;
    logic                   arrive_near;
    logic                   stay_ready;
    logic                   stay_near;
    logic                   next_ready;
    logic                   next_near;
    logic                   out_mine;
    logic                   skid_mine;
    logic                   second_match;
    logic [DESC_W-1:0]      slice_data;

    // desc_valid comes from the slice's pin up to 400 um away, so each entry
    // has a clock gate per group of GROUP_W bits. A gate's clock then runs
    // ahead of its registers by one leaf buffer rather than by a whole tree.
    for (genvar k = 0; k < 2; k++) begin : gen_entry
      logic [DESC_W-1:0] stored;

      assign entry_write[k] = sl_desc_valid[i] & (write_ptr == 1'(k));

      for (genvar g = 0; g < DESC_W / GROUP_W; g++) begin : gen_group
        logic               group_clk;
        logic [GROUP_W-1:0] part;

        rsc_clock_gate u_gate (
          .clk     (clk),
          .en      (entry_write[k]),
          .test_en (test_en),
          .gclk    (group_clk)
        );

        always_ff @(posedge group_clk)
          part <= sl_desc_data[i*DESC_W + g*GROUP_W +: GROUP_W];

        assign stored[g*GROUP_W +: GROUP_W] = part;
      end

      assign entry_data[k] = stored;
    end

    // beat counts with and without this slice's beat on tx_ taken
    always_comb begin
      taken       = tx_tready & beat_slice[i];
      arrive_wait = taken ? held_stay[i*HELD_W +: HELD_W] - HELD_W'(1) : held_stay[i*HELD_W +: HELD_W];
      for (int k = 0; k < 2; k++)
        entry_left[k] = taken ? entry_wait[k] - HELD_W'(entry_wait[k] != '0) : entry_wait[k];
    end

    // The head's ready and near flags are registered. Next cycle's head is
    // the same entry or, when it wins, the other one or a new arrival; both
    // cases are worked out here and the win picks one at the end.
    always_comb begin
      arrive_ready = taken ? (held_stay[i*HELD_W +: HELD_W] == HELD_W'(1)) : (held_stay[i*HELD_W +: HELD_W] == '0);
      arrive_near  = taken ? (held_stay[i*HELD_W +: HELD_W] == HELD_W'(2)) : (held_stay[i*HELD_W +: HELD_W] == HELD_W'(1));
      for (int k = 0; k < 2; k++) begin
        left_ready[k] = taken ? (entry_wait[k] <= HELD_W'(1)) : (entry_wait[k] == '0);
        left_near[k]  = taken ? (entry_wait[k] == HELD_W'(2)) : (entry_wait[k] == HELD_W'(1));
      end
      stay_ready = entry_valid[read_ptr] ? left_ready[read_ptr] : sl_desc_valid[i] & arrive_ready;
      stay_near  = entry_valid[read_ptr] ? left_near[read_ptr] : sl_desc_valid[i] & arrive_near;
      next_ready = entry_valid[~read_ptr] ? left_ready[~read_ptr] : sl_desc_valid[i] & arrive_ready;
      next_near  = entry_valid[~read_ptr] ? left_near[~read_ptr] : sl_desc_valid[i] & arrive_near;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid <= '0;
        entry_wait  <= '0;
        write_ptr   <= 1'b0;
        read_ptr    <= 1'b0;
        ready       <= 1'b0;
        near        <= 1'b0;
      end else begin
        for (int k = 0; k < 2; k++) begin
          entry_valid[k] <= entry_write[k] | (entry_valid[k] & ~(win[i] & (read_ptr == 1'(k))));
          entry_wait[k]  <= entry_write[k] ? arrive_wait : entry_left[k];
        end
        write_ptr <= write_ptr ^ sl_desc_valid[i];
        read_ptr  <= read_ptr ^ win[i];
        ready     <= win[i] ? next_ready : stay_ready;
        near      <= win[i] ? next_near : stay_near;
      end
    end

    // Simulation only: the flags must match the head entry's count.
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (ready == (entry_valid[read_ptr] & (entry_wait[read_ptr] == '0)));
        assert (near == (entry_valid[read_ptr] & (entry_wait[read_ptr] == HELD_W'(1))));
      end
    end

    always_comb begin
      slice_data = entry_data[read_ptr];
      slice_data[SLICE_BIT +: 2] = slice_data[SLICE_BIT +: 2] | 2'(i);
    end

    assign head_ready[i] = ready;
    assign head_near[i]  = near;
    assign head_data[i]  = slice_data;

    // descriptors of this slice up to the last flush of the landing slot
    always_comb begin
      out_mine  = out_valid & (out_source == 3'(i));
      skid_mine = skid_valid & (skid_source == 3'(i));
      for (int k = 0; k < 2; k++)
        entry_match[k] = entry_valid[k] & is_flush_of(entry_data[k], land_slot);
      second_match = entry_match[~read_ptr];
      if (second_match)
        slice_need[i] = 3'(out_mine) + 3'(skid_mine) + 3'd2;
      else if (entry_match[read_ptr])
        slice_need[i] = 3'(out_mine) + 3'(skid_mine) + 3'd1;
      else if (skid_mine & skid_match)
        slice_need[i] = 3'(out_mine) + 3'd1;
      else if (out_mine & out_match)
        slice_need[i] = 3'd1;
      else
        slice_need[i] = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Flushes ahead of a landing open packet
  // ---------------------------------------------------------------------------
  // A slice's descriptors in the merge leave in the order port register, skid
  // entry, head entry, second entry. The landing first beat of an open packet
  // waits for the last flush of its own slot among them.
  always_comb begin
    out_match  = out_valid & is_flush_of(out_data, land_slot);
    skid_match = skid_valid & is_flush_of(skid_data, land_slot);
    open_need  = '0;
    for (int i = 0; i < SLICES; i++)
      open_need = open_need | (slice_need[i] & {3{land_slice[i]}});
    open_need = open_need & {3{land_open}};
  end

  // ---------------------------------------------------------------------------
  // Round robin over the slices and the answers
  // ---------------------------------------------------------------------------
  // The order is kept as a registered matrix of which source comes before
  // which, so a winner is one gate row behind its candidates. cmp_hold comes
  // from the far side of the spine, so it only masks the winners: it removes
  // every slice, which leaves the answers alone. The arbitration is decided
  // for both levels of tx_tready. With the beat taken, only the slice whose
  // beat is on tx_ can join, so the winner is either the same or that slice,
  // whose descriptor is selected apart.
  logic [SOURCES-1:0][SOURCES-1:0] ahead;
  logic [SOURCES-1:0] cand_ready;
  logic [SOURCES-1:0] cand_taken;
  logic [SOURCES-1:0] pick_ready;
  logic [SOURCES-1:0] pick_taken;
  logic [SOURCES-1:0] win_ready;
  logic [SOURCES-1:0] win_taken;
  logic [SLICES-1:0]  near_taken;
  logic               found_ready;
  logic               found_taken;
  logic [2:0]         source_ready;
  logic [2:0]         source_taken;
  logic               taken_wins;
  logic               use_taken;
  logic [DESC_W-1:0]  data_ready;
  logic [DESC_W-1:0]  data_taken;
  logic [DESC_W-1:0]  win_data;
  logic [2:0]         win_source;

  // ahead[i][j]: source j comes before source i when the rotation starts
  // after the one-hot last winner
  function automatic logic [SOURCES-1:0][SOURCES-1:0] order_after(logic [SOURCES-1:0] last);
    logic [SOURCES*SOURCES-1:0] order;
    order = '0;
    for (int i = 0; i < SOURCES; i++)
      for (int j = 0; j < SOURCES; j++)
        for (int d = 0; d < SOURCES; d++)
          if (d < (j - i + SOURCES) % SOURCES)
            order[i*SOURCES + j] = order[i*SOURCES + j] | last[(i + d) % SOURCES];
    return order;
  endfunction

  function automatic logic [SOURCES-1:0] first_of(logic [SOURCES-1:0] cand, logic [SOURCES-1:0][SOURCES-1:0] order);
    logic [SOURCES-1:0] pick;
    for (int i = 0; i < SOURCES; i++)
      pick[i] = cand[i] & ~|(cand & order[i]);
    return pick;
  endfunction

  function automatic logic [2:0] encode(logic [SOURCES-1:0] onehot);
    logic [2:0] source;
    source = '0;
    for (int s = 0; s < SOURCES; s++)
      source = source | (3'(s) & {3{onehot[s]}});
    return source;
  endfunction

  always_comb begin
    near_taken = head_near & beat_slice;
    cand_ready = {cans_valid, head_ready};
    cand_taken = {cans_valid, head_ready | near_taken};
    pick_ready = first_of(cand_ready, ahead);
    pick_taken = first_of(cand_taken, ahead);

    win_ready[SLICES-1:0] = pick_ready[SLICES-1:0] & ~{SLICES{cmp_hold | skid_valid}};
    win_taken[SLICES-1:0] = pick_taken[SLICES-1:0] & ~{SLICES{cmp_hold | skid_valid}};
    win_ready[SLICES]     = ~skid_valid & (cmp_hold ? cans_valid : pick_ready[SLICES]);
    win_taken[SLICES]     = ~skid_valid & (cmp_hold ? cans_valid : pick_taken[SLICES]);
    found_ready           = ~skid_valid & (cans_valid | (~cmp_hold & |head_ready));
    found_taken           = ~skid_valid & (cans_valid | (~cmp_hold & |(head_ready | near_taken)));

    source_ready = encode(win_ready);
    source_taken = encode(win_taken);
    taken_wins   = |(win_taken[SLICES-1:0] & near_taken);

    data_ready = '0;
    for (int s = 0; s < SLICES; s++)
      data_ready = data_ready | (head_data[s] & {DESC_W{win_ready[s]}});
    data_ready = data_ready | (cans_data & {DESC_W{win_ready[SLICES]}});
    data_taken = '0;
    for (int i = 0; i < SLICES; i++)
      data_taken = data_taken | (head_data[i] & {DESC_W{beat_slice[i]}});

    use_taken  = tx_tready & taken_wins;
    win        = tx_tready ? win_taken : win_ready;
    found      = tx_tready ? found_taken : found_ready;
    win_source = tx_tready ? source_taken : source_ready;
    win_data   = use_taken ? data_taken : data_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead          <= order_after(SOURCES'(1));
      sl_desc_credit <= '0;
    end else begin
      if (found)
        ahead <= order_after(win);
      sl_desc_credit <= win[SLICES-1:0];
    end
  end

  assign cans_ready = win[SLICES];

  // ---------------------------------------------------------------------------
  // Port register and skid entry
  // ---------------------------------------------------------------------------
  // desc_tvalid is the port register's own valid. It is cleared by the
  // synchroniser's output, an edge ahead of the rest of the merge.
  logic load_out;
  logic depart;
  logic skid_clk;

  assign load_out = ~out_valid | desc_tready;
  assign depart   = out_valid & desc_tready;

  // The port register loads through a data enable. desc_tready arrives at
  // the pin late in the cycle, and as a clock gate's enable it missed by
  // 106 ps, the gate's clock running 237 ps ahead of the port's.
  // With the skid entry full no slice wins, so data_taken is never chosen.
  always_ff @(posedge clk) begin
    if (load_out) begin
      out_data   <= use_taken ? data_taken : (skid_valid ? skid_data : data_ready);
      out_source <= skid_valid ? skid_source : win_source;
    end
  end

  // The skid's gate opens whenever the entry is empty behind a full port
  // register, so that neither desc_tready nor the arbitration behind
  // tx_tready reaches its enable. An entry taken without a stall leaves
  // skid_valid clear and is never read.
  rsc_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (~skid_valid & out_valid),
    .test_en (test_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data   <= win_data;
    skid_source <= win_source;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n)
      out_valid <= 1'b0;
    else if (load_out)
      out_valid <= skid_valid | found;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      skid_valid <= 1'b0;
    else
      skid_valid <= ~load_out & (skid_valid | found);
  end

  assign desc_tdata  = out_data;
  assign desc_tvalid = out_valid;

  always_comb begin
    for (int i = 0; i < SLICES; i++)
      desc_slice[i] = out_valid & (out_source == 3'(i));
  end

  // ---------------------------------------------------------------------------
  // Completions
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n)
      cmp_valid <= 1'b0;
    else
      cmp_valid <= depart & (out_source != ANSWER);
  end

  always_ff @(posedge clk)
    cmp_queue <= out_data[DSC_QUEUE +: QUEUE_W];

endmodule
