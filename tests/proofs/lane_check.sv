`ifndef CONVERT
`define CONVERT spc_convert
`endif

module lane_check (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [15:0]           gain_u,
  input  logic [15:0]           gain_v,
  input  logic                  beat_valid,
  input  logic                  beat_last,
  input  logic [11:0]           beat_id,
  input  logic [1:0][1:0]       beat_keep,
  input  logic [1:0][1:0][16:0] beat_distance,
  input  logic [1:0][1:0][7:0]  beat_size,
  input  logic [1:0][1:0][7:0]  beat_ref
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // rst_n is low from power-up through the first rising edge of clk
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // functional mode; with scan_en high the product stage also takes beats that are not valid
  always_comb begin
    assume (!scan_en);
  end

  logic [1:0][1:0] hs_we;

  `CONVERT u_convert (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .gain_u       (gain_u),
    .gain_v       (gain_v),
    .beat_valid   (beat_valid),
    .beat_last    (beat_last),
    .beat_id      (beat_id),
    .beat_keep    (beat_keep),
    .beat_distance(beat_distance),
    .beat_size    (beat_size),
    .beat_ref     (beat_ref),
    .hs_we        (hs_we),
    .hs_pos       (),
    .hs_height    (),
    .hs_size      (),
    .hs_ref       (),
    .hs_done      (),
    .hs_id        (),
    .hs_count     (),
    .idle         ()
  );

  // A lane's products are a function of the distance taken on product_clk, and its height a
  // function of the products taken on height_clk (spc_convert_lane). Flags on the same clocks
  // record whether the beat behind each stage was kept, so a written height whose flags are set
  // comes from a kept lane, whose distance the gather proof gives equal in both copies.
  logic [1:0][1:0] product_kept;
  logic [1:0][1:0] height_kept;

  always_ff @(posedge u_convert.product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_kept <= '0;
    end else begin
      product_kept <= beat_keep;
    end
  end

  always_ff @(posedge u_convert.height_clk or negedge rst_n) begin
    if (!rst_n) begin
      height_kept <= '0;
    end else begin
      height_kept <= product_kept;
    end
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (hs_we[l][lane]) begin
          assert (height_kept[l][lane]);
        end
      end
    end
  end

endmodule
