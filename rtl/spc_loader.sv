module spc_loader (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  cluster_valid,
  input  logic                  cluster_eoe,
  input  logic [31:0]           cluster_word,
  input  logic [15:0]           cluster_tag,
  input  logic [4:0][15:0]      bound,
  input  logic [2:0]            newest_block,

  input  logic                  configured,
  input  logic                  bist_pending,
  input  logic                  bist_active,
  input  logic                  shadow_load,
  input  logic                  bist_done,
  input  logic [7:0]            busy,

  output logic [5:0]            bank_we,
  output logic [7:0]            bank_addr,
  output logic [31:0]           bank_data,

  output logic [7:0]            slot_used,
  output logic [7:0]            slot_closed,
  output logic [7:0]            slot_lost,
  output logic [7:0][15:0]      slot_tag,
  output logic [7:0]            slot_stale,
  output logic [7:0][5:0][5:0]  slot_count,
  output logic [7:0]            slot_touch,

  output logic                  dropped
);

  localparam logic [1:0] FREE   = 2'd0;
  localparam logic [1:0] OPEN   = 2'd1;
  localparam logic [1:0] CLOSED = 2'd2;
  localparam logic [1:0] LOST   = 2'd3;

  function automatic logic newer(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] distance;
    distance = a - b;
    return (distance != 16'd0) && !distance[15];
  endfunction

  // region decode stage
  logic [2:0] region_next;

  spc_region_decode u_region (
    .channel(cluster_word[15:0]),
    .bound  (bound),
    .region (region_next)
  );

  logic        stage_valid;
  logic        stage_eoe;
  logic [31:0] stage_word;
  logic [15:0] stage_tag;
  logic [2:0]  stage_region;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid  <= 1'b0;
      stage_eoe    <= 1'b0;
      stage_word   <= '0;
      stage_tag    <= '0;
      stage_region <= '0;
    end else begin
      stage_valid  <= cluster_valid;
      stage_eoe    <= cluster_eoe;
      stage_word   <= cluster_word;
      stage_tag    <= cluster_tag;
      stage_region <= region_next;
    end
  end

  // slot state
  logic [7:0][1:0]      state;
  logic [7:0][15:0]     tag;
  logic [7:0]           stale;
  logic [7:0][5:0][5:0] count;
  logic                 drop_mode;

  logic [2:0]  slot;
  logic [1:0]  state_now;
  logic [15:0] tag_now;
  logic [5:0]  count_now;

  assign slot      = stage_tag[2:0];
  assign state_now = state[slot];
  assign tag_now   = tag[slot];
  assign count_now = count[slot][stage_region];

  logic present;
  logic blocked;
  logic leave_drop;
  logic normal;

  assign present    = stage_valid || stage_eoe;
  assign blocked    = !configured || bist_pending || bist_active || shadow_load || bist_done;
  assign leave_drop = present && stage_eoe && drop_mode && !blocked;
  assign normal     = present && !drop_mode && !blocked;

  // event rules
  logic tag_same;
  logic tag_older;
  logic open_slot;
  logic lose_slot;
  logic fill_slot;
  logic append;
  logic close;

  assign tag_same  = !stale[slot] && (tag_now == stage_tag);
  assign tag_older = stale[slot] || newer(stage_tag, tag_now);
  assign open_slot = normal && ((state_now == FREE) || (tag_older && !busy[slot]));
  assign lose_slot = normal && (state_now != FREE) && tag_older && busy[slot];
  assign fill_slot = normal && (state_now == OPEN) && tag_same;
  assign append    = stage_valid && (open_slot || (fill_slot && (count_now < 6'd32)));
  assign close     = stage_eoe && (open_slot || fill_slot);

  assign dropped = stage_valid && !append;

  // tags that the end of drop mode gives each slot
  logic [7:0][15:0] lost_tag;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if (3'(j) <= stage_tag[2:0]) begin
        lost_tag[j] = {stage_tag[15:3], 3'(j)};
      end else begin
        lost_tag[j] = {stage_tag[15:3] - 13'd1, 3'(j)};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_mode <= 1'b1;
    end else if (shadow_load || bist_done) begin
      drop_mode <= 1'b1;
    end else if (leave_drop) begin
      drop_mode <= 1'b0;
    end
  end

  // A tag that has fallen far behind the newest would read as newer once the
  // distance passes half the tag range. One slot a cycle is checked against the
  // newest tag's block of 8,192 events, so a tag is flagged stale between 8,193
  // and 17,400 events behind it and is then judged older than every other tag
  // and equal to none.
  logic [2:0] sweep;
  logic [2:0] blocks_behind;
  logic       sweep_stale;

  assign blocks_behind = newest_block - tag[sweep][15:13];
  assign sweep_stale   = blocks_behind >= 3'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep <= '0;
    end else begin
      sweep <= sweep + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
      tag   <= '0;
      stale <= '0;
    end else begin
      for (int j = 0; j < 8; j++) begin
        if ((sweep == 3'(j)) && sweep_stale) begin
          stale[j] <= 1'b1;
        end

        if (bist_done) begin
          state[j] <= FREE;
        end else if (shadow_load) begin
          if ((state[j] == OPEN) || (state[j] == CLOSED)) begin
            state[j] <= LOST;
          end
        end else if (leave_drop) begin
          if ((state[j] == FREE) || stale[j] || !newer(tag[j], stage_tag)) begin
            state[j] <= LOST;
            tag[j]   <= lost_tag[j];
            stale[j] <= 1'b0;
          end
        end else if (slot == 3'(j)) begin
          if (open_slot) begin
            state[j] <= close ? CLOSED : OPEN;
            tag[j]   <= stage_tag;
            stale[j] <= 1'b0;
          end else if (lose_slot) begin
            state[j] <= LOST;
            tag[j]   <= stage_tag;
            stale[j] <= 1'b0;
          end else if (close) begin
            state[j] <= CLOSED;
          end
        end
      end
    end
  end

  // Counts are left alone when a slot is marked lost, because the gather may
  // still be reading that event.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      for (int j = 0; j < 8; j++) begin
        for (int r = 0; r < 6; r++) begin
          if ((slot == 3'(j)) && open_slot) begin
            count[j][r] <= (append && (stage_region == 3'(r))) ? 6'd1 : 6'd0;
          end else if ((slot == 3'(j)) && append && (stage_region == 3'(r))) begin
            count[j][r] <= count[j][r] + 6'd1;
          end
        end
      end
    end
  end

  // bank write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_we <= '0;
    end else begin
      for (int r = 0; r < 6; r++) begin
        bank_we[r] <= append && (stage_region == 3'(r));
      end
    end
  end

  logic write_clk;

  spc_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (append),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_addr <= '0;
      bank_data <= '0;
    end else begin
      bank_addr <= {slot, open_slot ? 5'd0 : count_now[4:0]};
      bank_data <= stage_word;
    end
  end

  // slot view
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      slot_used[j]   = state[j] != FREE;
      slot_closed[j] = state[j] == CLOSED;
      slot_lost[j]   = state[j] == LOST;
    end
  end

  assign slot_tag   = tag;
  assign slot_stale = stale;
  assign slot_count = count;

  // slots that may change on this edge
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      slot_touch[j] = shadow_load || bist_done || (present && (drop_mode || (slot == 3'(j))));
    end
  end

endmodule
