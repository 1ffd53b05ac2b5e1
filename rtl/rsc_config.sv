// ============================================================================
// rsc_config.sv : configuration requests, global registers and answers
// ============================================================================

module rsc_config
  import rsc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  creq_valid,
  input  logic [REQ_W-1:0]      creq_data,
  output logic                  creq_ready,

  output logic                  cans_valid,
  output logic [DESC_W-1:0]     cans_data,
  input  logic                  cans_ready,

  output logic                  cfg_valid,
  output logic [CFG_ADDR_W-1:0] cfg_addr,
  output logic [CFG_DATA_W-1:0] cfg_data,

  output logic                  mreq_valid,
  output logic                  mreq_write,
  output logic [QUEUE_W-1:0]    mreq_queue,
  output logic [31:0]           mreq_data,
  input  logic                  mreq_ready,
  input  logic                  mrsp_valid,
  input  logic [MOD_W-1:0]      mrsp_data
);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    QUEUE_REQUEST,
    QUEUE_WAIT,
    ANSWER
  } state_t;

  state_t state;

  // ---------------------------------------------------------------------------
  // Request decode
  // ---------------------------------------------------------------------------
  logic [3:0]  op;
  logic [15:0] address;
  logic [63:0] data;
  logic        accept;
  logic        register_op;
  logic        queue_op;
  logic        known_op;
  logic        address_ok;
  logic        command;
  logic [3:0]  status;

  assign op      = creq_data[REQ_OP +: 4];
  assign address = creq_data[REQ_ADDR +: 16];
  assign data    = creq_data[REQ_DATA +: 64];
  assign accept  = creq_valid & creq_ready;

  assign register_op = (op == OP_READ_REG) | (op == OP_WRITE_REG);
  assign queue_op    = (op == OP_READ_QUEUE) | (op == OP_WRITE_QUEUE);
  assign known_op    = register_op | queue_op | (op == OP_FLUSH_ALL);

  always_comb begin
    if (register_op) begin
      address_ok = address <= 16'(REG_CONTROL);
    end else if (queue_op) begin
      address_ok = address < 16'(QUEUES);
    end else begin
      address_ok = 1'b1;
    end
  end

  always_comb begin
    if (!known_op) begin
      status = STATUS_BAD_OP;
    end else if (!address_ok) begin
      status = STATUS_BAD_ADDR;
    end else begin
      status = STATUS_OK;
    end
  end

  // a register write or flush all goes out on cfg_
  assign command = known_op & address_ok & ((op == OP_WRITE_REG) | (op == OP_FLUSH_ALL));

  // ---------------------------------------------------------------------------
  // Global registers
  // ---------------------------------------------------------------------------
  logic [13:0] hold;
  logic [5:0]  idle;
  logic [2:0]  idle_shift;
  logic [15:0] bytes;
  logic [5:0]  segs;
  logic        control;
  logic [15:0] read_value;
  logic [15:0] write_value;

  // unused bits read as zero and are cut from the written value
  always_comb begin
    read_value  = '0;
    write_value = '0;
    case (address[3:0])
      REG_HOLD: begin
        read_value  = 16'(hold);
        write_value = 16'(data[13:0]);
      end
      REG_IDLE: begin
        read_value  = 16'(idle);
        write_value = 16'(data[5:0]);
      end
      REG_IDLE_SHIFT: begin
        read_value  = 16'(idle_shift);
        write_value = 16'(data[2:0]);
      end
      REG_BYTES: begin
        read_value  = bytes;
        write_value = data[15:0];
      end
      REG_SEGS: begin
        read_value  = 16'(segs);
        write_value = 16'(data[5:0]);
      end
      REG_CONTROL: begin
        read_value  = 16'(control);
        write_value = 16'(data[0]);
      end
      default: begin
        read_value  = '0;
        write_value = '0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold       <= HOLD_RESET;
      idle       <= IDLE_RESET;
      idle_shift <= IDLE_SHIFT_RESET;
      bytes      <= BYTES_RESET;
      segs       <= SEGS_RESET;
      control    <= CONTROL_RESET;
    end else if (accept && command && op == OP_WRITE_REG) begin
      case (address[3:0])
        REG_HOLD:       hold       <= write_value[13:0];
        REG_IDLE:       idle       <= write_value[5:0];
        REG_IDLE_SHIFT: idle_shift <= write_value[2:0];
        REG_BYTES:      bytes      <= write_value;
        REG_SEGS:       segs       <= write_value[5:0];
        REG_CONTROL:    control    <= write_value[0];
        default:        ;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  logic settle_count;

  // The answer to a command waits two cycles, until the command has passed
  // the top's cfg_ register and every slice's input register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      settle_count <= 1'b0;
      cfg_valid    <= 1'b0;
    end else begin
      cfg_valid <= accept & command;
      case (state)
        IDLE: begin
          if (accept) begin
            if (command) begin
              state        <= SETTLE;
              settle_count <= 1'b1;
            end else if (queue_op && address_ok) begin
              state <= QUEUE_REQUEST;
            end else begin
              state <= ANSWER;
            end
          end
        end
        SETTLE: begin
          settle_count <= 1'b0;
          if (!settle_count) begin
            state <= ANSWER;
          end
        end
        QUEUE_REQUEST: begin
          if (mreq_ready) begin
            state <= QUEUE_WAIT;
          end
        end
        QUEUE_WAIT: begin
          if (mrsp_valid) begin
            state <= ANSWER;
          end
        end
        ANSWER: begin
          if (cans_ready) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign creq_ready = state == IDLE;
  assign mreq_valid = state == QUEUE_REQUEST;
  assign cans_valid = state == ANSWER;

  // ---------------------------------------------------------------------------
  // Request and answer fields
  // ---------------------------------------------------------------------------
  logic [3:0]  answer_status;
  logic [7:0]  answer_tag;
  logic [15:0] answer_address;
  logic [63:0] answer_data;

  always_ff @(posedge clk) begin
    if (accept) begin
      answer_status  <= status;
      answer_tag     <= creq_data[REQ_TAG +: 8];
      answer_address <= address;
      answer_data    <= (op == OP_READ_REG && address_ok) ? 64'(read_value) : 64'd0;
      mreq_write     <= op == OP_WRITE_QUEUE;
      mreq_data      <= data[31:0];
      cfg_addr       <= (op == OP_FLUSH_ALL) ? CFG_FLUSH_ALL : address[3:0];
      cfg_data       <= (op == OP_FLUSH_ALL) ? 16'd0 : write_value;
    end else if (state == QUEUE_WAIT && mrsp_valid && !mreq_write) begin
      answer_data <= mrsp_data;
    end
  end

  assign mreq_queue = answer_address[QUEUE_W-1:0];

  always_comb begin
    cans_data                       = '0;
    cans_data[DSC_KIND +: 4]        = DESC_CONFIG;
    cans_data[DSC_STATUS +: 4]      = answer_status;
    cans_data[DSC_TAG +: 8]         = answer_tag;
    cans_data[DSC_CADDR +: 16]      = answer_address;
    cans_data[DSC_CDATA +: MOD_W]   = answer_data;
  end

endmodule
