module spc_convert_lane (
  input  logic               rst_n,
  input  logic               product_clk,
  input  logic               height_clk,

  input  logic signed [16:0] distance,
  input  logic [15:0]        gain,
  output logic signed [15:0] height
);

  // The gain is split into bytes: the upper product plus the lower product
  // shifted down by eight equals the full product shifted down by eight.
  logic signed [24:0] product_low;
  logic signed [24:0] product_high;

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low  <= '0;
      product_high <= '0;
    end else begin
      product_low  <= distance * $signed({1'b0, gain[7:0]});
      product_high <= distance * $signed({1'b0, gain[15:8]});
    end
  end

  logic signed [24:0] sum;

  assign sum = product_high + (product_low >>> 8);

  always_ff @(posedge height_clk or negedge rst_n) begin
    if (!rst_n) begin
      height <= '0;
    end else if (sum > 25'sd32767) begin
      height <= 16'sh7fff;
    end else if (sum < -25'sd32768) begin
      height <= 16'sh8000;
    end else begin
      height <= sum[15:0];
    end
  end

endmodule
