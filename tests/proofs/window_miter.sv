module window_miter (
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
  input  logic                  hs_ready,
  input  logic                  load_ready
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

  // both copies on the same inputs
  typedef struct packed {
    logic                 pop;
    logic [7:0]           busy;
    logic                 hs_alloc;
    logic                 load_valid;
    logic [2:0]           load_slot;
    logic [11:0]          load_id;
    logic [1:0][2:0]      load_region;
    logic [1:0][5:0]      load_count_first;
    logic [1:0][5:0]      load_count_second;
    logic [1:0][15:0]     load_low;
    logic [1:0][15:0]     load_high;
    logic [1:0][16:0]     load_position;
    logic                 idle;
  } outputs_t;

  outputs_t gold;
  outputs_t mutant;

  spc_window u_gold (
    .*,
    .pop              (gold.pop),
    .busy             (gold.busy),
    .hs_alloc         (gold.hs_alloc),
    .load_valid       (gold.load_valid),
    .load_slot        (gold.load_slot),
    .load_id          (gold.load_id),
    .load_region      (gold.load_region),
    .load_count_first (gold.load_count_first),
    .load_count_second(gold.load_count_second),
    .load_low         (gold.load_low),
    .load_high        (gold.load_high),
    .load_position    (gold.load_position),
    .idle             (gold.idle)
  );

  spc_window_mutant u_mutant (
    .*,
    .pop              (mutant.pop),
    .busy             (mutant.busy),
    .hs_alloc         (mutant.hs_alloc),
    .load_valid       (mutant.load_valid),
    .load_slot        (mutant.load_slot),
    .load_id          (mutant.load_id),
    .load_region      (mutant.load_region),
    .load_count_first (mutant.load_count_first),
    .load_count_second(mutant.load_count_second),
    .load_low         (mutant.load_low),
    .load_high        (mutant.load_high),
    .load_position    (mutant.load_position),
    .idle             (mutant.idle)
  );

  // every output in every step
  always_comb begin
    assert (gold.pop == mutant.pop);
    assert (gold.busy == mutant.busy);
    assert (gold.hs_alloc == mutant.hs_alloc);
    assert (gold.load_valid == mutant.load_valid);
    assert (gold.load_slot == mutant.load_slot);
    assert (gold.load_id == mutant.load_id);
    assert (gold.load_region == mutant.load_region);
    assert (gold.load_count_first == mutant.load_count_first);
    assert (gold.load_count_second == mutant.load_count_second);
    assert (gold.load_low == mutant.load_low);
    assert (gold.load_high == mutant.load_high);
    assert (gold.load_position == mutant.load_position);
    assert (gold.idle == mutant.idle);
  end

endmodule
