module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  sram_port port_a (
    .clk     (A_CLK),
    .men     (A_MEN),
    .wen     (A_WEN),
    .ren     (A_REN),
    .addr    (A_ADDR),
    .din     (A_DIN),
    .bm      (A_BM),
    .bist_clk(A_BIST_CLK),
    .bist_en (A_BIST_EN),
    .bist_men(A_BIST_MEN),
    .bist_wen(A_BIST_WEN),
    .bist_ren(A_BIST_REN),
    .bist_addr(A_BIST_ADDR),
    .bist_din(A_BIST_DIN),
    .bist_bm (A_BIST_BM),
    .dout    (A_DOUT)
  );

  sram_port port_b (
    .clk     (B_CLK),
    .men     (B_MEN),
    .wen     (B_WEN),
    .ren     (B_REN),
    .addr    (B_ADDR),
    .din     (B_DIN),
    .bm      (B_BM),
    .bist_clk(B_BIST_CLK),
    .bist_en (B_BIST_EN),
    .bist_men(B_BIST_MEN),
    .bist_wen(B_BIST_WEN),
    .bist_ren(B_BIST_REN),
    .bist_addr(B_BIST_ADDR),
    .bist_din(B_BIST_DIN),
    .bist_bm (B_BIST_BM),
    .dout    (B_DOUT)
  );

endmodule

// One port of the macro without its array. A read returns the word on fresh, which nothing
// drives here: the solver picks it, and the miter hands the original's word to the mutant's
// port as well, which is sound while both copies write the same words and read with the same
// pins whenever both read.
module sram_port (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  input  logic [31:0] bm,
  input  logic        bist_clk,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din,
  input  logic [31:0] bist_bm,
  output logic [31:0] dout
);

  // pins as the kit's model selects them
  logic        clock;
  logic        writing;
  logic        reading;
  logic [72:0] access;

  assign clock   = bist_en ? bist_clk : clk;
  assign writing = bist_en ? (bist_men && bist_wen) : (men && wen);
  assign reading = bist_en ? (bist_men && bist_ren) : (men && ren);
  assign access  = bist_en ? {bist_wen, bist_addr, bist_din, bist_bm} : {wen, addr, din, bm};

  wire [31:0] fresh;

  always_ff @(posedge clock) begin
    if (reading) begin
      dout <= fresh;
    end
  end

endmodule
