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
  input  logic                     test_en,
  input  logic [SLICES-1:0]        sl_desc_valid,
  input  logic [SLICES*DESC_W-1:0] sl_desc_data,
  output logic [SLICES-1:0]        sl_desc_credit,
  input  logic [SLICES*HELD_W-1:0] held_next,
  input  logic [SLICES-1:0]        beat_depart,
  output logic [SLICES-1:0]        desc_depart,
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

  logic [SOURCES-1:0] cand_valid;
  logic [DESC_W-1:0]  cand_data [SOURCES];
  logic [SOURCES-1:0] win;
  logic               out_valid;
  logic [DESC_W-1:0]  out_data;
  logic [2:0]         out_source;
  logic               skid_valid;
  logic [DESC_W-1:0]  skid_data;
  logic [2:0]         skid_source;
  logic               out_match;
  logic               skid_match;
  logic [2:0]         slice_need [SLICES];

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
  // accepted in the same cycle.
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
    logic [HELD_W-1:0] in_left;
    logic [HELD_W-1:0] hold_left;
    logic [HELD_W-1:0] head_left;
    logic              out_mine;
    logic              skid_mine;
    logic              in_match;
    logic              hold_match;

    // The pin entry moves to the hold entry unless it leaves at once, so it
    // is free for the next arrival whenever the slice still has a credit.
    assign move = in_valid & (hold_valid ? win[i] : ~win[i]);

    rsc_clock_gate u_in_gate (
      .clk     (clk),
      .en      (sl_desc_valid[i]),
      .test_en (test_en),
      .gclk    (in_clk)
    );

    always_ff @(posedge in_clk)
      in_data <= sl_desc_data[i*DESC_W +: DESC_W];

    rsc_clock_gate u_hold_gate (
      .clk     (clk),
      .en      (move),
      .test_en (test_en),
      .gclk    (hold_clk)
    );

    always_ff @(posedge hold_clk)
      hold_data <= in_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_valid   <= 1'b0;
        hold_valid <= 1'b0;
      end else begin
        in_valid   <= sl_desc_valid[i] | (in_valid & hold_valid & ~win[i]);
        hold_valid <= (hold_valid & ~win[i]) | move;
      end
    end

    always_comb begin
      in_left   = in_wait - HELD_W'((in_wait != '0) & beat_depart[i]);
      hold_left = hold_wait - HELD_W'((hold_wait != '0) & beat_depart[i]);
      head_left = hold_valid ? hold_left : in_left;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_wait   <= '0;
        hold_wait <= '0;
      end else begin
        in_wait   <= sl_desc_valid[i] ? held_next[i*HELD_W +: HELD_W] : in_left;
        hold_wait <= move ? in_left : hold_left;
      end
    end

    always_comb begin
      slice_data = hold_valid ? hold_data : in_data;
      slice_data[SLICE_BIT +: 2] = slice_data[SLICE_BIT +: 2] | 2'(i);
    end

    assign cand_valid[i] = (hold_valid | in_valid) & (head_left == '0) & ~cmp_hold;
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

  assign cand_valid[SLICES] = cans_valid;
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
  logic [2:0]        last_source;
  logic              found;
  logic [2:0]        win_source;
  logic [DESC_W-1:0] win_data;

  always_comb begin
    win        = '0;
    found      = 1'b0;
    win_source = '0;
    for (int k = 1; k <= SOURCES; k++) begin
      if (!found && !skid_valid && cand_valid[(int'(last_source) + k) % SOURCES]) begin
        win[(int'(last_source) + k) % SOURCES] = 1'b1;
        win_source = 3'((int'(last_source) + k) % SOURCES);
        found      = 1'b1;
      end
    end

    win_data = '0;
    for (int s = 0; s < SOURCES; s++)
      win_data = win_data | (cand_data[s] & {DESC_W{win[s]}});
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
  logic              load_out;
  logic              depart;
  logic              out_clk;
  logic              skid_clk;

  assign load_out = ~out_valid | desc_tready;
  assign depart   = desc_tvalid & desc_tready;

  rsc_clock_gate u_out_gate (
    .clk     (clk),
    .en      (load_out),
    .test_en (test_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data   <= skid_valid ? skid_data : win_data;
    out_source <= skid_valid ? skid_source : win_source;
  end

  rsc_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (found & ~load_out),
    .test_en (test_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data   <= win_data;
    skid_source <= win_source;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (load_out)
        out_valid <= skid_valid | found;
      skid_valid <= ~load_out & (skid_valid | found);
    end
  end

  // desc_tvalid falls with the synchronised reset, a cycle before its register clears
  assign desc_tdata  = out_data;
  assign desc_tvalid = out_valid & rst_n;

  always_comb begin
    for (int i = 0; i < SLICES; i++)
      desc_depart[i] = depart & (out_source == 3'(i));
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
