module spc_bank_array (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  bist_active,

  input  logic [1:0][5:0]       write_enable,
  input  logic [1:0][7:0]       write_addr,
  input  logic [1:0][31:0]      write_data,

  input  logic [1:0][5:0]       read_enable,
  input  logic [1:0][7:0]       read_addr,
  output logic [1:0][5:0][31:0] read_data,

  input  logic                  bist_en,
  input  logic [11:0]           bist_sel,
  input  logic                  bist_port,
  input  logic                  bist_wen,
  input  logic                  bist_ren,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_data,
  input  logic                  bist_check,
  input  logic                  bist_expect,
  input  logic                  bist_clear,
  output logic [11:0]           bist_fail
);

  // macro 6 * layer + region
  for (genvar l = 0; l < 2; l++) begin : g_layer
    for (genvar r = 0; r < 6; r++) begin : g_region
      spc_sram u_bank (
        .clk        (clk),
        .rst_n      (rst_n),
        .wr_en      (write_enable[l][r] && !bist_active),
        .wr_addr    (write_addr[l]),
        .wr_data    (write_data[l]),
        .rd_en      (read_enable[l][r] && !bist_active),
        .rd_addr    (read_addr[l]),
        .rd_data    (read_data[l][r]),
        .bist_en    (bist_en),
        .bist_sel   (bist_sel[6*l+r]),
        .bist_port  (bist_port),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_check (bist_check),
        .bist_expect(bist_expect),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail[6*l+r])
      );
    end
  end

endmodule
