module spc_bist (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [13:0] mbist_select,
  input  logic        start_request,
  output logic        start_ack,

  output logic        start_pending,
  input  logic        run,
  output logic        run_end,

  output logic        bist_en,
  output logic [13:0] bist_sel,
  output logic        bist_port,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_check,
  output logic        bist_expect,
  output logic        bist_clear,
  input  logic [13:0] bist_fail,

  output logic [15:0] status
);

  localparam int Macros = spc_pkg::MACROS;

  // wait lengths in cycles, counted from zero
  localparam logic [2:0] SetupLast   = 3'd7;
  localparam logic [2:0] ClearLast   = 3'd1;
  localparam logic [2:0] GapLast     = 3'd1;
  localparam logic [2:0] DrainLast   = 3'd3;
  localparam logic [2:0] DisableLast = 3'd3;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    CLEAR,
    MARCH,
    GAP,
    DRAIN,
    DISABLE,
    FINISH
  } bist_state_t;

  // start receiver
  logic request_sync;
  logic request_history;
  logic request_edge;

  spc_sync #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (start_request),
    .q    (request_sync)
  );

  assign request_edge = request_sync & ~request_history;

  bist_state_t       state;
  logic [Macros-1:0] select;
  logic              done;
  logic [Macros-1:0] fail;

  // the synchronizer shows real samples two cycles after reset;
  // until then a request is not acknowledged, so no phantom acknowledge reaches the sender
  logic [1:0] settle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // mbist_select is held static by the sender while the request is high
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_history <= 1'b1;
      start_pending   <= 1'b0;
      start_ack       <= 1'b0;
      select          <= '0;
      done            <= 1'b0;
      fail            <= '0;
    end else begin
      request_history <= request_sync;
      start_ack       <= (request_sync & settle[1]) | (start_pending & ~run_end);
      if (request_edge) begin
        start_pending <= 1'b1;
        select        <= mbist_select;
        done          <= 1'b0;
      end else if (run_end) begin
        start_pending <= 1'b0;
        done          <= 1'b1;
        fail          <= bist_fail & select;
      end
    end
  end

  assign status = {done, |fail, fail};

  // groups of macros
  function automatic logic [Macros-1:0] group_mask(input logic [1:0] group);
    case (group)
      2'd0:    group_mask = 14'h000F;
      2'd1:    group_mask = 14'h00F0;
      2'd2:    group_mask = 14'h0F00;
      default: group_mask = 14'h3000;
    endcase
  endfunction

  logic [3:0] group_used;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_used[g] = |(select & group_mask(2'(g)));
    end
  end

  // engine state
  logic [2:0] count;
  logic [1:0] group;
  logic       port;
  logic [2:0] element;
  logic [7:0] step;
  logic       second;

  logic       first_found;
  logic [1:0] first_group;
  logic       later_found;
  logic [1:0] later_group;

  always_comb begin
    first_found = 1'b0;
    first_group = 2'd0;
    later_found = 1'b0;
    later_group = 2'd0;
    for (int g = 3; g >= 0; g--) begin
      if (group_used[g]) begin
        first_found = 1'b1;
        first_group = 2'(g);
        if (2'(g) > group) begin
          later_found = 1'b1;
          later_group = 2'(g);
        end
      end
    end
  end

  // march c- elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  logic two_access;
  logic last_access;

  assign two_access  = (element != 3'd0) && (element != 3'd5);
  assign last_access = (step == 8'hFF) && (second || !two_access);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= IDLE;
      count   <= '0;
      group   <= '0;
      port    <= 1'b0;
      element <= '0;
      step    <= '0;
      second  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          count <= '0;
          if (run && start_pending) begin
            state <= SETUP;
          end
        end

        SETUP: begin
          count <= count + 3'd1;
          if (count == SetupLast) begin
            count <= '0;
            state <= CLEAR;
          end
        end

        // bist_en is high two cycles before the first access
        CLEAR: begin
          count   <= count + 3'd1;
          group   <= first_group;
          port    <= 1'b0;
          element <= '0;
          step    <= '0;
          second  <= 1'b0;
          if (count == ClearLast) begin
            count <= '0;
            state <= first_found ? MARCH : DRAIN;
          end
        end

        MARCH: begin
          if (two_access && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            step   <= step + 8'd1;
          end
          if (last_access) begin
            if (element == 3'd5) begin
              element <= '0;
              state   <= GAP;
            end else begin
              element <= element + 3'd1;
            end
          end
        end

        // port and select stay put until the last read has been captured
        GAP: begin
          count <= count + 3'd1;
          if (count == GapLast) begin
            count <= '0;
            if (!port) begin
              port  <= 1'b1;
              state <= MARCH;
            end else if (later_found) begin
              group <= later_group;
              port  <= 1'b0;
              state <= MARCH;
            end else begin
              state <= DRAIN;
            end
          end
        end

        DRAIN: begin
          count <= count + 3'd1;
          if (count == DrainLast) begin
            count <= '0;
            state <= DISABLE;
          end
        end

        DISABLE: begin
          count <= count + 3'd1;
          if (count == DisableLast) begin
            state <= FINISH;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign run_end = (state == FINISH);

  // bus decode
  logic       access;
  logic       write;
  logic       down;
  logic       value;
  logic [7:0] address;

  assign access  = (state == MARCH);
  assign write   = (element == 3'd0) || second;
  assign down    = (element == 3'd3) || (element == 3'd4);
  assign address = down ? ~step : step;

  // data and expected value of the current access
  always_comb begin
    case (element)
      3'd1, 3'd3: value = write;
      3'd2, 3'd4: value = ~write;
      default:    value = 1'b0;
    endcase
  end

  // registered bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en     <= 1'b0;
      bist_sel    <= '0;
      bist_port   <= 1'b0;
      bist_wen    <= 1'b0;
      bist_ren    <= 1'b0;
      bist_addr   <= '0;
      bist_data   <= 1'b0;
      bist_check  <= 1'b0;
      bist_expect <= 1'b0;
      bist_clear  <= 1'b0;
    end else begin
      bist_en     <= (state == CLEAR) || (state == MARCH) || (state == GAP) || (state == DRAIN);
      bist_sel    <= ((state == MARCH) || (state == GAP)) ? (select & group_mask(group)) : '0;
      bist_port   <= port;
      bist_wen    <= access & write;
      bist_ren    <= access & ~write;
      bist_addr   <= address;
      bist_data   <= value;
      bist_check  <= access & ~write;
      bist_expect <= value;
      bist_clear  <= (state == CLEAR) && (count == '0);
    end
  end

endmodule
