module spc_ring (
  input  logic                          ring_clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          ring_si,
  output logic                          ring_so,
  input  logic                          ring_shift_en,
  input  logic                          ring_update,

  output logic [spc_pkg::RING_BITS-1:0] ring_data,
  output logic                          update_request,
  input  logic                          update_ack
);

  localparam int Bits = spc_pkg::RING_BITS;

  // acknowledge synchronizer
  logic ack_sync;

  spc_sync #(
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk  (ring_clk),
    .rst_n(rst_n),
    .d    (update_ack),
    .q    (ack_sync)
  );

  logic busy;

  assign busy = update_request | ack_sync;

  // update edge and request
  logic update_history;
  logic update_edge;

  assign update_edge = ring_update & ~update_history;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_history <= 1'b1;
      update_request <= 1'b0;
    end else begin
      update_history <= ring_update;
      if (update_request && ack_sync) begin
        update_request <= 1'b0;
      end else if (update_edge && !busy) begin
        update_request <= 1'b1;
      end
    end
  end

  // shift register
  logic shift;
  logic shift_clk;

  assign shift = ring_shift_en & ~busy;

  spc_clock_gate u_shift_gate (
    .clk        (ring_clk),
    .enable     (shift),
    .test_enable(scan_en),
    .gated_clk  (shift_clk)
  );

  // no reset on the data so that ring_rst_n keeps the contents
  always_ff @(posedge shift_clk) begin
    ring_data <= {ring_si, ring_data[Bits-1:1]};
  end

  assign ring_so = ring_data[0];

endmodule
