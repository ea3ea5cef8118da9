module spc_convert (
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

  output logic [1:0][1:0]       hs_we,
  output logic [1:0][1:0][2:0]  hs_pos,
  output logic [1:0][1:0][15:0] hs_height,
  output logic [1:0][1:0][7:0]  hs_size,
  output logic [1:0][1:0][7:0]  hs_ref,
  output logic                  hs_done,
  output logic [11:0]           hs_id,
  output logic [1:0][3:0]       hs_count,

  output logic                  idle
);

  // places in the height store, in gather order
  logic [1:0][3:0]      kept;
  logic [1:0][1:0]      write_next;
  logic [1:0][1:0][2:0] place_next;
  logic [1:0][3:0]      total_next;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      logic [3:0] second;
      logic [3:0] total;

      second = kept[l] + {3'd0, beat_keep[l][0]};
      total  = second + {3'd0, beat_keep[l][1]};
      write_next[l][0] = beat_keep[l][0] && (kept[l] < 4'd8);
      write_next[l][1] = beat_keep[l][1] && (second < 4'd8);
      place_next[l][0] = kept[l][2:0];
      place_next[l][1] = second[2:0];
      total_next[l]    = (total > 4'd8) ? 4'd8 : total;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept <= '0;
    end else if (beat_valid) begin
      if (beat_last) begin
        kept <= '0;
      end else begin
        kept <= total_next;
      end
    end
  end

  // product stage
  logic                 product_valid;
  logic                 product_last;
  logic [11:0]          product_id;
  logic [1:0][1:0]      product_write;
  logic [1:0][1:0][2:0] product_place;
  logic [1:0][1:0][7:0] product_size;
  logic [1:0][1:0][7:0] product_ref;
  logic [1:0][3:0]      product_count;

  logic product_clk;
  logic height_clk;

  spc_clock_gate u_product_gate (
    .clk        (clk),
    .enable     (beat_valid),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  spc_clock_gate u_height_gate (
    .clk        (clk),
    .enable     (product_valid),
    .test_enable(scan_en),
    .gated_clk  (height_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= beat_valid;
    end
  end

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_last  <= 1'b0;
      product_id    <= '0;
      product_write <= '0;
      product_place <= '0;
      product_size  <= '0;
      product_ref   <= '0;
      product_count <= '0;
    end else begin
      product_last  <= beat_last;
      product_id    <= beat_id;
      product_write <= write_next;
      product_place <= place_next;
      product_size  <= beat_size;
      product_ref   <= beat_ref;
      product_count <= total_next;
    end
  end

  // four lanes, two per layer
  for (genvar l = 0; l < 2; l++) begin : g_layer
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      spc_convert_lane u_lane (
        .rst_n      (rst_n),
        .product_clk(product_clk),
        .height_clk (height_clk),
        .distance   (beat_distance[l][lane]),
        .gain       ((l == 0) ? gain_u : gain_v),
        .height     (hs_height[l][lane])
      );
    end
  end

  // height store writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hs_we   <= '0;
      hs_done <= 1'b0;
    end else begin
      hs_we   <= product_valid ? product_write : '0;
      hs_done <= product_valid && product_last;
    end
  end

  always_ff @(posedge height_clk or negedge rst_n) begin
    if (!rst_n) begin
      hs_pos   <= '0;
      hs_size  <= '0;
      hs_ref   <= '0;
      hs_id    <= '0;
      hs_count <= '0;
    end else begin
      hs_pos   <= product_place;
      hs_size  <= product_size;
      hs_ref   <= product_ref;
      hs_id    <= product_id;
      hs_count <= product_count;
    end
  end

  assign idle = !beat_valid && !product_valid && !hs_we[0][0] && !hs_we[0][1]
                && !hs_we[1][0] && !hs_we[1][1] && !hs_done;

endmodule
