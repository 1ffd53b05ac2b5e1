// ============================================================================
// rsc_ingress_crc.sv : CRC-32C of the flow key in two halves
// ============================================================================

module rsc_ingress_crc (
  input  logic [303:0] key,
  output logic [31:0]  low_part,
  output logic [31:0]  high_part
);

  localparam int          KEY_W  = 304;
  localparam int          HALF_W = KEY_W / 2;
  localparam logic [31:0] POLY   = 32'h82F63B78;

  // ---------------------------------------------------------------------------
  // Constant tables
  // ---------------------------------------------------------------------------

  // one register step with a zero data bit
  function automatic logic [31:0] step_zero(input logic [31:0] state);
    return (state >> 1) ^ (POLY & {32{state[0]}});
  endfunction

  // bit i of mask j is set when key bit i flips hash bit j
  function automatic logic [32*KEY_W-1:0] key_masks();
    logic [31:0]         column;
    logic [32*KEY_W-1:0] masks;
    masks  = '0;
    column = POLY;
    for (int i = KEY_W - 1; i >= 0; i--) begin
      for (int j = 0; j < 32; j++) begin
        masks[j*KEY_W + i] = column[j];
      end
      column = step_zero(column);
    end
    return masks;
  endfunction

  // CRC of an all-zero key, initial value and final inversion included
  function automatic logic [31:0] zero_key_crc();
    logic [31:0] state;
    state = '1;
    for (int i = 0; i < KEY_W; i++) begin
      state = step_zero(state);
    end
    return ~state;
  endfunction

  localparam logic [32*KEY_W-1:0] MASKS    = key_masks();
  localparam logic [31:0]         CONSTANT = zero_key_crc();

  // ---------------------------------------------------------------------------
  // XOR trees
  // ---------------------------------------------------------------------------
  // The CRC is linear in the key, so each half is reduced on its own and the
  // two parts are XORed a cycle later. The initial value and the final
  // inversion fold into one constant on the low part.
  for (genvar j = 0; j < 32; j++) begin : gen_bit
    assign low_part[j]  = (^(key[HALF_W-1:0] & MASKS[j*KEY_W +: HALF_W])) ^ CONSTANT[j];
    assign high_part[j] = ^(key[KEY_W-1:HALF_W] & MASKS[j*KEY_W + HALF_W +: HALF_W]);
  end

endmodule
