module spc_region_decode (
  input  logic [15:0]      channel,
  input  logic [4:0][15:0] bound,
  output logic [2:0]       region
);

  logic [4:0] above;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      above[k] = channel >= bound[k];
    end
  end

  // count of boundaries at or below the channel
  always_comb begin
    region = '0;
    for (int k = 0; k < 5; k++) begin
      region = region + {2'b00, above[k]};
    end
  end

endmodule
