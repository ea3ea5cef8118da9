module sram_miter (
  input  logic        clk,
`ifdef RESET_SPAN
  input  logic        reset_start,
`else
  input  logic        rst_n,
`endif
  input  logic        test_mode,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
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
);

`ifdef RESET_SPAN
  // Test mode passes rst_n straight to the core, so a pulse that no clock edge meets would leave
  // the mutant's register as it was. The specification gives rst_n at least 4 clk cycles; here
  // rst_n stays low until the first rising edge after reset_start falls, which is one.
  logic rst_n;
  logic reset_hold;

  always_ff @(posedge clk or posedge reset_start) begin
    if (reset_start) begin
      reset_hold <= 1'b1;
    end else begin
      reset_hold <= 1'b0;
    end
  end

  assign rst_n = !(reset_start || reset_hold);
`endif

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

`ifndef TEST_MODE_FREE
  // functional mode, so the core reset comes through its synchronizer
  always_comb begin
    assume (!test_mode);
  end
`endif

  // one synchronizer feeds both copies, as in the core
  logic core_rst_n;

  spc_reset_sync u_reset (
    .clk      (clk),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  logic [31:0] gold_rd_data;
  logic [31:0] mutant_rd_data;
  logic        gold_bist_fail;
  logic        mutant_bist_fail;

  spc_sram u_gold (
    .*,
    .rst_n    (core_rst_n),
    .rd_data  (gold_rd_data),
    .bist_fail(gold_bist_fail)
  );

  spc_sram_mutant u_mutant (
    .*,
    .rst_n    (core_rst_n),
    .rd_data  (mutant_rd_data),
    .bist_fail(mutant_bist_fail)
  );

  // the macro in both copies, each read taking the same word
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

  macro_pair u_port_b (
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
    assert (gold_rd_data == mutant_rd_data);
    assert (gold_bist_fail == mutant_bist_fail);
  end

endmodule
