module bank_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
`ifdef EXTRA_READS
  input  logic        extra_rd_en,
  input  logic        bist_active,
  input  logic [13:0] mbist_select,
  input  logic        start_request
`else
  input  logic [7:0]  other_rd_addr,
  input  logic        bist_en,
  input  logic        bist_sel,
  input  logic        bist_port,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear
`endif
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

  // one bank as the original gather drives it, one as the mutant does
  logic        mutant_rd_en;
  logic [7:0]  mutant_rd_addr;
  logic [31:0] gold_rd_data;
  logic [31:0] mutant_rd_data;
  logic        gold_bist_fail;
  logic        mutant_bist_fail;

`ifdef EXTRA_READS
  // The BIST engine is placed once, as in the core, and takes the original bank's result,
  // which the miter asserts equal to the other's.
  logic        bist_en;
  logic [13:0] bist_select;
  logic        bist_sel;
  logic        bist_port;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_check;
  logic        bist_expect;
  logic        bist_clear;

  spc_bist u_bist (
    .clk          (clk),
    .rst_n        (rst_n),
    .mbist_select (mbist_select),
    .start_request(start_request),
    .start_ack    (),
    .start_pending(),
    .run          (bist_active),
    .run_end      (),
    .bist_en      (bist_en),
    .bist_sel     (bist_select),
    .bist_port    (bist_port),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    ({13'd0, gold_bist_fail}),
    .status       ()
  );

  assign bist_sel = bist_select[0];

  // the mutant reads whenever the original does, and more often
  assign mutant_rd_en   = rd_en || extra_rd_en;
  assign mutant_rd_addr = rd_addr;

  // the bank array gates every read enable with bist_active
  always_comb begin
    if (bist_active) begin
      assume (!mutant_rd_en);
    end
  end

  // bist_active stays high from the start of a run until the engine ends it
  always_comb begin
    if (bist_en) begin
      assume (bist_active);
    end
  end
`else
  // the mutant's address may differ only while the bank does not read
  assign mutant_rd_en   = rd_en;
  assign mutant_rd_addr = other_rd_addr;

`ifndef ANY_ADDRESS
  always_comb begin
    if (rd_en) begin
      assume (other_rd_addr == rd_addr);
    end
  end
`endif
`endif

  spc_sram u_gold (
    .clk        (clk),
    .rst_n      (rst_n),
    .wr_en      (wr_en),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_data    (gold_rd_data),
    .bist_en    (bist_en),
    .bist_sel   (bist_sel),
    .bist_port  (bist_port),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_expect(bist_expect),
    .bist_clear (bist_clear),
    .bist_fail  (gold_bist_fail)
  );

  spc_sram u_mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .wr_en      (wr_en),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .rd_en      (mutant_rd_en),
    .rd_addr    (mutant_rd_addr),
    .rd_data    (mutant_rd_data),
    .bist_en    (bist_en),
    .bist_sel   (bist_sel),
    .bist_port  (bist_port),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_expect(bist_expect),
    .bist_clear (bist_clear),
    .bist_fail  (mutant_bist_fail)
  );

  // the macro in both banks, each read taking the same word
  assign u_mutant.u_macro.port_a.fresh = u_gold.u_macro.port_a.fresh;
  assign u_mutant.u_macro.port_b.fresh = u_gold.u_macro.port_b.fresh;

  macro_pair u_port_a (
    .started       (started),
    .gold_dout     (u_gold.u_macro.port_a.dout),
    .mutant_dout   (u_mutant.u_macro.port_a.dout),
    .gold_writing  (u_gold.u_macro.port_a.writing),
    .mutant_writing(u_mutant.u_macro.port_a.writing),
    .gold_reading  (u_gold.u_macro.port_a.reading),
    .mutant_reading(u_mutant.u_macro.port_a.reading),
    .gold_access   (u_gold.u_macro.port_a.access),
    .mutant_access (u_mutant.u_macro.port_a.access)
  );

`ifdef EXTRA_READS
  localparam bit SameReads = 1'b0;
`else
  localparam bit SameReads = 1'b1;
`endif

  macro_pair #(
    .SAME_READS(SameReads)
  ) u_port_b (
    .started       (started),
    .gold_dout     (u_gold.u_macro.port_b.dout),
    .mutant_dout   (u_mutant.u_macro.port_b.dout),
    .gold_writing  (u_gold.u_macro.port_b.writing),
    .mutant_writing(u_mutant.u_macro.port_b.writing),
    .gold_reading  (u_gold.u_macro.port_b.reading),
    .mutant_reading(u_mutant.u_macro.port_b.reading),
    .gold_access   (u_gold.u_macro.port_b.access),
    .mutant_access (u_mutant.u_macro.port_b.access)
  );

  always_comb begin
    assert (gold_bist_fail == mutant_bist_fail);
  end

`ifdef EXTRA_READS
  // read data agrees three edges after a read that both banks make, when the gather takes it
  logic [2:0] both_read = '0;

  always_ff @(posedge clk) begin
    both_read <= {both_read[1:0], rd_en};
  end

  always_comb begin
`ifndef ANY_WORD
    if (both_read[2]) begin
      assert (gold_rd_data == mutant_rd_data);
    end
`else
    assert (gold_rd_data == mutant_rd_data);
`endif
  end
`else
  always_comb begin
    assert (gold_rd_data == mutant_rd_data);
  end
`endif

endmodule
