module spc_shadow (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [spc_pkg::RING_BITS-1:0] ring_data,
  input  logic                          update_request,
  output logic                          update_ack,

  output logic                          load_pending,
  input  logic                          shadow_load,

  output spc_pkg::consts_t              consts,
  output logic                          configured
);

  // request receiver
  logic request_sync;
  logic request_history;
  logic request_edge;

  spc_sync #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (update_request),
    .q    (request_sync)
  );

  assign request_edge = request_sync & ~request_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_history <= 1'b1;
      load_pending    <= 1'b0;
    end else begin
      request_history <= request_sync;
      if (request_edge) begin
        load_pending <= 1'b1;
      end else if (shadow_load) begin
        load_pending <= 1'b0;
      end
    end
  end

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

  // a request already high after reset is acknowledged without a load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_ack <= 1'b0;
    end else begin
      update_ack <= (request_sync & settle[1]) | (load_pending & ~shadow_load);
    end
  end

  // shadow registers
  logic shadow_clk;

  spc_clock_gate u_shadow_gate (
    .clk        (clk),
    .enable     (shadow_load),
    .test_enable(scan_en),
    .gated_clk  (shadow_clk)
  );

  // the ring is held static by the handshake while the load is pending
  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      consts <= '0;
    end else begin
      consts <= ring_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      configured <= 1'b0;
    end else if (shadow_load) begin
      configured <= 1'b1;
    end
  end

endmodule
