module gather_miter (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  load_valid,
  input  logic [2:0]            load_slot,
  input  logic [11:0]           load_id,
  input  logic [1:0][2:0]       load_region,
  input  logic [1:0][5:0]       load_count_first,
  input  logic [1:0][5:0]       load_count_second,
  input  logic [1:0][15:0]      load_low,
  input  logic [1:0][15:0]      load_high,
  input  logic [1:0][16:0]      load_position,
  input  logic [1:0][5:0][31:0] bank_data,
  input  logic [31:0]           mutant_bank_word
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

  // functional mode; with scan_en high every clock gate is open, and the delay line and the
  // compare stage take indexes and bank words between beats
  always_comb begin
    assume (!scan_en);
  end

  typedef struct packed {
    logic                  load_ready;
    logic [1:0][7:0]       busy;
    logic [1:0][5:0]       bank_re;
    logic [1:0][7:0]       bank_addr;
    logic [1:0][5:0][31:0] bank_data;
    logic                  beat_valid;
    logic                  beat_last;
    logic [11:0]           beat_id;
    logic [1:0][1:0]       beat_keep;
    logic [1:0][1:0][16:0] beat_distance;
    logic [1:0][1:0][7:0]  beat_size;
    logic [1:0][1:0][7:0]  beat_ref;
    logic                  idle;
  } copy_t;

  copy_t gold;
  copy_t mutant;

  assign gold.bank_data = bank_data;

`ifdef EXTRA_READS
  // Bank 4 of layer 1, which the mutant reads more often, gives the mutant its own word. Both
  // words are equal three edges after a read that both copies make (bank proof, extra reads).
  logic [2:0] both_read = '0;

  always_ff @(posedge clk) begin
    both_read <= {both_read[1:0], gold.bank_re[1][4] && mutant.bank_re[1][4]};
  end

  always_comb begin
    mutant.bank_data       = bank_data;
    mutant.bank_data[1][4] = mutant_bank_word;
    if (both_read[2]) begin
      assume (mutant_bank_word == bank_data[1][4]);
    end
  end
`else
  // equal enables and addresses give both copies the same words (bank proof, index)
  assign mutant.bank_data = bank_data;
`endif

  spc_gather u_gold (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .load_valid       (load_valid),
    .load_ready       (gold.load_ready),
    .load_slot        (load_slot),
    .load_id          (load_id),
    .load_region      (load_region),
    .load_count_first (load_count_first),
    .load_count_second(load_count_second),
    .load_low         (load_low),
    .load_high        (load_high),
    .load_position    (load_position),
    .busy             (gold.busy),
    .bank_re          (gold.bank_re),
    .bank_addr        (gold.bank_addr),
    .bank_data        (gold.bank_data),
    .beat_valid       (gold.beat_valid),
    .beat_last        (gold.beat_last),
    .beat_id          (gold.beat_id),
    .beat_keep        (gold.beat_keep),
    .beat_distance    (gold.beat_distance),
    .beat_size        (gold.beat_size),
    .beat_ref         (gold.beat_ref),
    .idle             (gold.idle)
  );

  spc_gather_mutant u_mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .load_valid       (load_valid),
    .load_ready       (mutant.load_ready),
    .load_slot        (load_slot),
    .load_id          (load_id),
    .load_region      (load_region),
    .load_count_first (load_count_first),
    .load_count_second(load_count_second),
    .load_low         (load_low),
    .load_high        (load_high),
    .load_position    (load_position),
    .busy             (mutant.busy),
    .bank_re          (mutant.bank_re),
    .bank_addr        (mutant.bank_addr),
    .bank_data        (mutant.bank_data),
    .beat_valid       (mutant.beat_valid),
    .beat_last        (mutant.beat_last),
    .beat_id          (mutant.beat_id),
    .beat_keep        (mutant.beat_keep),
    .beat_distance    (mutant.beat_distance),
    .beat_size        (mutant.beat_size),
    .beat_ref         (mutant.beat_ref),
    .idle             (mutant.idle)
  );

  // outputs that hold in every step
  always_comb begin
    assert (gold.load_ready == mutant.load_ready);
    assert (gold.busy == mutant.busy);
    assert (gold.beat_valid == mutant.beat_valid);
    assert (gold.beat_last == mutant.beat_last);
    assert (gold.beat_id == mutant.beat_id);
    assert (gold.beat_keep == mutant.beat_keep);
    assert (gold.beat_ref == mutant.beat_ref);
    assert (gold.idle == mutant.idle);
  end

`ifdef EXTRA_READS
  // the mutant reads bank 4 of layer 1 whenever the original does, at the same address
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int r = 0; r < 6; r++) begin
        if (l == 1 && r == 4) begin
          if (gold.bank_re[l][r]) begin
            assert (mutant.bank_re[l][r]);
          end
        end else begin
          assert (gold.bank_re[l][r] == mutant.bank_re[l][r]);
        end
      end
    end
    assert (gold.bank_addr == mutant.bank_addr);
  end

`ifndef EVERY_FIELD
  // a lane's distance and size count only where the lane is kept
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (gold.beat_keep[l][lane]) begin
          assert (gold.beat_distance[l][lane] == mutant.beat_distance[l][lane]);
          assert (gold.beat_size[l][lane] == mutant.beat_size[l][lane]);
        end
      end
    end
  end
`else
  always_comb begin
    assert (gold.beat_distance == mutant.beat_distance);
    assert (gold.beat_size == mutant.beat_size);
  end
`endif
`else
  // the address counts only with a read enable of its layer
  always_comb begin
    assert (gold.bank_re == mutant.bank_re);
    for (int l = 0; l < 2; l++) begin
      if (|gold.bank_re[l]) begin
        assert (gold.bank_addr[l] == mutant.bank_addr[l]);
      end
    end
    assert (gold.beat_distance == mutant.beat_distance);
    assert (gold.beat_size == mutant.beat_size);
  end
`endif

endmodule
