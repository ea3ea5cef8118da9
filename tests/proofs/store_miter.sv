module store_miter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       hs_u_we,
  input  logic [1:0][2:0]  hs_u_pos,
  input  logic [1:0][15:0] hs_u_height,
  input  logic [1:0][7:0]  hs_u_size,
  input  logic [1:0][7:0]  hs_u_ref,
  input  logic [1:0]       hs_v_we,
  input  logic [1:0][2:0]  hs_v_pos,
  input  logic [1:0][15:0] hs_v_height,
  input  logic [1:0][7:0]  hs_v_size,
  input  logic [1:0][7:0]  hs_v_ref,
  input  logic             hs_alloc,
  input  logic             hs_done,
  input  logic [11:0]      hs_id,
  input  logic [3:0]       hs_nu,
  input  logic [3:0]       hs_nv,
  input  logic [1:0][15:0] other_u_height,
  input  logic [1:0][7:0]  other_u_size,
  input  logic [1:0][15:0] other_v_height,
  input  logic [1:0][7:0]  other_v_size
);

  // lanes of the height store under proof, 4 unless the run sets STORE_LANES
`ifndef STORE_LANES
`define STORE_LANES 4
`endif
  localparam int LANES = `STORE_LANES;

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

`ifndef NO_WRITE_ENABLE
  // the conversion proof and the lane check give equal heights and sizes in every lane written
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      if (hs_u_we[w]) begin
        assume (other_u_height[w] == hs_u_height[w]);
        assume (other_u_size[w] == hs_u_size[w]);
      end
      if (hs_v_we[w]) begin
        assume (other_v_height[w] == hs_v_height[w]);
        assume (other_v_size[w] == hs_v_size[w]);
      end
    end
  end
`endif

  typedef struct packed {
    logic             hs_ready;
    logic             busy;
    logic             issue_valid;
    logic             issue_last;
    logic [11:0]      issue_id;
    logic [LANES-1:0] issue_pair_valid;
    logic [0:0][15:0] issue_u_height;
    logic [0:0][3:0]  issue_u_size;
    logic [0:0][7:0]  issue_u_ref;
    logic [LANES-1:0][15:0] issue_v_height;
    logic [LANES-1:0][3:0] issue_v_size;
    logic [LANES-1:0][7:0] issue_v_ref;
  } copy_t;

  copy_t gold;
  copy_t other;

  spc_height_store #(
    .LANES(LANES)
  ) u_gold (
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
    .hs_ready        (gold.hs_ready),
    .busy            (gold.busy),
    .issue_valid     (gold.issue_valid),
    .issue_last      (gold.issue_last),
    .issue_id        (gold.issue_id),
    .issue_pair_valid(gold.issue_pair_valid),
    .issue_u_height  (gold.issue_u_height),
    .issue_u_size    (gold.issue_u_size),
    .issue_u_ref     (gold.issue_u_ref),
    .issue_v_height  (gold.issue_v_height),
    .issue_v_size    (gold.issue_v_size),
    .issue_v_ref     (gold.issue_v_ref)
  );

  spc_height_store #(
    .LANES(LANES)
  ) u_other (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .hs_u_we         (hs_u_we),
    .hs_u_pos        (hs_u_pos),
    .hs_u_height     (other_u_height),
    .hs_u_size       (other_u_size),
    .hs_u_ref        (hs_u_ref),
    .hs_v_we         (hs_v_we),
    .hs_v_pos        (hs_v_pos),
    .hs_v_height     (other_v_height),
    .hs_v_size       (other_v_size),
    .hs_v_ref        (hs_v_ref),
    .hs_alloc        (hs_alloc),
    .hs_done         (hs_done),
    .hs_id           (hs_id),
    .hs_nu           (hs_nu),
    .hs_nv           (hs_nv),
    .hs_ready        (other.hs_ready),
    .busy            (other.busy),
    .issue_valid     (other.issue_valid),
    .issue_last      (other.issue_last),
    .issue_id        (other.issue_id),
    .issue_pair_valid(other.issue_pair_valid),
    .issue_u_height  (other.issue_u_height),
    .issue_u_size    (other.issue_u_size),
    .issue_u_ref     (other.issue_u_ref),
    .issue_v_height  (other.issue_v_height),
    .issue_v_size    (other.issue_v_size),
    .issue_v_ref     (other.issue_v_ref)
  );

  // Internal state, proved like the outputs. The induction needs these, since a state that no
  // run reaches can hold different words in a buffer that is not scored yet.
  always_comb begin
    assert (u_gold.alloc_select == u_other.alloc_select);
    assert (u_gold.fill_select == u_other.fill_select);
    assert (u_gold.score_select == u_other.score_select);
    assert (u_gold.allocated == u_other.allocated);
    assert (u_gold.filled == u_other.filled);
    assert (u_gold.buffer_id == u_other.buffer_id);
    assert (u_gold.buffer_nu == u_other.buffer_nu);
    assert (u_gold.buffer_nv == u_other.buffer_nv);
    assert (u_gold.u_entry == u_other.u_entry);
    assert (u_gold.v_entry == u_other.v_entry);
    assert (u_gold.u_base == u_other.u_base);
    assert (u_gold.v_base == u_other.v_base);
  end

  // every output of the height store
  always_comb begin
    assert (gold.hs_ready == other.hs_ready);
    assert (gold.busy == other.busy);
    assert (gold.issue_valid == other.issue_valid);
    assert (gold.issue_last == other.issue_last);
    assert (gold.issue_id == other.issue_id);
    assert (gold.issue_pair_valid == other.issue_pair_valid);
    assert (gold.issue_u_height == other.issue_u_height);
    assert (gold.issue_u_size == other.issue_u_size);
    assert (gold.issue_u_ref == other.issue_u_ref);
    assert (gold.issue_v_height == other.issue_v_height);
    assert (gold.issue_v_size == other.issue_v_size);
    assert (gold.issue_v_ref == other.issue_v_ref);
  end

endmodule
