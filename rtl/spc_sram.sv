module spc_sram (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,

  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,

  input  logic        bist_en,
  input  logic        bist_sel,
  input  logic        bist_port,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  // pin registers
  logic        wr_en_q;
  logic [7:0]  wr_addr_q;
  logic [31:0] wr_data_q;
  logic        rd_en_q;
  logic [7:0]  rd_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en_q   <= 1'b0;
      wr_addr_q <= '0;
      wr_data_q <= '0;
      rd_en_q   <= 1'b0;
      rd_addr_q <= '0;
    end else begin
      wr_en_q   <= wr_en;
      wr_addr_q <= wr_addr;
      wr_data_q <= wr_data;
      rd_en_q   <= rd_en;
      rd_addr_q <= rd_addr;
    end
  end

  // local copy of the bist bus
  logic       bist_en_q;
  logic       bist_a_men_q;
  logic       bist_b_men_q;
  logic       bist_wen_q;
  logic       bist_ren_q;
  logic [7:0] bist_addr_q;
  logic       bist_data_q;
  logic       bist_port_q;
  logic       bist_check_q;
  logic       bist_expect_q;
  logic       bist_clear_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q     <= 1'b0;
      bist_a_men_q  <= 1'b0;
      bist_b_men_q  <= 1'b0;
      bist_wen_q    <= 1'b0;
      bist_ren_q    <= 1'b0;
      bist_addr_q   <= '0;
      bist_data_q   <= 1'b0;
      bist_port_q   <= 1'b0;
      bist_check_q  <= 1'b0;
      bist_expect_q <= 1'b0;
      bist_clear_q  <= 1'b0;
    end else begin
      bist_en_q     <= bist_en;
      bist_a_men_q  <= bist_sel & ~bist_port & (bist_wen | bist_ren);
      bist_b_men_q  <= bist_sel & bist_port & (bist_wen | bist_ren);
      bist_wen_q    <= bist_wen;
      bist_ren_q    <= bist_ren;
      bist_addr_q   <= bist_addr;
      bist_data_q   <= bist_data;
      bist_port_q   <= bist_port;
      bist_check_q  <= bist_sel & bist_check;
      bist_expect_q <= bist_expect;
      bist_clear_q  <= bist_clear;
    end
  end

  logic [31:0] a_dout;
  logic [31:0] b_dout;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (wr_en_q),
    .A_WEN      (wr_en_q),
    .A_REN      (1'b0),
    .A_ADDR     (wr_addr_q),
    .A_DIN      (wr_data_q),
    .A_DLY      (1'b1),
    .A_DOUT     (a_dout),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_en_q),
    .A_BIST_MEN (bist_a_men_q),
    .A_BIST_WEN (bist_wen_q),
    .A_BIST_REN (bist_ren_q),
    .A_BIST_ADDR(bist_addr_q),
    .A_BIST_DIN ({32{bist_data_q}}),
    .A_BIST_BM  ({32{1'b1}}),
    .B_CLK      (clk),
    .B_MEN      (rd_en_q),
    .B_WEN      (1'b0),
    .B_REN      (rd_en_q),
    .B_ADDR     (rd_addr_q),
    .B_DIN      ({32{1'b0}}),
    .B_DLY      (1'b1),
    .B_DOUT     (b_dout),
    .B_BM       ({32{1'b1}}),
    .B_BIST_CLK (clk),
    .B_BIST_EN  (bist_en_q),
    .B_BIST_MEN (bist_b_men_q),
    .B_BIST_WEN (bist_wen_q),
    .B_BIST_REN (bist_ren_q),
    .B_BIST_ADDR(bist_addr_q),
    .B_BIST_DIN ({32{bist_data_q}}),
    .B_BIST_BM  ({32{1'b1}})
  );

  // read capture beside the pins: nothing else in the access cycle
  logic        rd_valid_q;
  logic        bist_capture_q;
  logic        bist_expect_d;
  logic [31:0] bist_word_q;
  logic        bist_check_d;
  logic        bist_expect_dd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid_q <= 1'b0;
      rd_data    <= '0;
    end else begin
      rd_valid_q <= rd_en_q;
      if (rd_valid_q) begin
        rd_data <= b_dout;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_capture_q <= 1'b0;
      bist_expect_d  <= 1'b0;
      bist_check_d   <= 1'b0;
      bist_expect_dd <= 1'b0;
      bist_word_q    <= '0;
    end else begin
      bist_capture_q <= bist_check_q;
      bist_expect_d  <= bist_expect_q;
      bist_check_d   <= bist_capture_q;
      bist_expect_dd <= bist_expect_d;
      if (bist_capture_q) begin
        bist_word_q <= bist_port_q ? b_dout : a_dout;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear_q) begin
      bist_fail <= 1'b0;
    end else if (bist_check_d && (bist_word_q != {32{bist_expect_dd}})) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
