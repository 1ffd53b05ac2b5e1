// ============================================================================
// rsc_slice_cfg.sv : slice copy of the global registers
// ============================================================================

module rsc_slice_cfg
  import rsc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  cfg_valid,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [CFG_DATA_W-1:0] cfg_data,

  output logic [13:0]           hold_us,
  output logic [5:0]            idle,
  output logic [2:0]            idle_shift,
  output logic [15:0]           byte_limit,
  output logic [5:0]            seg_limit,
  output logic                  coalesce_en,
  output logic                  flush_all
);

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------
  logic                  pin_valid;
  logic [CFG_ADDR_W-1:0] pin_addr;
  logic [CFG_DATA_W-1:0] pin_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pin_valid <= 1'b0;
    else
      pin_valid <= cfg_valid;
  end

  always_ff @(posedge clk) begin
    pin_addr <= cfg_addr;
    pin_data <= cfg_data;
  end

  // ---------------------------------------------------------------------------
  // Registers and flush command
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_us     <= HOLD_RESET;
      idle        <= IDLE_RESET;
      idle_shift  <= IDLE_SHIFT_RESET;
      byte_limit  <= BYTES_RESET;
      seg_limit   <= SEGS_RESET;
      coalesce_en <= CONTROL_RESET;
      flush_all   <= 1'b0;
    end else begin
      flush_all <= pin_valid && pin_addr == CFG_FLUSH_ALL;
      if (pin_valid) begin
        case (pin_addr)
          REG_HOLD:       hold_us     <= pin_data[13:0];
          REG_IDLE:       idle        <= pin_data[5:0];
          REG_IDLE_SHIFT: idle_shift  <= pin_data[2:0];
          REG_BYTES:      byte_limit  <= pin_data;
          REG_SEGS:       seg_limit   <= pin_data[5:0];
          REG_CONTROL:    coalesce_en <= pin_data[0];
          default:        ;
        endcase
      end
    end
  end

endmodule
