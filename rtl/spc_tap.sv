module spc_tap (
  input  logic        tck,
  input  logic        rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic [13:0] mbist_select,
  output logic        bist_request,
  input  logic        bist_ack,

  input  logic [63:0] status_data,
  input  logic        status_request,
  output logic        status_ack
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] IrMbistCtrl   = 4'b1000;
  localparam logic [3:0] IrMbistStatus = 4'b1001;
  localparam logic [3:0] IrErrorStatus = 4'b1010;
  localparam logic [3:0] IrBypass      = 4'b1111;

  // state machine
  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  logic [3:0] ir_shift;
  logic [3:0] ir;

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      ir_shift <= '0;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // update and reset on the falling edge, as IEEE 1149.1 requires
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      ir <= IrBypass;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IrBypass;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // start sender
  logic ack_sync;
  logic link_busy;

  spc_sync #(
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk  (tck),
    .rst_n(rst_n),
    .d    (bist_ack),
    .q    (ack_sync)
  );

  assign link_busy = bist_request | ack_sync;

  // status receiver
  logic        request_sync;
  logic        request_history;
  logic [63:0] status_copy;

  spc_sync #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk  (tck),
    .rst_n(rst_n),
    .d    (status_request),
    .q    (request_sync)
  );

  // the synchronizer shows real samples two cycles after reset;
  // until then a request is not acknowledged, so no phantom acknowledge reaches the sender
  logic [1:0] settle;

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      request_history <= 1'b1;
      status_ack      <= 1'b0;
      status_copy     <= '0;
    end else begin
      request_history <= request_sync;
      status_ack      <= request_sync & settle[1];
      if (request_sync && !request_history) begin
        status_copy <= status_data;
      end
    end
  end

  // data registers
  logic [15:0] mbist_ctrl;
  logic [47:0] dr_shift;

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      dr_shift <= '0;
    end else begin
      case (state)
        CAPTURE_DR: begin
          case (ir)
            IrMbistCtrl:   dr_shift <= {32'b0, mbist_ctrl};
            IrMbistStatus: dr_shift <= {32'b0, status_copy[15:0]};
            IrErrorStatus: dr_shift <= status_copy[63:16];
            default:       dr_shift <= '0;
          endcase
        end
        SHIFT_DR: begin
          case (ir)
            IrMbistCtrl,
            IrMbistStatus: dr_shift[15:0] <= {tdi, dr_shift[15:1]};
            IrErrorStatus: dr_shift <= {tdi, dr_shift[47:1]};
            default:       dr_shift[0] <= tdi;
          endcase
        end
        default: ;
      endcase
    end
  end

  // MBIST_CTRL and the start request update on the falling edge in Update-DR
  logic mbist_update;

  assign mbist_update = (state == UPDATE_DR) && (ir == IrMbistCtrl) && !link_busy;

  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      bist_request <= 1'b0;
    end else if (bist_request && ack_sync) begin
      bist_request <= 1'b0;
    end else if (mbist_update) begin
      bist_request <= dr_shift[15];
    end
  end

  // no reset: the core may still be copying it when trst_n asserts
  always_ff @(negedge tck) begin
    if (mbist_update) begin
      mbist_ctrl <= dr_shift[15:0];
    end
  end

  assign mbist_select = mbist_ctrl[13:0];

  // test data out
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end
  end

endmodule
