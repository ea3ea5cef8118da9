`timescale 1ns/1ps

module svf_replay_tb #(
  parameter int COPIES = 1
);
  localparam logic [3:0] IR_STATUS = 4'b1001;
  localparam real TCK_NS = 100.0;

  logic [COPIES-1:0] clk = '0;
  logic [COPIES-1:0] rst_n = '0;
  wire ring_clk, ring_rst_n, ring_si, ring_so, ring_shift_en, ring_update;
  wire tck, trst_n, tms, tdi, tdo;

  // copy 0 takes the driver's tdi and ring_si, the last copy drives tdo and ring_so
  wire [COPIES:0] tap_chain;
  wire [COPIES:0] ring_chain;

  assign tap_chain[0] = tdi;
  assign tdo = tap_chain[COPIES];
  assign ring_chain[0] = ring_si;
  assign ring_so = ring_chain[COPIES];

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    wire cand_ready, res_valid;
    wire [143:0] res_data;
    wire [7:0] scan_out;

    spc dut (
      .clk(clk[copy]),
      .rst_n(rst_n[copy]),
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
      .ring_si(ring_chain[copy]),
      .ring_so(ring_chain[copy + 1]),
      .ring_shift_en(ring_shift_en),
      .ring_update(ring_update),
      .tck(tck),
      .trst_n(trst_n),
      .tms(tms),
      .tdi(tap_chain[copy]),
      .tdo(tap_chain[copy + 1]),
      .test_mode(1'b0),
      .scan_en(1'b0),
      .scan_in(8'h00),
      .scan_out(scan_out)
    );

    // The copies' clocks run at different phases, so that each BIST start
    // crosses into its core at a different point of the clock.
    initial begin
      #(1.3 + 0.9 * copy);
      forever #3.75 clk[copy] = ~clk[copy];
    end
  end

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
    string path;
    int errors;
    logic [63:0] status;
    logic [15:0] word;
    realtime start;

    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("svf=%s", path))
      $fatal(1, "svf replay: no +svf=FILE");
    if (COPIES < 1 || COPIES > 4)
      $fatal(1, "svf replay: %0d copies, 1 to 4 fit one status scan", COPIES);

    // cores and rings out of reset, the sequence resets the taps itself
    ring.pulse_reset(4);
    rst_n = '1;
    repeat (8)
      @(negedge clk[0]);

    // from a rising edge of tck, since every statement ends on one
    @(posedge tck);
    start = $realtime;
    jtag.run_svf(path, errors);
    $display("svf replay: %0d copies, the sequence played %0d tck cycles", COPIES,
             $rtoi(($realtime - start) / TCK_NS + 0.5));

    // every copy's status once more, to name the failing macros
    jtag.run_idle(25);
    jtag.ir_scan({COPIES{IR_STATUS}}, 4 * COPIES);
    jtag.dr_scan(64'h0, 16 * COPIES, status);
    for (int copy = 0; copy < COPIES; copy++) begin
      // the copy nearest tdo shifts out first
      word = status[16 * (COPIES - 1 - copy) +: 16];
      $display("[%0t] copy %0d MBIST_STATUS %h: done %b, fail_any %b, fail %b", $realtime, copy, word, word[15],
               word[14], word[13:0]);
      for (int macro = 0; macro < 14; macro++)
        if (word[macro] !== 1'b0)
          $display("svf replay: copy %0d macro %0d fail bit %b", copy, macro, word[macro]);
    end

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
