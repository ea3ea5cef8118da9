module spc #(
  parameter int LANES = spc_pkg::LANES
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cand_valid,
  output logic         cand_ready,
  input  logic [47:0]  cand_data,

  input  logic         clus_u_valid,
  input  logic [31:0]  clus_u_data,
  input  logic         clus_u_eoe,
  input  logic         clus_v_valid,
  input  logic [31:0]  clus_v_data,
  input  logic         clus_v_eoe,

  output logic         res_valid,
  output logic [143:0] res_data,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_si,
  output logic         ring_so,
  input  logic         ring_shift_en,
  input  logic         ring_update,

  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  input  logic         test_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  // scan insertion rewires the chains
  assign scan_out = '0;

  // resets
  logic rst_core_n;
  logic rst_ring_n;
  logic rst_tap_n;

  spc_reset_sync u_rst_core (
    .clk      (clk),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_core_n)
  );

  spc_reset_sync u_rst_ring (
    .clk      (ring_clk),
    .rst_in_n (ring_rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_ring_n)
  );

  spc_reset_sync u_rst_tap (
    .clk      (tck),
    .rst_in_n (trst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_tap_n)
  );

  // register ring and shadow
  logic [spc_pkg::RING_BITS-1:0] ring_data;
  logic                          update_request;
  logic                          update_ack;
  logic                          load_pending;
  spc_pkg::consts_t              consts;
  logic                          configured;

  logic hold;
  logic flush;
  logic bist_active;
  logic shadow_load;
  logic bist_done;

  spc_ring u_ring (
    .ring_clk      (ring_clk),
    .rst_n         (rst_ring_n),
    .scan_en       (scan_en),
    .ring_si       (ring_si),
    .ring_so       (ring_so),
    .ring_shift_en (ring_shift_en),
    .ring_update   (ring_update),
    .ring_data     (ring_data),
    .update_request(update_request),
    .update_ack    (update_ack)
  );

  spc_shadow u_shadow (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .ring_data     (ring_data),
    .update_request(update_request),
    .update_ack    (update_ack),
    .load_pending  (load_pending),
    .shadow_load   (shadow_load),
    .consts        (consts),
    .configured    (configured)
  );

  // tap and status link
  logic [13:0] mbist_select;
  logic        start_request;
  logic        start_ack;
  logic [63:0] status_data;
  logic        status_request;
  logic        status_ack;
  logic [15:0] bist_status;
  logic [15:0] u_dropped;
  logic [15:0] v_dropped;
  logic [15:0] cand_discarded;

  spc_tap u_tap (
    .tck           (tck),
    .rst_n         (rst_tap_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .mbist_select  (mbist_select),
    .bist_request  (start_request),
    .bist_ack      (start_ack),
    .status_data   (status_data),
    .status_request(status_request),
    .status_ack    (status_ack)
  );

  spc_status_tx u_status (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .bist_status   (bist_status),
    .u_dropped     (u_dropped),
    .v_dropped     (v_dropped),
    .cand_discarded(cand_discarded),
    .status_data   (status_data),
    .status_request(status_request),
    .status_ack    (status_ack)
  );

  // memory bist
  logic        start_pending;
  logic        run_end;
  logic        bist_en;
  logic [13:0] bist_sel;
  logic        bist_port;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_check;
  logic        bist_expect;
  logic        bist_clear;
  logic [13:0] bist_fail;

  spc_bist u_bist (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .mbist_select (mbist_select),
    .start_request(start_request),
    .start_ack    (start_ack),
    .start_pending(start_pending),
    .run          (bist_active),
    .run_end      (run_end),
    .bist_en      (bist_en),
    .bist_sel     (bist_sel),
    .bist_port    (bist_port),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail),
    .status       (bist_status)
  );

  // sequencer
  logic front_idle;
  logic back_idle;

  spc_core_ctrl u_ctrl (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .load_pending (load_pending),
    .start_pending(start_pending),
    .front_idle   (front_idle),
    .back_idle    (back_idle),
    .run_end      (run_end),
    .hold         (hold),
    .flush        (flush),
    .bist_active  (bist_active),
    .shadow_load  (shadow_load),
    .bist_done    (bist_done)
  );

  // datapath
  logic [1:0]       hs_u_we;
  logic [1:0][2:0]  hs_u_pos;
  logic [1:0][15:0] hs_u_height;
  logic [1:0][7:0]  hs_u_size;
  logic [1:0][7:0]  hs_u_ref;
  logic [1:0]       hs_v_we;
  logic [1:0][2:0]  hs_v_pos;
  logic [1:0][15:0] hs_v_height;
  logic [1:0][7:0]  hs_v_size;
  logic [1:0][7:0]  hs_v_ref;
  logic             hs_alloc;
  logic             hs_done;
  logic [11:0]      hs_id;
  logic [3:0]       hs_nu;
  logic [3:0]       hs_nv;
  logic             hs_ready;

  spc_front u_front (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .cand_valid    (cand_valid),
    .cand_data     (cand_data),
    .cand_ready    (cand_ready),
    .clus_u_valid  (clus_u_valid),
    .clus_u_data   (clus_u_data),
    .clus_u_eoe    (clus_u_eoe),
    .clus_v_valid  (clus_v_valid),
    .clus_v_data   (clus_v_data),
    .clus_v_eoe    (clus_v_eoe),
    .consts        (consts),
    .configured    (configured),
    .hold          (hold),
    .flush         (flush),
    .bist_pending  (start_pending),
    .bist_active   (bist_active),
    .shadow_load   (shadow_load),
    .bist_done     (bist_done),
    .idle          (front_idle),
    .u_dropped     (u_dropped),
    .v_dropped     (v_dropped),
    .cand_discarded(cand_discarded),
    .hs_u_we       (hs_u_we),
    .hs_u_pos      (hs_u_pos),
    .hs_u_height   (hs_u_height),
    .hs_u_size     (hs_u_size),
    .hs_u_ref      (hs_u_ref),
    .hs_v_we       (hs_v_we),
    .hs_v_pos      (hs_v_pos),
    .hs_v_height   (hs_v_height),
    .hs_v_size     (hs_v_size),
    .hs_v_ref      (hs_v_ref),
    .hs_alloc      (hs_alloc),
    .hs_done       (hs_done),
    .hs_id         (hs_id),
    .hs_nu         (hs_nu),
    .hs_nv         (hs_nv),
    .hs_ready      (hs_ready),
    .bist_en       (bist_en),
    .bist_sel      (bist_sel),
    .bist_port     (bist_port),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail)
  );

  spc_back #(
    .LANES(LANES)
  ) u_back (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .consts     (consts),
    .hs_u_we    (hs_u_we),
    .hs_u_pos   (hs_u_pos),
    .hs_u_height(hs_u_height),
    .hs_u_size  (hs_u_size),
    .hs_u_ref   (hs_u_ref),
    .hs_v_we    (hs_v_we),
    .hs_v_pos   (hs_v_pos),
    .hs_v_height(hs_v_height),
    .hs_v_size  (hs_v_size),
    .hs_v_ref   (hs_v_ref),
    .hs_alloc   (hs_alloc),
    .hs_done    (hs_done),
    .hs_id      (hs_id),
    .hs_nu      (hs_nu),
    .hs_nv      (hs_nv),
    .hs_ready   (hs_ready),
    .idle       (back_idle),
    .res_valid  (res_valid),
    .res_data   (res_data)
  );

endmodule
