module spc_rank_sort #(
  parameter int ENTRIES = 8,
  parameter int PAYLOAD_BITS = 32,
  parameter int TAG_BITS = 13
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic                                 in_valid,
  input  logic [TAG_BITS-1:0]                  in_tag,
  input  logic [ENTRIES-1:0]                   in_pair_valid,
  input  logic [ENTRIES-1:0][23:0]             in_score,
  input  logic [ENTRIES-1:0][PAYLOAD_BITS-1:0] in_payload,

  output logic                                 busy,
  output logic                                 out_valid,
  output logic [TAG_BITS-1:0]                  out_tag,
  output logic [3:0]                           out_pair_valid,
  output logic [3:0][23:0]                     out_score,
  output logic [3:0][PAYLOAD_BITS-1:0]         out_payload
);

  localparam int ENTRY_BITS = 25 + PAYLOAD_BITS;
  localparam int RANK_BITS = $clog2(ENTRIES + 4);
  localparam int PAIRS = (ENTRIES > 1) ? (ENTRIES * (ENTRIES - 1)) / 2 : 1;

  // place of the pair a < b in the packed order bits
  function automatic int pair(input int a, input int b);
    return a * ENTRIES - (a * (a + 1)) / 2 + b - a - 1;
  endfunction

  // rejected entries are cleared so that they all sort last with equal keys
  logic [ENTRIES-1:0][ENTRY_BITS-1:0] entry;
  logic [ENTRIES-1:0][24:0]           key;

  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    assign entry[k] = in_pair_valid[k] ? {1'b1, in_score[k], in_payload[k]} : '0;
    assign key[k]   = {~entry[k][ENTRY_BITS-1], entry[k][ENTRY_BITS-2 -: 24]};
  end

  // pairwise order, earlier lane first on equal keys
  logic [PAIRS-1:0] ahead;

  always_comb begin
    ahead = '0;
    for (int a = 0; a < ENTRIES; a++) begin
      for (int b = a + 1; b < ENTRIES; b++) begin
        ahead[pair(a, b)] = key[a] <= key[b];
      end
    end
  end

  // compare stage
  logic                               compare_clock;
  logic                               valid_a;
  logic [TAG_BITS-1:0]                tag_a;
  logic [ENTRIES-1:0][ENTRY_BITS-1:0] entry_a;
  logic [PAIRS-1:0]                   ahead_a;

  spc_clock_gate u_compare_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (compare_clock)
  );

  always_ff @(posedge compare_clock or negedge rst_n) begin
    if (!rst_n) begin
      tag_a   <= '0;
      entry_a <= '0;
      ahead_a <= '0;
    end else begin
      tag_a   <= in_tag;
      entry_a <= entry;
      ahead_a <= ahead;
    end
  end

  // rank count and select stage
  logic [ENTRIES-1:0][RANK_BITS-1:0] rank;
  logic [3:0][ENTRY_BITS-1:0]        chosen;
  logic                              select_clock;

  always_comb begin
    for (int b = 0; b < ENTRIES; b++) begin
      rank[b] = '0;
      for (int a = 0; a < b; a++) begin
        rank[b] = rank[b] + RANK_BITS'(ahead_a[pair(a, b)]);
      end
      for (int a = b + 1; a < ENTRIES; a++) begin
        rank[b] = rank[b] + {{(RANK_BITS - 1){1'b0}}, ~ahead_a[pair(b, a)]};
      end
    end

    chosen = '0;
    for (int r = 0; r < 4; r++) begin
      for (int k = 0; k < ENTRIES; k++) begin
        if (rank[k] == RANK_BITS'(r)) begin
          chosen[r] = chosen[r] | entry_a[k];
        end
      end
    end
  end

  spc_clock_gate u_select_gate (
    .clk        (clk),
    .enable     (valid_a),
    .test_enable(scan_en),
    .gated_clk  (select_clock)
  );

  always_ff @(posedge select_clock or negedge rst_n) begin
    if (!rst_n) begin
      out_tag        <= '0;
      out_pair_valid <= '0;
      out_score      <= '0;
      out_payload    <= '0;
    end else begin
      out_tag <= tag_a;
      for (int r = 0; r < 4; r++) begin
        out_pair_valid[r] <= chosen[r][ENTRY_BITS-1];
        out_score[r]      <= chosen[r][ENTRY_BITS-2 -: 24];
        out_payload[r]    <= chosen[r][PAYLOAD_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_a   <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_a   <= in_valid;
      out_valid <= valid_a;
    end
  end

  assign busy = valid_a | out_valid;

endmodule
