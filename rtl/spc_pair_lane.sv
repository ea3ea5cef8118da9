module spc_pair_lane (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [15:0]         dmax,
  input  logic signed [15:0]  ymin,
  input  logic signed [15:0]  ymax,
  input  logic [15:0][7:0]    weight,

  input  logic                in_valid,
  input  logic signed [15:0]  u_height,
  input  logic [3:0]          u_size,
  input  logic signed [15:0]  v_height,
  input  logic [3:0]          v_size,
  input  logic [7:0]          v_ref,

  output logic                out_valid,
  output logic [23:0]         out_score,
  output logic signed [15:0]  out_height,
  output logic [7:0]          out_v_ref
);

  // mismatch, pair height and acceptance
  logic signed [16:0] difference;
  logic [15:0]        reverse;
  logic signed [16:0] total;
  logic [15:0]        mismatch;
  logic signed [15:0] height;
  logic [11:0]        clipped;
  logic [4:0]         size_sum;
  logic [3:0]         size_index;
  logic               accept;
  logic               take;

  assign difference = {u_height[15], u_height} - {v_height[15], v_height};
  assign reverse    = v_height - u_height;
  assign total      = {u_height[15], u_height} + {v_height[15], v_height};
  assign mismatch   = difference[16] ? reverse : difference[15:0];
  assign height     = 16'(total >>> 1);
  assign clipped    = (|mismatch[15:12]) ? 12'hfff : mismatch[11:0];
  assign size_sum   = {1'b0, u_size} + {1'b0, v_size};
  assign size_index = size_sum[4] ? 4'hf : size_sum[3:0];
  assign accept     = (mismatch <= dmax) && (height >= ymin) && (height <= ymax);
  assign take       = in_valid & accept;

  logic               mismatch_clock;
  logic               valid_1;
  logic [11:0]        clipped_1;
  logic [7:0]         weight_1;
  logic signed [15:0] height_1;
  logic [7:0]         v_ref_1;

  spc_clock_gate u_mismatch_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(scan_en),
    .gated_clk  (mismatch_clock)
  );

  always_ff @(posedge mismatch_clock or negedge rst_n) begin
    if (!rst_n) begin
      clipped_1 <= '0;
      weight_1  <= '0;
      height_1  <= '0;
      v_ref_1   <= '0;
    end else begin
      clipped_1 <= clipped;
      weight_1  <= weight[size_index];
      height_1  <= height;
      v_ref_1   <= v_ref;
    end
  end

  // square
  logic               square_clock;
  logic               valid_2;
  logic [23:0]        square_2;
  logic [7:0]         weight_2;
  logic signed [15:0] height_2;
  logic [7:0]         v_ref_2;

  spc_clock_gate u_square_gate (
    .clk        (clk),
    .enable     (valid_1),
    .test_enable(scan_en),
    .gated_clk  (square_clock)
  );

  always_ff @(posedge square_clock or negedge rst_n) begin
    if (!rst_n) begin
      square_2 <= '0;
      weight_2 <= '0;
      height_2 <= '0;
      v_ref_2  <= '0;
    end else begin
      square_2 <= {12'd0, clipped_1} * {12'd0, clipped_1};
      weight_2 <= weight_1;
      height_2 <= height_1;
      v_ref_2  <= v_ref_1;
    end
  end

  // weight and saturation
  logic        weight_clock;
  logic [31:0] product;
  logic [27:0] scaled;
  logic [23:0] score;

  assign product = {8'd0, square_2} * {24'd0, weight_2};
  assign scaled  = 28'(product >> 4);
  assign score   = (|scaled[27:24]) ? 24'hffffff : scaled[23:0];

  spc_clock_gate u_weight_gate (
    .clk        (clk),
    .enable     (valid_2),
    .test_enable(scan_en),
    .gated_clk  (weight_clock)
  );

  always_ff @(posedge weight_clock or negedge rst_n) begin
    if (!rst_n) begin
      out_score  <= '0;
      out_height <= '0;
      out_v_ref  <= '0;
    end else begin
      out_score  <= score;
      out_height <= height_2;
      out_v_ref  <= v_ref_2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1   <= 1'b0;
      valid_2   <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_1   <= take;
      valid_2   <= valid_1;
      out_valid <= valid_2;
    end
  end

endmodule
