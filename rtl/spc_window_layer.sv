module spc_window_layer (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [15:0]           head_tag,
  input  logic signed [11:0]    head_slope,
  input  logic [15:0]           head_x,

  input  logic signed [15:0]    lever,
  input  logic signed [15:0]    win_lo,
  input  logic signed [15:0]    win_hi,
  input  logic [4:0][15:0]      bound,

  input  logic [7:0]            slot_used,
  input  logic [7:0]            slot_closed,
  input  logic [7:0]            slot_lost,
  input  logic [7:0][15:0]      slot_tag,
  input  logic [7:0]            slot_stale,
  input  logic [7:0][5:0][5:0]  slot_count,

  input  logic                  capture,
  input  logic                  capture_gather,

  output logic                  ready,
  output logic                  invalid,

  output logic [2:0]            region,
  output logic [5:0]            count_first,
  output logic [5:0]            count_second,
  output logic [15:0]           low,
  output logic [15:0]           high,
  output logic [16:0]           position
);

  function automatic logic newer(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] distance;
    distance = a - b;
    return (distance != 16'd0) && !distance[15];
  endfunction

  // event check
  logic [2:0]  slot;
  logic        tag_same;
  logic        tag_ahead;

  assign slot      = head_tag[2:0];
  assign tag_same  = !slot_stale[slot] && (slot_tag[slot] == head_tag);
  assign tag_ahead = !slot_stale[slot] && newer(slot_tag[slot], head_tag);

  // window multiply
  logic signed [27:0] product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready   <= 1'b0;
      invalid <= 1'b0;
      product <= '0;
    end else begin
      ready   <= slot_closed[slot] && tag_same;
      invalid <= (slot_lost[slot] && tag_same) || (slot_used[slot] && tag_ahead);
      product <= head_slope * lever;
    end
  end

  // window bounds
  logic signed [24:0] offset;
  logic [16:0]        projected;
  logic signed [24:0] window_low;
  logic signed [24:0] window_high;

  assign offset      = 25'(product >>> 6);
  assign projected   = {1'b0, head_x} + offset[16:0];
  assign window_low  = $signed({9'd0, head_x}) + offset + 25'(win_lo);
  assign window_high = $signed({9'd0, head_x}) + offset + 25'(win_hi);

  logic        empty_next;
  logic [15:0] low_next;
  logic [15:0] high_next;

  assign empty_next = (win_hi < win_lo) || window_high[24] || (window_low > 25'sd65535);

  always_comb begin
    if (window_low[24]) begin
      low_next = '0;
    end else begin
      low_next = window_low[15:0];
    end
    if (window_high > 25'sd65535) begin
      high_next = 16'hffff;
    end else begin
      high_next = window_high[15:0];
    end
  end

  // region select stage
  logic                 gather;
  logic                 empty;
  logic [5:0][5:0]      counts;

  logic capture_clk;

  spc_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      gather   <= 1'b0;
      empty    <= 1'b1;
      low      <= '0;
      high     <= '0;
      position <= '0;
      counts   <= '0;
    end else begin
      gather   <= capture_gather;
      empty    <= empty_next;
      low      <= low_next;
      high     <= high_next;
      position <= projected;
      counts   <= slot_count[slot];
    end
  end

  logic [2:0] region_high;

  spc_region_decode u_region_low (
    .channel(low),
    .bound  (bound),
    .region (region)
  );

  spc_region_decode u_region_high (
    .channel(high),
    .bound  (bound),
    .region (region_high)
  );

  always_comb begin
    count_first  = '0;
    count_second = '0;
    if (gather && !empty) begin
      count_first = counts[region];
      if ((region_high > region) && (region < 3'd5)) begin
        count_second = counts[region + 3'd1];
      end
    end
  end

endmodule
