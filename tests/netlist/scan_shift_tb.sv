`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam int RING_CHAIN = 7;
  // bits shifted beyond a chain's length, all compared at scan_out
  localparam int EXTRA = 256;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire cand_ready, res_valid, ring_so, tdo;
  wire [143:0] res_data;

  // shift mode: resets released, the tap held in reset and off the chains
  spc dut (
    .clk(clk),
    .rst_n(1'b1),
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
    .ring_rst_n(1'b1),
    .ring_si(1'b0),
    .ring_so(ring_so),
    .ring_shift_en(1'b0),
    .ring_update(1'b0),
    .tck(1'b0),
    .trst_n(1'b0),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(tdo),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][$];
  logic observed [CHAINS][$];
  int passed = 0;
  int failed = 0;

  task automatic read_chains();
    string path;
    int file;
    int chain;
    int chain_length;
    int chain_inverted;
    int count = 0;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan shift: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan shift: cannot open %s", path);
    while ($fscanf(file, "%d %d %d\n", chain, chain_length, chain_inverted) == 3) begin
      if (chain < 0 || chain >= CHAINS || chain_length < 1 || length[chain] != 0)
        $fatal(1, "scan shift: bad line for chain %0d in %s", chain, path);
      length[chain] = chain_length;
      inverted[chain] = chain_inverted[0];
      count++;
    end
    $fclose(file);
    if (count != CHAINS)
      $fatal(1, "scan shift: %0d chains in %s, expected %0d", count, path, CHAINS);
  endtask

  // one 40 ns cycle of the selected clock, inputs applied while it is low
  task automatic cycle(input bit ring);
    #10;
    if (ring)
      ring_clk = 1'b1;
    else
      clk = 1'b1;
    #20;
    if (ring)
      ring_clk = 1'b0;
    else
      clk = 1'b0;
    #10;
  endtask

  task automatic shift(input bit ring);
    int shifts = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if ((chain == RING_CHAIN) == ring && length[chain] + EXTRA > shifts)
        shifts = length[chain] + EXTRA;

    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain].delete();
      observed[chain].delete();
      for (int index = 0; index < shifts; index++)
        pattern[chain].push_back($urandom_range(1));
    end

    // observed[n] is scan_out after n rising edges
    for (int chain = 0; chain < CHAINS; chain++)
      observed[chain].push_back(scan_out[chain]);
    for (int index = 0; index < shifts; index++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = ((chain == RING_CHAIN) == ring) ? pattern[chain][index] : 1'b0;
      cycle(ring);
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain].push_back(scan_out[chain]);
    end
    scan_in = '0;

    for (int chain = 0; chain < CHAINS; chain++)
      if ((chain == RING_CHAIN) == ring)
        judge(chain, shifts);
  endtask

  // the bit applied before edge k + 1 must leave after edge k + length
  function automatic bit arrives(input int chain, input int delay, input int shifts);
    for (int edge_count = delay; edge_count <= shifts; edge_count++)
      if (observed[chain][edge_count] !== (pattern[chain][edge_count - delay] ^ inverted[chain]))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void judge(input int chain, input int shifts);
    int found = -1;
    int wrong = 0;
    if (arrives(chain, length[chain], shifts)) begin
      passed++;
      $display("scan chain %0d: %0d bits arrived intact after exactly %0d shifts", chain,
               shifts - length[chain] + 1, length[chain]);
      return;
    end

    // the delay that does fit, if any, tells a short or long chain from a broken one
    failed++;
    for (int delay = 1; delay <= shifts - EXTRA / 2; delay++)
      if (arrives(chain, delay, shifts)) begin
        found = delay;
        break;
      end
    for (int edge_count = length[chain]; edge_count <= shifts; edge_count++)
      if (observed[chain][edge_count] !== (pattern[chain][edge_count - length[chain]] ^ inverted[chain]))
        wrong++;
    if (found < 0)
      $display("scan chain %0d: FAIL, length %0d expected, %0d of %0d bits wrong and no other length fits",
               chain, length[chain], wrong, shifts - length[chain] + 1);
    else
      $display("scan chain %0d: FAIL, length %0d expected, the pattern arrives after %0d shifts", chain,
               length[chain], found);
  endfunction

  initial begin
    read_chains();
    #100;
    shift(1'b0);
    shift(1'b1);
    $display("scan shift: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("scan shift: %0d chains failed", failed);
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "scan shift: watchdog");
  end

endmodule
