module convert_miter (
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
  input  logic [1:0][1:0][7:0]  beat_ref,
  input  logic [1:0][1:0][7:0]  other_size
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

`ifndef NO_KEEP
  // The gather proof gives equal fields in every lane that is kept. Here only the size differs
  // between the copies: the distance goes through the lanes' multipliers, whose two copies the
  // solvers cannot tie together in useful time, so the lane check covers the distance instead.
  for (genvar l = 0; l < 2; l++) begin : g_kept
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      always_comb begin
        if (beat_valid && beat_keep[l][lane]) begin
          assume (other_size[l][lane] == beat_size[l][lane]);
        end
      end
    end
  end
`endif

  typedef struct packed {
    logic [1:0][1:0]       hs_we;
    logic [1:0][1:0][2:0]  hs_pos;
    logic [1:0][1:0][15:0] hs_height;
    logic [1:0][1:0][7:0]  hs_size;
    logic [1:0][1:0][7:0]  hs_ref;
    logic                  hs_done;
    logic [11:0]           hs_id;
    logic [1:0][3:0]       hs_count;
    logic                  convert_idle;
  } copy_t;

  copy_t gold;
  copy_t other;

  spc_convert u_gold_convert (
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
    .hs_we        (gold.hs_we),
    .hs_pos       (gold.hs_pos),
    .hs_height    (gold.hs_height),
    .hs_size      (gold.hs_size),
    .hs_ref       (gold.hs_ref),
    .hs_done      (gold.hs_done),
    .hs_id        (gold.hs_id),
    .hs_count     (gold.hs_count),
    .idle         (gold.convert_idle)
  );

  spc_convert u_other_convert (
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
    .beat_size    (other_size),
    .beat_ref     (beat_ref),
    .hs_we        (other.hs_we),
    .hs_pos       (other.hs_pos),
    .hs_height    (other.hs_height),
    .hs_size      (other.hs_size),
    .hs_ref       (other.hs_ref),
    .hs_done      (other.hs_done),
    .hs_id        (other.hs_id),
    .hs_count     (other.hs_count),
    .idle         (other.convert_idle)
  );

  // the conversion's sizes may differ only in lanes that are not written
  for (genvar l = 0; l < 2; l++) begin : g_written
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      always_comb begin
        if (gold.hs_we[l][lane]) begin
          assert (gold.hs_size[l][lane] == other.hs_size[l][lane]);
        end
      end
    end
  end

  // internal state, proved like the outputs
  for (genvar l = 0; l < 2; l++) begin : g_product
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      always_comb begin
        if (u_gold_convert.product_write[l][lane]) begin
          assert (u_gold_convert.product_size[l][lane] == u_other_convert.product_size[l][lane]);
        end
      end
    end
  end

  always_comb begin
    assert (u_gold_convert.kept == u_other_convert.kept);
    assert (u_gold_convert.product_valid == u_other_convert.product_valid);
    assert (u_gold_convert.product_last == u_other_convert.product_last);
    assert (u_gold_convert.product_id == u_other_convert.product_id);
    assert (u_gold_convert.product_write == u_other_convert.product_write);
    assert (u_gold_convert.product_place == u_other_convert.product_place);
    assert (u_gold_convert.product_ref == u_other_convert.product_ref);
    assert (u_gold_convert.product_count == u_other_convert.product_count);
  end

  // every output of the conversion
  always_comb begin
    assert (gold.hs_we == other.hs_we);
    assert (gold.hs_height == other.hs_height);
    assert (gold.hs_pos == other.hs_pos);
    assert (gold.hs_ref == other.hs_ref);
    assert (gold.hs_done == other.hs_done);
    assert (gold.hs_id == other.hs_id);
    assert (gold.hs_count == other.hs_count);
    assert (gold.convert_idle == other.convert_idle);
  end

endmodule
