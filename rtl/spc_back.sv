module spc_back #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  spc_pkg::consts_t   consts,
  // verilator lint_on UNUSEDSIGNAL

  input  logic [1:0]         hs_u_we,
  input  logic [1:0][2:0]    hs_u_pos,
  input  logic [1:0][15:0]   hs_u_height,
  input  logic [1:0][7:0]    hs_u_size,
  input  logic [1:0][7:0]    hs_u_ref,
  input  logic [1:0]         hs_v_we,
  input  logic [1:0][2:0]    hs_v_pos,
  input  logic [1:0][15:0]   hs_v_height,
  input  logic [1:0][7:0]    hs_v_size,
  input  logic [1:0][7:0]    hs_v_ref,
  input  logic               hs_alloc,
  input  logic               hs_done,
  input  logic [11:0]        hs_id,
  input  logic [3:0]         hs_nu,
  input  logic [3:0]         hs_nv,
  output logic               hs_ready,

  output logic               idle,
  output logic               res_valid,
  output logic [143:0]       res_data
);

  localparam int GROUPS = (LANES + 3) / 4;
  localparam int U_PER_CYCLE = (LANES >= 8) ? LANES / 8 : 1;

  // height store and issue
  logic                         store_busy;
  logic                         issue_valid;
  logic                         issue_last;
  logic [11:0]                  issue_id;
  logic [LANES-1:0]             issue_pair_valid;
  logic [GROUPS-1:0][15:0]      issue_u_height;
  logic [GROUPS-1:0][3:0]       issue_u_size;
  logic [U_PER_CYCLE-1:0][7:0]  issue_u_ref;
  logic [LANES-1:0][15:0]       issue_v_height;
  logic [LANES-1:0][3:0]        issue_v_size;
  logic [LANES-1:0][7:0]        issue_v_ref;

  spc_height_store #(
    .LANES(LANES)
  ) u_store (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .hs_u_we         (hs_u_we),
    .hs_u_pos        (hs_u_pos),
    .hs_u_height     (hs_u_height),
    .hs_u_size       (hs_u_size),
    .hs_u_ref        (hs_u_ref),
    .hs_v_we         (hs_v_we),
    .hs_v_pos        (hs_v_pos),
    .hs_v_height     (hs_v_height),
    .hs_v_size       (hs_v_size),
    .hs_v_ref        (hs_v_ref),
    .hs_alloc        (hs_alloc),
    .hs_done         (hs_done),
    .hs_id           (hs_id),
    .hs_nu           (hs_nu),
    .hs_nv           (hs_nv),
    .hs_ready        (hs_ready),
    .busy            (store_busy),
    .issue_valid     (issue_valid),
    .issue_last      (issue_last),
    .issue_id        (issue_id),
    .issue_pair_valid(issue_pair_valid),
    .issue_u_height  (issue_u_height),
    .issue_u_size    (issue_u_size),
    .issue_u_ref     (issue_u_ref),
    .issue_v_height  (issue_v_height),
    .issue_v_size    (issue_v_size),
    .issue_v_ref     (issue_v_ref)
  );

  // pair lanes
  logic [LANES-1:0]        lane_valid;
  logic [LANES-1:0][23:0]  lane_score;
  logic [LANES-1:0][15:0]  lane_height;
  logic [LANES-1:0][7:0]   lane_v_ref;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    spc_pair_lane u_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .dmax      (consts.dmax),
      .ymin      (consts.ymin),
      .ymax      (consts.ymax),
      .weight    (consts.weight),
      .in_valid  (issue_pair_valid[k]),
      .u_height  (issue_u_height[k / 4]),
      .u_size    (issue_u_size[k / 4]),
      .v_height  (issue_v_height[k]),
      .v_size    (issue_v_size[k]),
      .v_ref     (issue_v_ref[k]),
      .out_valid (lane_valid[k]),
      .out_score (lane_score[k]),
      .out_height(lane_height[k]),
      .out_v_ref (lane_v_ref[k])
    );
  end

  // cycle flags beside the lanes
  logic [2:0]                        line_valid;
  logic [2:0]                        line_last;
  logic [2:0][11:0]                  line_id;
  logic [2:0][U_PER_CYCLE-1:0][7:0]  line_u_ref;
  logic                              line_clock;

  spc_clock_gate u_line_gate (
    .clk        (clk),
    .enable     (issue_valid | line_valid[0] | line_valid[1]),
    .test_enable(scan_en),
    .gated_clk  (line_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[1:0], issue_valid};
    end
  end

  always_ff @(posedge line_clock or negedge rst_n) begin
    if (!rst_n) begin
      line_last  <= '0;
      line_id    <= '0;
      line_u_ref <= '0;
    end else begin
      line_last  <= {line_last[1:0], issue_last};
      line_id    <= {line_id[1:0], issue_id};
      line_u_ref <= {line_u_ref[1:0], issue_u_ref};
    end
  end

  // sort of each cycle's pairs
  logic [LANES-1:0][31:0] lane_payload;

  for (genvar k = 0; k < LANES; k++) begin : g_payload
    localparam int SLOT = (k / 8 < U_PER_CYCLE) ? k / 8 : U_PER_CYCLE - 1;

    assign lane_payload[k] = {lane_height[k], line_u_ref[2][SLOT], lane_v_ref[k]};
  end

  logic             sort_busy;
  logic             sort_valid;
  logic [12:0]      sort_tag;
  logic [3:0]       sort_pair_valid;
  logic [3:0][23:0] sort_score;
  logic [3:0][31:0] sort_payload;

  spc_rank_sort #(
    .ENTRIES     (LANES),
    .PAYLOAD_BITS(32),
    .TAG_BITS    (13)
  ) u_sort (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (line_valid[2]),
    .in_tag        ({line_last[2], line_id[2]}),
    .in_pair_valid (lane_valid),
    .in_score      (lane_score),
    .in_payload    (lane_payload),
    .busy          (sort_busy),
    .out_valid     (sort_valid),
    .out_tag       (sort_tag),
    .out_pair_valid(sort_pair_valid),
    .out_score     (sort_score),
    .out_payload   (sort_payload)
  );

  // merge into the best four
  logic             sort_last;
  logic [11:0]      sort_id;
  logic [3:0]       merged_valid;
  logic [3:0][31:0] merged_payload;

  assign {sort_last, sort_id} = sort_tag;

  spc_rank_merge #(
    .PAYLOAD_BITS(32)
  ) u_merge (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (sort_valid),
    .in_last       (sort_last),
    .in_pair_valid (sort_pair_valid),
    .in_score      (sort_score),
    .in_payload    (sort_payload),
    .merged_valid  (merged_valid),
    .merged_payload(merged_payload)
  );

  // result
  spc_result u_result (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (sort_valid & sort_last),
    .in_id        (sort_id),
    .in_pair_valid(merged_valid),
    .in_payload   (merged_payload),
    .res_valid    (res_valid),
    .res_data     (res_data)
  );

  assign idle = ~(store_busy | issue_valid | (|line_valid) | sort_busy | res_valid);

endmodule
