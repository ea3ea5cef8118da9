module spc_window (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic signed [15:0]    lever_u,
  input  logic signed [15:0]    lever_v,
  input  logic signed [15:0]    win_lo_u,
  input  logic signed [15:0]    win_hi_u,
  input  logic signed [15:0]    win_lo_v,
  input  logic signed [15:0]    win_hi_v,
  input  logic [4:0][15:0]      bound_u,
  input  logic [4:0][15:0]      bound_v,

  input  logic                  hold,
  input  logic                  bist_active,
  input  logic                  flush,

  input  logic                  head_valid,
  input  logic [39:0]           head_word,
  input  logic [15:0]           head_tag,
  output logic                  pop,

  input  logic [7:0]            u_slot_used,
  input  logic [7:0]            u_slot_closed,
  input  logic [7:0]            u_slot_lost,
  input  logic [7:0][15:0]      u_slot_tag,
  input  logic [7:0]            u_slot_stale,
  input  logic [7:0][5:0][5:0]  u_slot_count,
  input  logic [7:0]            u_slot_touch,
  input  logic [7:0]            v_slot_used,
  input  logic [7:0]            v_slot_closed,
  input  logic [7:0]            v_slot_lost,
  input  logic [7:0][15:0]      v_slot_tag,
  input  logic [7:0]            v_slot_stale,
  input  logic [7:0][5:0][5:0]  v_slot_count,
  input  logic [7:0]            v_slot_touch,

  output logic [7:0]            busy,

  input  logic                  hs_ready,
  output logic                  hs_alloc,

  input  logic                  load_ready,
  output logic                  load_valid,
  output logic [2:0]            load_slot,
  output logic [11:0]           load_id,
  output logic [1:0][2:0]       load_region,
  output logic [1:0][5:0]       load_count_first,
  output logic [1:0][5:0]       load_count_second,
  output logic [1:0][15:0]      load_low,
  output logic [1:0][15:0]      load_high,
  output logic [1:0][16:0]      load_position,

  output logic                  idle
);

  logic [2:0] head_slot;

  assign head_slot = head_tag[2:0];

  // The check registered in one cycle is used in the next only when neither
  // the head nor its slot in either layer changed on the edge between.
  logic checked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checked <= 1'b0;
    end else begin
      checked <= head_valid && !pop && !flush && !u_slot_touch[head_slot] && !v_slot_touch[head_slot];
    end
  end

  logic u_ready;
  logic u_invalid;
  logic v_ready;
  logic v_invalid;

  // pass
  logic stage_valid;
  logic stage_free;
  logic take;
  logic pass;

  assign stage_free = !stage_valid || load_ready;
  assign take       = checked && !hold && !bist_active && hs_ready && stage_free;
  assign pop        = take && (u_invalid || v_invalid || (u_ready && v_ready));
  assign pass       = pop && !u_invalid && !v_invalid;
  assign hs_alloc   = pop;

  spc_window_layer u_layer_u (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .head_tag      (head_tag),
    .head_slope    (head_word[27:16]),
    .head_x        (head_word[15:0]),
    .lever         (lever_u),
    .win_lo        (win_lo_u),
    .win_hi        (win_hi_u),
    .bound         (bound_u),
    .slot_used     (u_slot_used),
    .slot_closed   (u_slot_closed),
    .slot_lost     (u_slot_lost),
    .slot_tag      (u_slot_tag),
    .slot_stale    (u_slot_stale),
    .slot_count    (u_slot_count),
    .capture       (pop),
    .capture_gather(pass),
    .ready         (u_ready),
    .invalid       (u_invalid),
    .region        (load_region[0]),
    .count_first   (load_count_first[0]),
    .count_second  (load_count_second[0]),
    .low           (load_low[0]),
    .high          (load_high[0]),
    .position      (load_position[0])
  );

  spc_window_layer u_layer_v (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .head_tag      (head_tag),
    .head_slope    (head_word[27:16]),
    .head_x        (head_word[15:0]),
    .lever         (lever_v),
    .win_lo        (win_lo_v),
    .win_hi        (win_hi_v),
    .bound         (bound_v),
    .slot_used     (v_slot_used),
    .slot_closed   (v_slot_closed),
    .slot_lost     (v_slot_lost),
    .slot_tag      (v_slot_tag),
    .slot_stale    (v_slot_stale),
    .slot_count    (v_slot_count),
    .capture       (pop),
    .capture_gather(pass),
    .ready         (v_ready),
    .invalid       (v_invalid),
    .region        (load_region[1]),
    .count_first   (load_count_first[1]),
    .count_second  (load_count_second[1]),
    .low           (load_low[1]),
    .high          (load_high[1]),
    .position      (load_position[1])
  );

  // region select stage
  logic stage_gather;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid  <= 1'b0;
      stage_gather <= 1'b0;
      load_slot    <= '0;
      load_id      <= '0;
    end else begin
      if (pop) begin
        stage_valid  <= 1'b1;
        stage_gather <= pass;
        load_slot    <= head_slot;
        load_id      <= head_word[39:28];
      end else if (load_ready) begin
        stage_valid <= 1'b0;
      end
    end
  end

  assign load_valid = stage_valid;

  // slots read from the pass on, until the gather has them
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      busy[j] = (pass && (head_slot == 3'(j))) || (stage_valid && stage_gather && (load_slot == 3'(j)));
    end
  end

  assign idle = !stage_valid && !pop;

endmodule
