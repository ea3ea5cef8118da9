`timescale 1ns/1ps

module xcheck_tb;
  localparam int SIGNALS = 13;
  localparam logic [3:0] IR_STATUS = 4'b1001;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cand_valid = 1'b0;
  logic [47:0] cand_data = '0;
  logic clus_u_valid = 1'b0;
  logic clus_u_eoe = 1'b0;
  logic [31:0] clus_u_data = '0;
  logic clus_v_valid = 1'b0;
  logic clus_v_eoe = 1'b0;
  logic [31:0] clus_v_data = '0;
  wire cand_ready, res_valid;
  wire [143:0] res_data;
  wire ring_clk, ring_rst_n, ring_si, ring_so, ring_shift_en, ring_update;
  wire tck, trst_n, tms, tdi, tdo;
  wire [7:0] scan_out;

  spc dut (
    .clk(clk),
    .rst_n(rst_n),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_data(cand_data),
    .clus_u_valid(clus_u_valid),
    .clus_u_data(clus_u_data),
    .clus_u_eoe(clus_u_eoe),
    .clus_v_valid(clus_v_valid),
    .clus_v_data(clus_v_data),
    .clus_v_eoe(clus_v_eoe),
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

  // checks on every core cycle
  string names [SIGNALS] = '{"cand_ready", "res_valid", "ring_so", "tdo", "scan_out[0]", "scan_out[1]",
                             "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]",
                             "scan_out[7]", "res_data"};
  int unknown [SIGNALS];
  int checked [SIGNALS];
  bit checking = 1'b0;
  // The ring shift register has no reset, so ring_so and the ring chain's
  // scan output are judged only once a whole ring word has been shifted in.
  bit ring_written = 1'b0;
  int cycles_checked = 0;
  int results = 0;
  int unwritten = 0;
  int unwritten_so = 0;
  int unwritten_scan = 0;

  function automatic void sample(input int index, input logic [143:0] value);
    checked[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0)
        $display("[%0t] %s first unknown, value %h", $realtime, names[index], value);
      unknown[index]++;
    end
  endfunction

  always @(negedge clk)
    if (checking) begin
      cycles_checked++;
      sample(0, cand_ready);
      sample(1, res_valid);
      sample(3, tdo);
      for (int chain = 0; chain < 7; chain++)
        sample(4 + chain, scan_out[chain]);
      sample(12, res_data);
      if (ring_written) begin
        sample(2, ring_so);
        sample(11, scan_out[7]);
      end else begin
        unwritten++;
        unwritten_so += $isunknown(ring_so);
        unwritten_scan += $isunknown(scan_out[7]);
      end
      if (res_valid === 1'b1) begin
        results++;
        $display("[%0t] result %h", $realtime, res_data);
      end
    end

  task automatic cycles(input int count);
    repeat (count)
      @(negedge clk);
  endtask

  // constants from the ring map, widths of 16 bits unless given
  function automatic logic [463:0] ring_word();
    logic [463:0] word = '0;
    for (int k = 1; k <= 5; k++) begin
      word[16 * k - 16 +: 16] = 16'(10000 * k);
      word[80 + 16 * k - 16 +: 16] = 16'(10000 * k + 3000);
    end
    word[160 +: 16] = 16'(64);
    word[176 +: 16] = -16'sd64;
    word[192 +: 16] = -16'sd40;
    word[208 +: 16] = 16'(40);
    word[224 +: 16] = -16'sd40;
    word[240 +: 16] = 16'(40);
    word[256 +: 16] = 16'(256);
    word[272 +: 16] = 16'(256);
    word[288 +: 16] = 16'(70);
    word[304 +: 16] = -16'sd100;
    word[320 +: 16] = 16'(100);
    for (int n = 0; n < 16; n++)
      word[336 + 8 * n +: 8] = 8'(n + 1);
    return word;
  endfunction

  // one event on both streams, the end of event with the last cluster
  task automatic send_event(input logic [7:0] tag, input int clusters, input int channel);
    for (int index = 0; index < clusters || index == 0; index++) begin
      clus_u_valid = clusters > 0;
      clus_v_valid = clusters > 0;
      clus_u_eoe = index >= clusters - 1;
      clus_v_eoe = index >= clusters - 1;
      clus_u_data = {tag, 8'(1 + index), 16'(channel + 4 * index)};
      clus_v_data = {tag, 8'(2 + index), 16'(channel - 4 * index)};
      cycles(1);
    end
    clus_u_valid = 1'b0;
    clus_v_valid = 1'b0;
    clus_u_eoe = 1'b0;
    clus_v_eoe = 1'b0;
  endtask

  task automatic send_candidate(input logic [7:0] tag, input int x);
    int waited = 0;
    cand_data = {tag, 12'h5a5, 12'h000, 16'(x)};
    cand_valid = 1'b1;
    @(posedge clk);
    while (cand_ready !== 1'b1 && waited < 200) begin
      waited++;
      @(posedge clk);
    end
    @(negedge clk);
    cand_valid = 1'b0;
    if (waited >= 200)
      $display("xcheck: candidate not taken");
  endtask

  initial begin
    logic [63:0] status;
    int waited;
    int passed;
    int failed;

    $timeformat(-9, 1, " ns", 0);

    // every reset, each held past its minimum
    fork
      jtag.tap_reset();
      ring.pulse_reset(4);
    join
    cycles(4);
    rst_n = 1'b1;
    cycles(4);
    checking = 1'b1;
    cycles(200);

    // tap traffic on tdo
    jtag.ir_scan(IR_STATUS);
    jtag.dr_scan(64'h0, 16, status);
    $display("[%0t] MBIST_STATUS %h", $realtime, status[15:0]);

    // one ring update
    ring.shift_in(ring_word());
    ring_written = 1'b1;
    ring.update();
    waited = 0;
    while (cand_ready !== 1'b1 && waited < 200) begin
      waited++;
      cycles(1);
    end

    // one event and its candidate, after an end of event that ends drop mode
    if (cand_ready === 1'b1) begin
      send_event(8'd9, 0, 0);
      send_event(8'd10, 4, 5000);
      cycles(4);
      send_candidate(8'd10, 5000);
    end else begin
      $display("xcheck: cand_ready stays low after the ring update");
    end
    cycles(300);
    checking = 1'b0;

    $display("xcheck: %0d core cycles checked, %0d results", cycles_checked, results);
    for (int index = 0; index < SIGNALS; index++)
      $display("xcheck: %s: %0d samples, %0d unknown", names[index], checked[index], unknown[index]);
    $display("xcheck: before the ring was written, ring_so unknown on %0d of %0d cycles, scan_out[7] on %0d",
             unwritten_so, unwritten, unwritten_scan);
    passed = 0;
    failed = 0;
    for (int index = 0; index < SIGNALS; index++)
      if (unknown[index] == 0 && checked[index] > 0)
        passed++;
      else
        failed++;
    if (results == 1) begin
      passed++;
    end else begin
      failed++;
      $display("xcheck: %0d results seen, expected 1", results);
    end
    $display("xcheck: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("xcheck: %0d checks failed", failed);
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "xcheck: watchdog");
  end

endmodule
