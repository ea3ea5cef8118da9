module spc_front (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  cand_valid,
  input  logic [47:0]           cand_data,
  output logic                  cand_ready,

  input  logic                  clus_u_valid,
  input  logic [31:0]           clus_u_data,
  input  logic                  clus_u_eoe,
  input  logic                  clus_v_valid,
  input  logic [31:0]           clus_v_data,
  input  logic                  clus_v_eoe,

  input  spc_pkg::consts_t      consts,
  input  logic                  configured,
  input  logic                  hold,
  input  logic                  flush,
  input  logic                  bist_pending,
  input  logic                  bist_active,
  input  logic                  shadow_load,
  input  logic                  bist_done,
  output logic                  idle,

  output logic [15:0]           u_dropped,
  output logic [15:0]           v_dropped,
  output logic [15:0]           cand_discarded,

  output logic [1:0]            hs_u_we,
  output logic [1:0][2:0]       hs_u_pos,
  output logic [1:0][15:0]      hs_u_height,
  output logic [1:0][7:0]       hs_u_size,
  output logic [1:0][7:0]       hs_u_ref,
  output logic [1:0]            hs_v_we,
  output logic [1:0][2:0]       hs_v_pos,
  output logic [1:0][15:0]      hs_v_height,
  output logic [1:0][7:0]       hs_v_size,
  output logic [1:0][7:0]       hs_v_ref,
  output logic                  hs_alloc,
  output logic                  hs_done,
  output logic [11:0]           hs_id,
  output logic [3:0]            hs_nu,
  output logic [3:0]            hs_nv,
  input  logic                  hs_ready,

  input  logic                  bist_en,
  input  logic [13:0]           bist_sel,
  input  logic                  bist_port,
  input  logic                  bist_wen,
  input  logic                  bist_ren,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_data,
  input  logic                  bist_check,
  input  logic                  bist_expect,
  input  logic                  bist_clear,
  output logic [13:0]           bist_fail
);

  // input registers
  logic        cand_valid_q;
  logic [47:0] cand_data_q;
  logic        clus_u_valid_q;
  logic [31:0] clus_u_data_q;
  logic        clus_u_eoe_q;
  logic        clus_v_valid_q;
  logic [31:0] clus_v_data_q;
  logic        clus_v_eoe_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid_q   <= 1'b0;
      cand_data_q    <= '0;
      clus_u_valid_q <= 1'b0;
      clus_u_data_q  <= '0;
      clus_u_eoe_q   <= 1'b0;
      clus_v_valid_q <= 1'b0;
      clus_v_data_q  <= '0;
      clus_v_eoe_q   <= 1'b0;
    end else begin
      cand_valid_q   <= cand_valid;
      cand_data_q    <= cand_data;
      clus_u_valid_q <= clus_u_valid;
      clus_u_data_q  <= clus_u_data;
      clus_u_eoe_q   <= clus_u_eoe;
      clus_v_valid_q <= clus_v_valid;
      clus_v_data_q  <= clus_v_data;
      clus_v_eoe_q   <= clus_v_eoe;
    end
  end

  // tag extension
  logic        accept;
  logic [15:0] u_tag;
  logic [15:0] v_tag;
  logic [15:0] cand_tag;
  logic [2:0]  newest_block;

  spc_tag_extend u_tag_extend (
    .clk          (clk),
    .rst_n        (rst_n),
    .u_present    (clus_u_valid_q || clus_u_eoe_q),
    .u_tag        (clus_u_data_q[31:24]),
    .v_present    (clus_v_valid_q || clus_v_eoe_q),
    .v_tag        (clus_v_data_q[31:24]),
    .cand_present (accept),
    .cand_tag     (cand_data_q[47:40]),
    .u_extended   (u_tag),
    .v_extended   (v_tag),
    .cand_extended(cand_tag),
    .newest_block (newest_block)
  );

  // loaders
  logic [1:0][5:0]            write_enable;
  logic [1:0][7:0]            write_addr;
  logic [1:0][31:0]           write_data;
  logic [1:0][7:0]            slot_used;
  logic [1:0][7:0]            slot_closed;
  logic [1:0][7:0]            slot_lost;
  logic [1:0][7:0][15:0]      slot_tag;
  logic [1:0][7:0]            slot_stale;
  logic [1:0][7:0][5:0][5:0]  slot_count;
  logic [1:0][7:0]            slot_touch;
  logic [1:0][7:0]            busy;
  logic [1:0]                 dropped;

  spc_loader u_loader_u (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cluster_valid(clus_u_valid_q),
    .cluster_eoe  (clus_u_eoe_q),
    .cluster_word (clus_u_data_q),
    .cluster_tag  (u_tag),
    .bound        (consts.bound_u),
    .newest_block (newest_block),
    .configured   (configured),
    .bist_pending (bist_pending),
    .bist_active  (bist_active),
    .shadow_load  (shadow_load),
    .bist_done    (bist_done),
    .busy         (busy[0]),
    .bank_we      (write_enable[0]),
    .bank_addr    (write_addr[0]),
    .bank_data    (write_data[0]),
    .slot_used    (slot_used[0]),
    .slot_closed  (slot_closed[0]),
    .slot_lost    (slot_lost[0]),
    .slot_tag     (slot_tag[0]),
    .slot_stale   (slot_stale[0]),
    .slot_count   (slot_count[0]),
    .slot_touch   (slot_touch[0]),
    .dropped      (dropped[0])
  );

  spc_loader u_loader_v (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cluster_valid(clus_v_valid_q),
    .cluster_eoe  (clus_v_eoe_q),
    .cluster_word (clus_v_data_q),
    .cluster_tag  (v_tag),
    .bound        (consts.bound_v),
    .newest_block (newest_block),
    .configured   (configured),
    .bist_pending (bist_pending),
    .bist_active  (bist_active),
    .shadow_load  (shadow_load),
    .bist_done    (bist_done),
    .busy         (busy[1]),
    .bank_we      (write_enable[1]),
    .bank_addr    (write_addr[1]),
    .bank_data    (write_data[1]),
    .slot_used    (slot_used[1]),
    .slot_closed  (slot_closed[1]),
    .slot_lost    (slot_lost[1]),
    .slot_tag     (slot_tag[1]),
    .slot_stale   (slot_stale[1]),
    .slot_count   (slot_count[1]),
    .slot_touch   (slot_touch[1]),
    .dropped      (dropped[1])
  );

  // cluster banks
  logic [1:0][5:0]       read_enable;
  logic [1:0][7:0]       read_addr;
  logic [1:0][5:0][31:0] read_data;

  spc_bank_array u_banks (
    .clk         (clk),
    .rst_n       (rst_n),
    .bist_active (bist_active),
    .write_enable(write_enable),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .read_enable (read_enable),
    .read_addr   (read_addr),
    .read_data   (read_data),
    .bist_en     (bist_en),
    .bist_sel    (bist_sel[11:0]),
    .bist_port   (bist_port),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[11:0])
  );

  // candidate queue
  logic        pop;
  logic        head_valid;
  logic [47:0] head_word;
  logic [15:0] head_tag;
  logic [8:0]  discarded;
  logic        queue_idle;

  spc_cand_queue u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .configured (configured),
    .hold       (hold),
    .bist_active(bist_active),
    .flush      (flush),
    .cand_valid (cand_valid_q),
    .cand_word  (cand_data_q),
    .cand_tag   (cand_tag),
    .accept     (accept),
    .cand_ready (cand_ready),
    .pop        (pop),
    .head_valid (head_valid),
    .head_word  (head_word),
    .head_tag   (head_tag),
    .discarded  (discarded),
    .idle       (queue_idle),
    .bist_en    (bist_en),
    .bist_sel   (bist_sel[13:12]),
    .bist_port  (bist_port),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_expect(bist_expect),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[13:12])
  );

  // event check, windows and region select
  logic [7:0]       window_busy;
  logic             load_valid;
  logic             load_ready;
  logic [2:0]       load_slot;
  logic [11:0]      load_id;
  logic [1:0][2:0]  load_region;
  logic [1:0][5:0]  load_count_first;
  logic [1:0][5:0]  load_count_second;
  logic [1:0][15:0] load_low;
  logic [1:0][15:0] load_high;
  logic [1:0][16:0] load_position;
  logic             window_idle;

  spc_window u_window (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .lever_u          (consts.lever_u),
    .lever_v          (consts.lever_v),
    .win_lo_u         (consts.win_lo_u),
    .win_hi_u         (consts.win_hi_u),
    .win_lo_v         (consts.win_lo_v),
    .win_hi_v         (consts.win_hi_v),
    .bound_u          (consts.bound_u),
    .bound_v          (consts.bound_v),
    .hold             (hold),
    .bist_active      (bist_active),
    .flush            (flush),
    .head_valid       (head_valid),
    .head_word        (head_word[39:0]),
    .head_tag         (head_tag),
    .pop              (pop),
    .u_slot_used      (slot_used[0]),
    .u_slot_closed    (slot_closed[0]),
    .u_slot_lost      (slot_lost[0]),
    .u_slot_tag       (slot_tag[0]),
    .u_slot_stale     (slot_stale[0]),
    .u_slot_count     (slot_count[0]),
    .u_slot_touch     (slot_touch[0]),
    .v_slot_used      (slot_used[1]),
    .v_slot_closed    (slot_closed[1]),
    .v_slot_lost      (slot_lost[1]),
    .v_slot_tag       (slot_tag[1]),
    .v_slot_stale     (slot_stale[1]),
    .v_slot_count     (slot_count[1]),
    .v_slot_touch     (slot_touch[1]),
    .busy             (window_busy),
    .hs_ready         (hs_ready),
    .hs_alloc         (hs_alloc),
    .load_ready       (load_ready),
    .load_valid       (load_valid),
    .load_slot        (load_slot),
    .load_id          (load_id),
    .load_region      (load_region),
    .load_count_first (load_count_first),
    .load_count_second(load_count_second),
    .load_low         (load_low),
    .load_high        (load_high),
    .load_position    (load_position),
    .idle             (window_idle)
  );

  // gather
  logic [1:0][7:0]       gather_busy;
  logic                  beat_valid;
  logic                  beat_last;
  logic [11:0]           beat_id;
  logic [1:0][1:0]       beat_keep;
  logic [1:0][1:0][16:0] beat_distance;
  logic [1:0][1:0][7:0]  beat_size;
  logic [1:0][1:0][7:0]  beat_ref;
  logic                  gather_idle;

  spc_gather u_gather (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .load_valid       (load_valid),
    .load_ready       (load_ready),
    .load_slot        (load_slot),
    .load_id          (load_id),
    .load_region      (load_region),
    .load_count_first (load_count_first),
    .load_count_second(load_count_second),
    .load_low         (load_low),
    .load_high        (load_high),
    .load_position    (load_position),
    .busy             (gather_busy),
    .bank_re          (read_enable),
    .bank_addr        (read_addr),
    .bank_data        (read_data),
    .beat_valid       (beat_valid),
    .beat_last        (beat_last),
    .beat_id          (beat_id),
    .beat_keep        (beat_keep),
    .beat_distance    (beat_distance),
    .beat_size        (beat_size),
    .beat_ref         (beat_ref),
    .idle             (gather_idle)
  );

  assign busy[0] = window_busy | gather_busy[0];
  assign busy[1] = window_busy | gather_busy[1];

  // conversion
  logic [1:0][1:0]       hs_we;
  logic [1:0][1:0][2:0]  hs_pos;
  logic [1:0][1:0][15:0] hs_height;
  logic [1:0][1:0][7:0]  hs_size;
  logic [1:0][1:0][7:0]  hs_ref;
  logic [1:0][3:0]       hs_count;
  logic                  convert_idle;

  spc_convert u_convert (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .gain_u       (consts.gain_u),
    .gain_v       (consts.gain_v),
    .beat_valid   (beat_valid),
    .beat_last    (beat_last),
    .beat_id      (beat_id),
    .beat_keep    (beat_keep),
    .beat_distance(beat_distance),
    .beat_size    (beat_size),
    .beat_ref     (beat_ref),
    .hs_we        (hs_we),
    .hs_pos       (hs_pos),
    .hs_height    (hs_height),
    .hs_size      (hs_size),
    .hs_ref       (hs_ref),
    .hs_done      (hs_done),
    .hs_id        (hs_id),
    .hs_count     (hs_count),
    .idle         (convert_idle)
  );

  assign hs_u_we     = hs_we[0];
  assign hs_u_pos    = hs_pos[0];
  assign hs_u_height = hs_height[0];
  assign hs_u_size   = hs_size[0];
  assign hs_u_ref    = hs_ref[0];
  assign hs_v_we     = hs_we[1];
  assign hs_v_pos    = hs_pos[1];
  assign hs_v_height = hs_height[1];
  assign hs_v_size   = hs_size[1];
  assign hs_v_ref    = hs_ref[1];
  assign hs_nu       = hs_count[0];
  assign hs_nv       = hs_count[1];

  assign idle = queue_idle && window_idle && gather_idle && convert_idle;

  // error counters
  spc_error_counter u_u_dropped (
    .clk   (clk),
    .rst_n (rst_n),
    .amount({8'd0, dropped[0]}),
    .count (u_dropped)
  );

  spc_error_counter u_v_dropped (
    .clk   (clk),
    .rst_n (rst_n),
    .amount({8'd0, dropped[1]}),
    .count (v_dropped)
  );

  spc_error_counter u_cand_discarded (
    .clk   (clk),
    .rst_n (rst_n),
    .amount(discarded),
    .count (cand_discarded)
  );

endmodule
