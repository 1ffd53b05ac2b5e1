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

  logic [SOURCES-1:0] cand_ready;
  logic [SOURCES-1:0] cand_taken;
  logic [DESC_W-1:0]  cand_data [SOURCES];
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
  logic [SOURCES-1:0] win_ready;
  logic [SOURCES-1:0] win_taken;

  function automatic logic is_flush_of(logic [DESC_W-1:0] data, logic [CTX_W-1:0] slot);
    return (data[DSC_KIND +: 4] == DESC_FLUSH) & (data[DSC_SLOT +: CTX_W] == slot);
  endfunction

  // ---------------------------------------------------------------------------
  // Slice entries, pin register and hold entry
  // ---------------------------------------------------------------------------
  // A slice sends a descriptor after the last beats of the packets it covers,
  // so those beats are among the ones of that slice that the tx_ side holds
  // when the descriptor arrives. Each entry counts them down as they leave,
  // and the descriptor can win once none is left, counting one that is
  // accepted in the same cycle. tx_tready only selects between values worked
  // out for both of its levels, because it arrives late in the cycle.
  for (genvar i = 0; i < SLICES; i++) begin : gen_slice
    logic              in_valid;
    logic              in_clk;
    logic [DESC_W-1:0] in_data;
    logic [HELD_W-1:0] in_wait;
    logic              hold_valid;
    logic              hold_clk;
    logic [DESC_W-1:0] hold_data;
    logic [HELD_W-1:0] hold_wait;
    logic              move;
    logic [DESC_W-1:0] slice_data;
    logic              taken;
    logic [HELD_W-1:0] arrive_wait;
    logic [HELD_W-1:0] in_left;
    logic [HELD_W-1:0] hold_left;
    logic [HELD_W-1:0] head_wait;
    logic              present;
    logic              out_mine;
    logic              skid_mine;
    logic              in_match;
    logic              hold_match;
    logic [HELD_W-1:0] held_less;
    logic [HELD_W-1:0] in_less;
    logic [HELD_W-1:0] hold_less;
    logic              move_ready;
    logic              move_taken;

    // The pin entry moves to the hold entry unless it leaves at once, so it
    // is free for the next arrival whenever the slice still has a credit.
    assign move_ready = in_valid & (hold_valid ? win_ready[i] : ~win_ready[i]);
    assign move_taken = in_valid & (hold_valid ? win_taken[i] : ~win_taken[i]);
    assign move       = tx_tready ? move_taken : move_ready;

    rsc_clock_gate u_in_gate (
      .clk     (clk),
      .en      (sl_desc_valid[i]),
      .test_en (test_en),
      .gclk    (in_clk)
    );

    always_ff @(posedge in_clk)
      in_data <= sl_desc_data[i*DESC_W +: DESC_W];

    // The hold entry's gate opens on the registered in_valid, without which
    // nothing moves, and move, which carries tx_tready and the arbitration,
    // only selects the data at the registers' own clock.
    rsc_clock_gate u_hold_gate (
      .clk     (clk),
      .en      (in_valid),
      .test_en (test_en),
      .gclk    (hold_clk)
    );

    always_ff @(posedge hold_clk)
      hold_data <= move ? in_data : hold_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_valid   <= 1'b0;
        hold_valid <= 1'b0;
      end else begin
        in_valid   <= sl_desc_valid[i] | (in_valid & hold_valid & ~win[i]);
        hold_valid <= (hold_valid & ~win[i]) | move;
      end
    end

    // beat counts with and without this slice's beat on tx_ taken
    always_comb begin
      taken       = tx_tready & beat_slice[i];
      held_less   = held_stay[i*HELD_W +: HELD_W] - HELD_W'(1);
      in_less     = in_wait - HELD_W'(in_wait != '0);
      hold_less   = hold_wait - HELD_W'(hold_wait != '0);
      arrive_wait = taken ? held_less : held_stay[i*HELD_W +: HELD_W];
      in_left     = taken ? in_less : in_wait;
      hold_left   = taken ? hold_less : hold_wait;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_wait   <= '0;
        hold_wait <= '0;
      end else begin
        in_wait   <= sl_desc_valid[i] ? arrive_wait : in_left;
        hold_wait <= move ? in_left : hold_left;
      end
    end

    always_comb begin
      slice_data = hold_valid ? hold_data : in_data;
      slice_data[SLICE_BIT +: 2] = slice_data[SLICE_BIT +: 2] | 2'(i);
    end

    // ready now, or once the one beat left is taken in this cycle
    assign head_wait     = hold_valid ? hold_wait : in_wait;
    assign present       = (hold_valid | in_valid) & ~cmp_hold;
    assign cand_ready[i] = present & (head_wait == '0);
    assign cand_taken[i] = present & (head_wait == HELD_W'(1)) & beat_slice[i];
    assign cand_data[i]  = slice_data;

    // descriptors of this slice up to the last flush of the landing slot
    always_comb begin
      out_mine   = out_valid & (out_source == 3'(i));
      skid_mine  = skid_valid & (skid_source == 3'(i));
      in_match   = in_valid & is_flush_of(in_data, land_slot);
      hold_match = hold_valid & is_flush_of(hold_data, land_slot);
      if (in_match)
        slice_need[i] = 3'(out_mine) + 3'(skid_mine) + 3'(hold_valid) + 3'd1;
      else if (hold_match)
        slice_need[i] = 3'(out_mine) + 3'(skid_mine) + 3'd1;
      else if (skid_mine & skid_match)
        slice_need[i] = 3'(out_mine) + 3'd1;
      else if (out_mine & out_match)
        slice_need[i] = 3'd1;
      else
        slice_need[i] = '0;
    end
  end

  assign cand_ready[SLICES] = cans_valid;
  assign cand_taken[SLICES] = 1'b0;
  assign cand_data[SLICES]  = cans_data;

  // ---------------------------------------------------------------------------
  // Flushes ahead of a landing open packet
  // ---------------------------------------------------------------------------
  // A slice's descriptors in the merge leave in the order port register, skid
  // entry, hold entry, pin entry. The landing first beat of an open packet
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
  // The arbitration is decided for both levels of tx_tready. With the beat
  // taken, only the slice whose beat is on tx_ can join, so the winner is
  // either the same or that slice, whose descriptor is selected apart.
  logic [2:0]        last_source;
  logic [2:0]        source_ready;
  logic [2:0]        source_taken;
  logic              taken_wins;
  logic              use_taken;
  logic [DESC_W-1:0] data_ready;
  logic [DESC_W-1:0] data_taken;
  logic [DESC_W-1:0] win_data;
  logic [2:0]        win_source;

  function automatic logic [SOURCES-1:0] round_robin(logic [SOURCES-1:0] cand, logic [2:0] last);
    logic [2:0]         index;
    logic               done;
    logic [SOURCES-1:0] pick;
    pick  = '0;
    done  = 1'b0;
    index = last;
    for (int k = 0; k < SOURCES; k++) begin
      index = (index == 3'(SOURCES - 1)) ? 3'd0 : index + 3'd1;
      if (!done && cand[index]) begin
        pick[index] = 1'b1;
        done        = 1'b1;
      end
    end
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
    win_ready    = skid_valid ? '0 : round_robin(cand_ready, last_source);
    win_taken    = skid_valid ? '0 : round_robin(cand_ready | cand_taken, last_source);
    source_ready = encode(win_ready);
    source_taken = encode(win_taken);
    taken_wins   = |(win_taken & cand_taken);

    data_ready = '0;
    for (int s = 0; s < SOURCES; s++)
      data_ready = data_ready | (cand_data[s] & {DESC_W{win_ready[s]}});
    data_taken = '0;
    for (int i = 0; i < SLICES; i++)
      data_taken = data_taken | (cand_data[i] & {DESC_W{beat_slice[i]}});

    use_taken  = tx_tready & taken_wins;
    win        = tx_tready ? win_taken : win_ready;
    found      = tx_tready ? |win_taken : |win_ready;
    win_source = tx_tready ? source_taken : source_ready;
    win_data   = use_taken ? data_taken : data_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_source    <= '0;
      sl_desc_credit <= '0;
    end else begin
      if (found)
        last_source <= win_source;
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
  logic out_clk;
  logic skid_clk;

  assign load_out = ~out_valid | desc_tready;
  assign depart   = out_valid & desc_tready;

  rsc_clock_gate u_out_gate (
    .clk     (clk),
    .en      (load_out),
    .test_en (test_en),
    .gclk    (out_clk)
  );

  // With the skid entry full no slice wins, so data_taken is never chosen.
  always_ff @(posedge out_clk) begin
    out_data   <= use_taken ? data_taken : (skid_valid ? skid_data : data_ready);
    out_source <= skid_valid ? skid_source : win_source;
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
