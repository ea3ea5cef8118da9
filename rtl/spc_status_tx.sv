module spc_status_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [15:0] bist_status,
  input  logic [15:0] u_dropped,
  input  logic [15:0] v_dropped,
  input  logic [15:0] cand_discarded,

  output logic [63:0] status_data,
  output logic        status_request,
  input  logic        status_ack
);

  logic ack_sync;

  spc_sync #(
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (status_ack),
    .q    (ack_sync)
  );

  logic capture;

  assign capture = ~status_request & ~ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_request <= 1'b0;
    end else if (capture) begin
      status_request <= 1'b1;
    end else if (ack_sync) begin
      status_request <= 1'b0;
    end
  end

  // holding register
  logic holding_clk;

  spc_clock_gate u_holding_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (holding_clk)
  );

  always_ff @(posedge holding_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_data <= '0;
    end else begin
      status_data <= {cand_discarded, v_dropped, u_dropped, bist_status};
    end
  end

endmodule
