module spc_error_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [8:0]  amount,
  output logic [15:0] count
);

  logic [16:0] sum;

  assign sum = {1'b0, count} + {8'b0, amount};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (sum[16]) begin
      count <= 16'hffff;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
