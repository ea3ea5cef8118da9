module spc_result (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              in_valid,
  input  logic [11:0]       in_id,
  input  logic [3:0]        in_pair_valid,
  input  logic [3:0][31:0]  in_payload,

  output logic              res_valid,
  output logic [143:0]      res_data
);

  logic result_clock;

  spc_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (result_clock)
  );

  always_ff @(posedge result_clock or negedge rst_n) begin
    if (!rst_n) begin
      res_data <= '0;
    end else begin
      res_data <= {in_id,
                   in_pair_valid[3], in_payload[3],
                   in_pair_valid[2], in_payload[2],
                   in_pair_valid[1], in_payload[1],
                   in_pair_valid[0], in_payload[0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= in_valid;
    end
  end

endmodule
