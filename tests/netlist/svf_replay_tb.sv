`timescale 1ns/1ps

module svf_replay_tb;
  localparam logic [3:0] IR_STATUS = 4'b1001;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  wire cand_ready, res_valid;
  wire [143:0] res_data;
  wire ring_clk, ring_rst_n, ring_si, ring_so, ring_shift_en, ring_update;
  wire tck, trst_n, tms, tdi, tdo;
  wire [7:0] scan_out;

  spc dut (
    .clk(clk),
    .rst_n(rst_n),
    .cand_valid(1'b0),
    .cand_ready(cand_ready),
    .cand_data(48'h0),
    .clus_u_valid(1'b0),
    .clus_u_data(32'h0),
    .clus_u_eoe(1'b0),
    .clus_v_valid(1'b0),
    .clus_v_data(32'h0),
    .clus_v_eoe(1'b0),
    .res_valid(res_valid),
    .res_data(res_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_si(ring_si),
    .ring_so(ring_so),
    .ring_shift_en(ring_shift_en),
    .ring_update(ring_update),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  spc_jtag_driver jtag (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo)
  );

  spc_ring_driver ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_si(ring_si),
    .ring_shift_en(ring_shift_en),
    .ring_update(ring_update),
    .ring_so(ring_so)
  );

  initial begin
    #1.3;
    forever #3.75 clk = ~clk;
  end

  initial begin
    string path;
    int errors;
    logic [63:0] status;

    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("svf=%s", path))
      $fatal(1, "svf replay: no +svf=FILE");

    // core and ring out of reset, the sequence resets the tap itself
    ring.pulse_reset(4);
    rst_n = 1'b1;
    repeat (8)
      @(negedge clk);

    jtag.run_svf(path, errors);

    // status once more, to name the failing macros
    jtag.run_idle(25);
    jtag.ir_scan(IR_STATUS);
    jtag.dr_scan(64'h0, 16, status);
    $display("[%0t] MBIST_STATUS %h: done %b, fail_any %b, fail %b", $realtime, status[15:0], status[15],
             status[14], status[13:0]);
    for (int macro = 0; macro < 14; macro++)
      if (status[macro] !== 1'b0)
        $display("svf replay: macro %0d fail bit %b", macro, status[macro]);

    $display("svf replay: %0d passed, %0d failed", errors == 0, errors != 0);
    if (errors != 0)
      $error("svf replay: %0d statements failed", errors);
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "svf replay: watchdog");
  end

endmodule
