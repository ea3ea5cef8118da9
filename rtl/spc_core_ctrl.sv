module spc_core_ctrl (
  input  logic clk,
  input  logic rst_n,

  input  logic load_pending,
  input  logic start_pending,
  input  logic front_idle,
  input  logic back_idle,
  input  logic run_end,

  output logic hold,
  output logic flush,
  output logic bist_active,
  output logic shadow_load,
  output logic bist_done
);

  // cycles of hold before the idle flags are trusted, counted from zero
  localparam logic [1:0] SettleLast = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    LOAD_WAIT,
    LOAD,
    BIST_WAIT,
    FLUSH,
    RUN,
    DONE
  } ctrl_state_t;

  ctrl_state_t state;
  logic [1:0]  settle;
  logic        settled;
  logic        empty;

  assign settled = (settle == SettleLast);
  assign empty   = front_idle & back_idle;

  // a shadow load seen together with a start is served first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state  <= IDLE;
      settle <= '0;
    end else begin
      if ((state == LOAD_WAIT || state == BIST_WAIT) && !settled) begin
        settle <= settle + 2'd1;
      end else if (state != LOAD_WAIT && state != BIST_WAIT) begin
        settle <= '0;
      end

      case (state)
        IDLE: begin
          if (load_pending) begin
            state <= LOAD_WAIT;
          end else if (start_pending) begin
            state <= BIST_WAIT;
          end
        end

        LOAD_WAIT: begin
          if (settled && empty) begin
            state <= LOAD;
          end
        end

        LOAD: begin
          state <= start_pending ? BIST_WAIT : IDLE;
        end

        BIST_WAIT: begin
          if (settled && empty) begin
            state <= FLUSH;
          end
        end

        FLUSH: begin
          state <= RUN;
        end

        RUN: begin
          if (run_end) begin
            state <= DONE;
          end
        end

        DONE: begin
          state <= load_pending ? LOAD_WAIT : IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign hold        = (state != IDLE);
  assign flush       = (state == FLUSH);
  assign bist_active = (state == RUN) || (state == DONE);
  assign shadow_load = (state == LOAD);
  assign bist_done   = (state == DONE);

endmodule
