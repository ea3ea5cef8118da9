`timescale 1ns/1ps

module spc_dense_tb;
  import spc_model::*;

  localparam int LANES = spc_pkg::LANES;
  localparam int LATENCY_LIMIT = 32 + 64 / LANES;
  localparam int INTERVAL = 16;

  // clocks and pins
  real period_ns = 7.5;
  logic clk = 0;
  logic rst_n = 0;
  logic cand_valid = 0;
  logic [47:0] cand_data = '0;
  logic [1:0] clus_valid = '0;
  logic [1:0] clus_eoe = '0;
  logic [31:0] clus_data [2] = '{32'h0, 32'h0};
  wire cand_ready;
  wire res_valid;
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
    .clus_u_valid(clus_valid[0]),
    .clus_u_data(clus_data[0]),
    .clus_u_eoe(clus_eoe[0]),
    .clus_v_valid(clus_valid[1]),
    .clus_v_data(clus_data[1]),
    .clus_v_eoe(clus_eoe[1]),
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
    void'($value$plusargs("period_ns=%f", period_ns));
    #1.3;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // bench state
  string test_name = "dense_one";
  int seed = 1;
  World worlds [$];
  bit model_on = 0;
  longint cycle = 0;
  int high_edges = 0;
  bit taken = 0;
  int offer_seq = 0;
  int offer_event = 0;
  longint accept_log [$];
  longint result_log [$];
  longint latency [$];
  string over_limit = "";

  function automatic void fail(string reason);
    $display("BENCH FAIL %s", reason);
    $error("test=%s failed", test_name);
    $finish;
  endfunction

  // results against every legal history
  function automatic void check_result();
    World keep [$];
    foreach (worlds[i])
      if (worlds[i].pending.size() > 0 && worlds[i].pending[0].full_ok && res_data === worlds[i].pending[0].full)
        keep.push_back(worlds[i]);
    if (keep.size() == 0) begin
      string text = $sformatf("cycle %0d: wrong result\n  seen     %s", cycle, result_text(res_data));
      foreach (worlds[i])
        if (worlds[i].pending.size() == 0)
          text = {text, "\n  expected no result"};
        else if (worlds[i].pending[0].full_ok)
          text = {text, $sformatf("\n  expected %s", result_text(worlds[i].pending[0].full))};
        else
          text = {text, "\n  expected a result with pairs, the event check still waits"};
      fail(text);
      return;
    end
    if (res_data[131:0] == '0)
      fail($sformatf("cycle %0d: result without pairs, the clusters were built to pair", cycle));
    foreach (keep[i])
      void'(keep[i].pending.pop_front());
    worlds = keep;
    latency.push_back(cycle - accept_log[result_log.size()]);
    result_log.push_back(cycle);
  endfunction

  function automatic void model_edge(bit accept);
    World next [$];
    bit valid [2];
    bit eoe [2];
    logic [31:0] data [2];
    if (res_valid === 1'b1)
      check_result();

    // the core ignores the first two edges after rst_n
    if (high_edges <= 2)
      return;
    for (int layer = 0; layer < 2; layer++) begin
      valid[layer] = clus_valid[layer];
      eoe[layer] = clus_eoe[layer];
      data[layer] = clus_data[layer];
    end
    foreach (worlds[i])
      worlds[i].step(valid, eoe, data, accept, cand_data, offer_seq, offer_event, cycle, next);
    worlds = next;
    if (accept)
      accept_log.push_back(cycle);
  endfunction

  always @(posedge clk) begin
    bit accept;
    cycle++;
    accept = cand_valid && cand_ready === 1'b1;
    if (!rst_n) begin
      high_edges = 0;
    end else begin
      high_edges++;
      if (accept)
        taken = 1;
      if (model_on)
        model_edge(accept);
    end
  end

  task automatic cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  // constants
  function automatic Consts dense_consts();
    Consts c = new;
    for (int layer = 0; layer < 2; layer++) begin
      c.bound[layer][0] = 0;
      for (int k = 1; k <= 5; k++)
        c.bound[layer][k] = 10000 * k;
      c.win_lo[layer] = -40;
      c.win_hi[layer] = 40;
      c.gain[layer] = 256;
    end
    c.lever[0] = 64;
    c.lever[1] = -64;
    c.dmax = 200;
    c.ymin = -200;
    c.ymax = 200;

    // A pair of two size-0 clusters scores 0 and would head the result, so a cluster kept past the
    // first eight shows in the refs.
    c.weight[0] = 0;
    for (int n = 1; n < 16; n++)
      c.weight[n] = 16 + 8 * n;
    return c;
  endfunction

  // Clusters of one layer for a window at position p, count[0] of them in the window's first region
  // and count[1] in the next. The first eight in read order have size 1 to 9, even heights in u and
  // odd ones in v, so every pair of them scores at least 1. The rest have size 0.
  function automatic void dense_layer(Consts c, int layer, int event_number, longint p, int count [2],
                                      ref logic [31:0] list [$]);
    int first = c.region(layer, int'(p + c.win_lo[layer]));
    longint low [2];
    longint high [2];
    logic [31:0] region_list [2][$];
    int position = 0;

    low[0] = p + c.win_lo[layer];
    high[0] = (first == 5) ? p + c.win_hi[layer] : c.bound[layer][first + 1] - 1;
    if (high[0] > p + c.win_hi[layer])
      high[0] = p + c.win_hi[layer];
    low[1] = high[0] + 1;
    high[1] = p + c.win_hi[layer];

    for (int index = 0; index < 32; index++)
      for (int r = 0; r < 2; r++) begin
        longint channel;
        logic [7:0] size;
        if (index >= count[r])
          continue;
        if (high[r] - low[r] < 1)
          fail($sformatf("layer %0d: no room in region %0d of the window", layer, first + r));
        channel = low[r] + $urandom_range(int'(high[r] - low[r]));
        size = 8'd0;
        if (position < 8) begin
          if (((channel - p) & 1) != layer)
            channel = (channel == high[r]) ? channel - 1 : channel + 1;
          size = 8'(1 + $urandom_range(8));
        end
        region_list[r].push_back({8'(event_number), size, 16'(channel)});
        position++;
      end

    // arrival order mixes the regions and keeps each region's own order
    while (region_list[0].size() > 0 || region_list[1].size() > 0) begin
      int r = (region_list[1].size() == 0) ? 0 : (region_list[0].size() == 0) ? 1 : $urandom_range(1);
      list.push_back(region_list[r].pop_front());
    end
  endfunction

  // cluster streams, one cluster a cycle, end of event with the last
  task automatic send_layer(int layer, int event_number, logic [31:0] list [$]);
    foreach (list[k]) begin
      clus_valid[layer] = 1;
      clus_eoe[layer] = (k == list.size() - 1);
      clus_data[layer] = list[k];
      @(negedge clk);
    end
    if (list.size() == 0) begin
      clus_eoe[layer] = 1;
      clus_data[layer] = {8'(event_number), 24'($urandom)};
      @(negedge clk);
    end
    clus_valid[layer] = 0;
    clus_eoe[layer] = 0;
    clus_data[layer] = $urandom;
  endtask

  task automatic send_event(int event_number, logic [31:0] u [$], logic [31:0] v [$]);
    fork
      send_layer(0, event_number, u);
      send_layer(1, event_number, v);
    join
  endtask

  // back-to-back candidates of one event
  task automatic offer(int event_number, int x [$]);
    foreach (x[k]) begin
      int n = 0;
      offer_seq++;
      offer_event = event_number;
      cand_valid = 1;
      cand_data = {8'(event_number), 12'(offer_seq), 12'(0), 16'(x[k])};
      taken = 0;
      do begin
        @(negedge clk);
        if (++n > 200)
          fail($sformatf("candidate %0d of event %0d not accepted in 200 cycles", offer_seq, event_number));
      end while (!taken);
    end
    cand_valid = 0;
    cand_data = {$urandom, $urandom};
  endtask

  task automatic wait_results(int count);
    int n = 0;
    while (result_log.size() < count) begin
      @(negedge clk);
      if (++n > 400)
        fail($sformatf("%0d of %0d results after 400 cycles", result_log.size(), count));
    end
    cycles(4);
    if (result_log.size() != count)
      fail($sformatf("%0d results, %0d candidates accepted", result_log.size(), count));
  endtask

  // reset, configuration and the end of drop mode
  task automatic start(Consts c, int event_number);
    logic [31:0] none [$];
    World w = new;
    rst_n = 0;
    fork
      jtag.tap_reset();
      ring.pulse_reset(4);
    join
    cycles(4);
    worlds = {w};
    model_on = 1;
    rst_n = 1;
    cycles(8);
    ring.shift_in(c.ring());
    ring.update();
    @(negedge clk);
    foreach (worlds[i])
      worlds[i].shadow_load(c);
    send_event(event_number, none, none);
    cycles(4);
  endtask

  // one candidate on an empty queue, its event closed on both layers
  task automatic latency_case(Consts c, int event_number, int x, int count [2], string name);
    logic [31:0] u [$];
    logic [31:0] v [$];
    int done = result_log.size();
    dense_layer(c, 0, event_number, c.project(0, x, 0), count, u);
    dense_layer(c, 1, event_number, c.project(1, x, 0), count, v);
    send_event(event_number, u, v);
    cycles(8);
    offer(event_number, {x});
    wait_results(done + 1);
    $display("FIGURE %s %0d", name, latency[done]);
    if (latency[done] > LATENCY_LIMIT)
      over_limit = {over_limit, $sformatf(" %s %0d", name, latency[done])};
  endtask

  function automatic void check_latency();
    if (over_limit != "")
      fail($sformatf("latency above %0d cycles at %0d lanes:%s", LATENCY_LIMIT, LANES, over_limit));
  endfunction

  // tests
  task automatic test_dense_one();
    Consts c = dense_consts();
    int e = 5000;
    int sizes [3] = '{8, 16, 32};
    start(c, e - 1);
    foreach (sizes[k])
      latency_case(c, e + k, 25000 + 200 * k, '{sizes[k], 0}, $sformatf("dense_latency_one_%0d", sizes[k]));
    check_latency();
  endtask

  // windows across the boundary at 30000, half the clusters on each side
  task automatic test_dense_two();
    Consts c = dense_consts();
    int e = 6000;
    int sizes [3] = '{8, 16, 32};
    start(c, e - 1);
    foreach (sizes[k])
      latency_case(c, e + k, 30000, '{sizes[k] / 2, sizes[k] / 2}, $sformatf("dense_latency_two_%0d", sizes[k]));
    check_latency();
  endtask

  // Sixteen clusters per layer 10 channels apart, list index i near 25000 + 10 i. The first
  // candidate's windows hold indices 0 to 7 and the second's 8 to 15.
  task automatic test_dense_interval();
    Consts c = dense_consts();
    int e = 7000;
    logic [31:0] u [$];
    logic [31:0] v [$];
    int spacing;
    start(c, e - 1);
    for (int index = 0; index < 16; index++) begin
      u.push_back({8'(e), 8'(1 + $urandom_range(8)), 16'(25000 + 10 * index + $urandom_range(3))});
      v.push_back({8'(e), 8'(1 + $urandom_range(8)), 16'(25000 + 10 * index + $urandom_range(3))});
    end
    send_event(e, u, v);
    cycles(8);
    offer(e, {25035, 25118});
    wait_results(2);
    if (accept_log[1] - accept_log[0] != 1)
      fail($sformatf("candidates accepted on cycles %0d and %0d, not back to back", accept_log[0], accept_log[1]));
    spacing = int'(result_log[1] - result_log[0]);
    $display("[%0t] latency %0d and %0d cycles", $realtime, latency[0], latency[1]);
    $display("FIGURE dense_interval %0d", spacing);
    if (spacing != INTERVAL)
      fail($sformatf("results %0d cycles apart at %0d lanes, %0d expected", spacing, LANES, INTERVAL));
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("[%0t] %s at %0d lanes", $realtime, test_name, LANES);
    case (test_name)
      "dense_one": test_dense_one();
      "dense_two": test_dense_two();
      "dense_interval": test_dense_interval();
      default: fail({"unknown test ", test_name});
    endcase
    cycles(10);
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #200us;
    fail("watchdog");
  end

endmodule
