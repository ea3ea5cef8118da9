module macro_pair #(
  parameter bit SAME_READS = 1'b1
) (
  input  logic        started,
  input  logic [31:0] gold_dout,
  input  logic [31:0] mutant_dout,
  input  logic        gold_writing,
  input  logic        mutant_writing,
  input  logic        gold_reading,
  input  logic        mutant_reading,
  input  logic [72:0] gold_access,
  input  logic [72:0] mutant_access
);

  // the same macro powers up with the same output in both copies
  always_comb begin
    if (!started) begin
      assume (gold_dout == mutant_dout);
    end
  end

  // equal writes keep the contents equal
  always_comb begin
    assert (gold_writing == mutant_writing);
    if (gold_writing) begin
      assert (gold_access == mutant_access);
    end
  end

  // a word read by both copies at once comes from the same pins
  always_comb begin
    if (gold_reading && mutant_reading) begin
      assert (gold_access == mutant_access);
    end
  end

  if (SAME_READS) begin : g_reads
    always_comb begin
      assert (gold_reading == mutant_reading);
    end
  end

endmodule
