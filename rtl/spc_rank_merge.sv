module spc_rank_merge #(
  parameter int PAYLOAD_BITS = 32
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         in_valid,
  input  logic                         in_last,
  input  logic [3:0]                   in_pair_valid,
  input  logic [3:0][23:0]             in_score,
  input  logic [3:0][PAYLOAD_BITS-1:0] in_payload,

  output logic [3:0]                   merged_valid,
  output logic [3:0][PAYLOAD_BITS-1:0] merged_payload
);

  localparam int ENTRY_BITS = 25 + PAYLOAD_BITS;

  // running best four, sorted, cleared entries last
  logic [3:0][ENTRY_BITS-1:0] best;
  logic [3:0][ENTRY_BITS-1:0] candidate;
  logic [3:0][24:0]           best_key;
  logic [3:0][24:0]           candidate_key;

  for (genvar n = 0; n < 4; n++) begin : g_key
    assign candidate[n]     = {in_pair_valid[n], in_score[n], in_payload[n]};
    assign best_key[n]      = {~best[n][ENTRY_BITS-1], best[n][ENTRY_BITS-2 -: 24]};
    assign candidate_key[n] = {~in_pair_valid[n], in_score[n]};
  end

  // merge, the running best first on equal keys
  logic [3:0][3:0]            best_ahead;
  logic [3:0][3:0]            candidate_behind;
  logic [3:0][3:0]            best_shift;
  logic [3:0][3:0]            candidate_shift;
  logic [3:0][ENTRY_BITS-1:0] merged;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        best_ahead[a][b]       = best_key[a] <= candidate_key[b];
        candidate_behind[b][a] = best_ahead[a][b];
      end
    end
  end

  // both lists are sorted, so every row of best_ahead and of candidate_behind is a thermometer
  // code. Two neighbouring bits of a row then give how far its entry moves down, without a count.
  for (genvar n = 0; n < 4; n++) begin : g_shift
    assign best_shift[n]      = {~best_ahead[n][2:0], 1'b1} & best_ahead[n];
    assign candidate_shift[n] = {candidate_behind[n][2:0], 1'b1} & ~candidate_behind[n];
  end

  always_comb begin
    merged = '0;
    for (int r = 0; r < 4; r++) begin
      for (int n = 0; n <= r; n++) begin
        if (best_shift[n][r - n]) begin
          merged[r] = merged[r] | best[n];
        end
        if (candidate_shift[n][r - n]) begin
          merged[r] = merged[r] | candidate[n];
        end
      end
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_merged
    assign merged_valid[n]   = merged[n][ENTRY_BITS-1];
    assign merged_payload[n] = merged[n][PAYLOAD_BITS-1:0];
  end

  // the last cycle of a candidate leaves the best four cleared for the next
  logic best_clock;

  spc_clock_gate u_best_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (best_clock)
  );

  always_ff @(posedge best_clock or negedge rst_n) begin
    if (!rst_n) begin
      best <= '0;
    end else if (in_last) begin
      best <= '0;
    end else begin
      best <= merged;
    end
  end

endmodule
