module spc_gather (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  load_valid,
  output logic                  load_ready,
  input  logic [2:0]            load_slot,
  input  logic [11:0]           load_id,
  input  logic [1:0][2:0]       load_region,
  input  logic [1:0][5:0]       load_count_first,
  input  logic [1:0][5:0]       load_count_second,
  input  logic [1:0][15:0]      load_low,
  input  logic [1:0][15:0]      load_high,
  input  logic [1:0][16:0]      load_position,

  output logic [1:0][7:0]       busy,

  output logic [1:0][5:0]       bank_re,
  output logic [1:0][7:0]       bank_addr,
  input  logic [1:0][5:0][31:0] bank_data,

  output logic                  beat_valid,
  output logic                  beat_last,
  output logic [11:0]           beat_id,
  output logic [1:0][1:0]       beat_keep,
  output logic [1:0][1:0][16:0] beat_distance,
  output logic [1:0][1:0][7:0]  beat_size,
  output logic [1:0][1:0][7:0]  beat_ref,

  output logic                  idle
);

  // read sequencer
  logic                 active;
  logic [4:0]           index;
  logic [2:0]           slot;
  logic [11:0]          id;
  logic [1:0][2:0]      region;
  logic [1:0][5:0]      count_first;
  logic [1:0][5:0]      count_second;
  logic [1:0][15:0]     low;
  logic [1:0][15:0]     high;
  logic [1:0][16:0]     position;

  logic [5:0]           index_next;
  logic [1:0]           read_first;
  logic [1:0]           read_second;
  logic [1:0]           layer_full;
  logic [1:0]           full_now;
  logic                 more;
  logic                 last;
  logic                 load;

  assign index_next = {1'b0, index} + 6'd1;

  // A layer stops reading once it has kept eight clusters. The keep is known four cycles after
  // the read, so up to four more beats of the layer are issued and their clusters go unused.
  always_comb begin
    more = 1'b0;
    for (int l = 0; l < 2; l++) begin
      read_first[l]  = active && !layer_full[l] && ({1'b0, index} < count_first[l]);
      read_second[l] = active && !layer_full[l] && ({1'b0, index} < count_second[l]);
      more = more || (!layer_full[l] && !full_now[l] && ((index_next < count_first[l]) || (index_next < count_second[l])));
    end
  end

  assign last       = active && !more;
  assign load_ready = !active || last;
  assign load       = load_valid && load_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      index  <= '0;
    end else if (load) begin
      active <= 1'b1;
      index  <= '0;
    end else if (last) begin
      active <= 1'b0;
    end else if (active) begin
      index <= index_next[4:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      layer_full <= '0;
    end else if (load) begin
      layer_full <= '0;
    end else if (active) begin
      layer_full <= layer_full | full_now;
    end
  end

  logic load_clk;

  spc_clock_gate u_load_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot         <= '0;
      id           <= '0;
      region       <= '0;
      count_first  <= '0;
      count_second <= '0;
      low          <= '0;
      high         <= '0;
      position     <= '0;
    end else begin
      slot         <= load_slot;
      id           <= load_id;
      region       <= load_region;
      count_first  <= load_count_first;
      count_second <= load_count_second;
      low          <= load_low;
      high         <= load_high;
      position     <= load_position;
    end
  end

  // bank reads
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int r = 0; r < 6; r++) begin
        bank_re[l][r] = (read_first[l] && (region[l] == 3'(r))) || (read_second[l] && (region[l] + 3'd1 == 3'(r)));
      end
      bank_addr[l] = {slot, index};
      for (int j = 0; j < 8; j++) begin
        busy[l][j] = (read_first[l] || read_second[l]) && (slot == 3'(j));
      end
    end
  end

  // beats wait three cycles for the bank data
  typedef struct packed {
    logic             last;
    logic [11:0]      id;
    logic [4:0]       index;
    logic [1:0][1:0]  read;
    logic [1:0][2:0]  region;
    logic [1:0][15:0] low;
    logic [1:0][15:0] high;
    logic [1:0][16:0] position;
  } beat_t;

  beat_t issue;
  beat_t delay_first;
  beat_t delay_second;
  beat_t delay_third;
  logic  [2:0] delay_valid;

  always_comb begin
    issue.last     = last;
    issue.id       = id;
    issue.index    = index;
    for (int l = 0; l < 2; l++) begin
      issue.read[l] = {read_second[l], read_first[l]};
    end
    issue.region   = region;
    issue.low      = low;
    issue.high     = high;
    issue.position = position;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[1:0], active};
    end
  end

  logic [2:0] delay_clk;

  spc_clock_gate u_first_gate (
    .clk        (clk),
    .enable     (active),
    .test_enable(scan_en),
    .gated_clk  (delay_clk[0])
  );

  spc_clock_gate u_second_gate (
    .clk        (clk),
    .enable     (delay_valid[0]),
    .test_enable(scan_en),
    .gated_clk  (delay_clk[1])
  );

  spc_clock_gate u_third_gate (
    .clk        (clk),
    .enable     (delay_valid[1]),
    .test_enable(scan_en),
    .gated_clk  (delay_clk[2])
  );

  always_ff @(posedge delay_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      delay_first <= '0;
    end else begin
      delay_first <= issue;
    end
  end

  always_ff @(posedge delay_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      delay_second <= '0;
    end else begin
      delay_second <= delay_first;
    end
  end

  always_ff @(posedge delay_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      delay_third <= '0;
    end else begin
      delay_third <= delay_second;
    end
  end

  // window compare and distance to the projected position
  logic [1:0][1:0][31:0] word;
  logic [1:0][1:0]       keep_next;
  logic [1:0][1:0][16:0] distance_next;
  logic [1:0][1:0][7:0]  ref_next;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int lane = 0; lane < 2; lane++) begin
        logic [2:0]  lane_region;
        logic [15:0] channel;

        lane_region = delay_third.region[l] + 3'(lane);
        word[l][lane] = '0;
        for (int r = 0; r < 6; r++) begin
          if (lane_region == 3'(r)) begin
            word[l][lane] = bank_data[l][r];
          end
        end
        channel = word[l][lane][15:0];
        keep_next[l][lane] = delay_third.read[l][lane]
                             && (channel >= delay_third.low[l])
                             && (channel <= delay_third.high[l]);
        if (l == 0) begin
          distance_next[l][lane] = {1'b0, channel} - delay_third.position[l];
        end else begin
          distance_next[l][lane] = delay_third.position[l] - {1'b0, channel};
        end
        ref_next[l][lane] = {lane_region, delay_third.index};
      end
    end
  end

  logic compare_clk;

  spc_clock_gate u_compare_gate (
    .clk        (clk),
    .enable     (delay_valid[2]),
    .test_enable(scan_en),
    .gated_clk  (compare_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= delay_valid[2];
    end
  end

  always_ff @(posedge compare_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_last     <= 1'b0;
      beat_id       <= '0;
      beat_keep     <= '0;
      beat_distance <= '0;
      beat_size     <= '0;
      beat_ref      <= '0;
    end else begin
      beat_last     <= delay_third.last;
      beat_id       <= delay_third.id;
      beat_keep     <= keep_next;
      beat_distance <= distance_next;
      for (int l = 0; l < 2; l++) begin
        for (int lane = 0; lane < 2; lane++) begin
          beat_size[l][lane] <= word[l][lane][23:16];
        end
      end
      beat_ref      <= ref_next;
    end
  end

  // clusters kept so far by the candidate at the beat register
  logic [1:0][3:0] kept;
  logic [1:0][3:0] kept_total;
  logic            beat_current;

  // the beat belongs to the candidate being read unless a last beat lies between them
  assign beat_current = beat_valid && !beat_last
                        && !(delay_valid[0] && delay_first.last)
                        && !(delay_valid[1] && delay_second.last)
                        && !(delay_valid[2] && delay_third.last);

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      kept_total[l] = kept[l] + {3'd0, beat_keep[l][0]} + {3'd0, beat_keep[l][1]};
      full_now[l]   = beat_current && (kept_total[l] >= 4'd8);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept <= '0;
    end else if (beat_valid) begin
      for (int l = 0; l < 2; l++) begin
        if (beat_last) begin
          kept[l] <= '0;
        end else if (kept_total[l] >= 4'd8) begin
          kept[l] <= 4'd8;
        end else begin
          kept[l] <= kept_total[l];
        end
      end
    end
  end

  assign idle = !active && !(|delay_valid) && !beat_valid;

endmodule
