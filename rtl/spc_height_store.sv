module spc_height_store #(
  parameter  int LANES = 8,
  parameter  int BUFFERS = 3,
  localparam int GROUPS = (LANES + 3) / 4,
  localparam int U_PER_CYCLE = (LANES >= 8) ? LANES / 8 : 1
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic [1:0]                         hs_u_we,
  input  logic [1:0][2:0]                    hs_u_pos,
  input  logic [1:0][15:0]                   hs_u_height,
  input  logic [1:0][7:0]                    hs_u_size,
  input  logic [1:0][7:0]                    hs_u_ref,
  input  logic [1:0]                         hs_v_we,
  input  logic [1:0][2:0]                    hs_v_pos,
  input  logic [1:0][15:0]                   hs_v_height,
  input  logic [1:0][7:0]                    hs_v_size,
  input  logic [1:0][7:0]                    hs_v_ref,
  input  logic                               hs_alloc,
  input  logic                               hs_done,
  input  logic [11:0]                        hs_id,
  input  logic [3:0]                         hs_nu,
  input  logic [3:0]                         hs_nv,
  output logic                               hs_ready,
  output logic                               busy,

  output logic                               issue_valid,
  output logic                               issue_last,
  output logic [11:0]                        issue_id,
  output logic [LANES-1:0]                   issue_pair_valid,
  output logic [GROUPS-1:0][15:0]            issue_u_height,
  output logic [GROUPS-1:0][3:0]             issue_u_size,
  output logic [U_PER_CYCLE-1:0][7:0]        issue_u_ref,
  output logic [LANES-1:0][15:0]             issue_v_height,
  output logic [LANES-1:0][3:0]              issue_v_size,
  output logic [LANES-1:0][7:0]              issue_v_ref
);

  localparam int V_PER_CYCLE = (LANES >= 8) ? 8 : LANES;

  function automatic logic [BUFFERS-1:0] rotate(input logic [BUFFERS-1:0] select);
    return {select[BUFFERS-2:0], select[BUFFERS-1]};
  endfunction

  // buffer ring, one-hot pointers
  logic [BUFFERS-1:0]       alloc_select;
  logic [BUFFERS-1:0]       fill_select;
  logic [BUFFERS-1:0]       score_select;
  logic [BUFFERS-1:0]       allocated;
  logic [BUFFERS-1:0]       filled;
  logic [BUFFERS-1:0][11:0] buffer_id;
  logic [BUFFERS-1:0][3:0]  buffer_nu;
  logic [BUFFERS-1:0][3:0]  buffer_nv;

  logic allocate;
  logic issue;
  logic last;
  logic release_buffer;

  assign hs_ready       = ~|(allocated & alloc_select);
  assign busy           = |allocated;
  assign allocate       = hs_alloc & hs_ready;
  assign issue          = |(filled & score_select);
  assign release_buffer = issue & last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_select <= BUFFERS'(1);
      fill_select  <= BUFFERS'(1);
      score_select <= BUFFERS'(1);
      allocated    <= '0;
      filled       <= '0;
      buffer_id    <= '0;
      buffer_nu    <= '0;
      buffer_nv    <= '0;
    end else begin
      if (allocate) begin
        alloc_select <= rotate(alloc_select);
      end
      if (hs_done) begin
        fill_select <= rotate(fill_select);
      end
      if (release_buffer) begin
        score_select <= rotate(score_select);
      end

      for (int b = 0; b < BUFFERS; b++) begin
        if (allocate && alloc_select[b]) begin
          allocated[b] <= 1'b1;
        end
        if (hs_done && fill_select[b]) begin
          filled[b]    <= 1'b1;
          buffer_id[b] <= hs_id;
          buffer_nu[b] <= hs_nu;
          buffer_nv[b] <= hs_nv;
        end
        if (release_buffer && score_select[b]) begin
          allocated[b] <= 1'b0;
          filled[b]    <= 1'b0;
        end
      end
    end
  end

  // sizes are kept clamped to 15, which is all that the weight index needs
  function automatic logic [3:0] clamp_size(input logic [7:0] size);
    return (|size[7:4]) ? 4'hf : size[3:0];
  endfunction

  // height words {height, size, ref}
  logic [BUFFERS-1:0][7:0][27:0] u_entry;
  logic [BUFFERS-1:0][7:0][27:0] v_entry;

  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    logic             u_clock;
    logic             v_clock;
    logic [7:0][27:0] u_word;
    logic [7:0][27:0] v_word;

    spc_clock_gate u_u_gate (
      .clk        (clk),
      .enable     (fill_select[b] & (|hs_u_we)),
      .test_enable(scan_en),
      .gated_clk  (u_clock)
    );

    spc_clock_gate u_v_gate (
      .clk        (clk),
      .enable     (fill_select[b] & (|hs_v_we)),
      .test_enable(scan_en),
      .gated_clk  (v_clock)
    );

    always_ff @(posedge u_clock or negedge rst_n) begin
      if (!rst_n) begin
        u_word <= '0;
      end else begin
        for (int p = 0; p < 8; p++) begin
          for (int w = 0; w < 2; w++) begin
            if (hs_u_we[w] && hs_u_pos[w] == 3'(p)) begin
              u_word[p] <= {hs_u_height[w], clamp_size(hs_u_size[w]), hs_u_ref[w]};
            end
          end
        end
      end
    end

    always_ff @(posedge v_clock or negedge rst_n) begin
      if (!rst_n) begin
        v_word <= '0;
      end else begin
        for (int p = 0; p < 8; p++) begin
          for (int w = 0; w < 2; w++) begin
            if (hs_v_we[w] && hs_v_pos[w] == 3'(p)) begin
              v_word[p] <= {hs_v_height[w], clamp_size(hs_v_size[w]), hs_v_ref[w]};
            end
          end
        end
      end
    end

    assign u_entry[b] = u_word;
    assign v_entry[b] = v_word;
  end

  // buffer being scored
  logic [11:0]      score_id;
  logic [3:0]       count_u;
  logic [3:0]       count_v;
  logic [7:0][27:0] score_u;
  logic [7:0][27:0] score_v;

  always_comb begin
    score_id = '0;
    count_u  = '0;
    count_v  = '0;
    score_u  = '0;
    score_v  = '0;
    for (int b = 0; b < BUFFERS; b++) begin
      if (score_select[b]) begin
        score_id = score_id | buffer_id[b];
        count_u  = count_u | buffer_nu[b];
        count_v  = count_v | buffer_nv[b];
        score_u  = score_u | u_entry[b];
        score_v  = score_v | v_entry[b];
      end
    end
  end

  // scoring order: u position, then v pass
  logic [3:0] u_base;
  logic [3:0] v_base;
  logic       last_pass;
  logic       last_u;

  assign last_pass = ({1'b0, v_base} + 5'(V_PER_CYCLE)) >= {1'b0, count_v};
  assign last_u    = ({1'b0, u_base} + 5'(U_PER_CYCLE)) >= {1'b0, count_u};
  assign last      = last_pass & last_u;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u_base <= '0;
      v_base <= '0;
    end else if (issue) begin
      if (!last_pass) begin
        v_base <= v_base + 4'(V_PER_CYCLE);
      end else if (!last_u) begin
        v_base <= '0;
        u_base <= u_base + 4'(U_PER_CYCLE);
      end else begin
        v_base <= '0;
        u_base <= '0;
      end
    end
  end

  // buffer read
  logic [U_PER_CYCLE-1:0][27:0] u_read;
  logic [U_PER_CYCLE-1:0]       u_present;
  logic [LANES-1:0][27:0]       v_read;
  logic [LANES-1:0]             pair_present;

  for (genvar s = 0; s < U_PER_CYCLE; s++) begin : g_u_read
    logic [4:0] position;

    assign position     = {1'b0, u_base} + 5'(s);
    assign u_read[s]    = score_u[position[2:0]];
    assign u_present[s] = position < {1'b0, count_u};
  end

  for (genvar k = 0; k < LANES; k++) begin : g_v_read
    localparam int SLOT = k / 8;

    if (SLOT < U_PER_CYCLE) begin : g_used
      logic [4:0] position;

      assign position        = {1'b0, v_base} + 5'(k % 8);
      assign v_read[k]       = score_v[position[2:0]];
      assign pair_present[k] = u_present[SLOT] & (position < {1'b0, count_v});
    end else begin : g_spare
      assign v_read[k]       = '0;
      assign pair_present[k] = 1'b0;
    end
  end

  // issue register
  function automatic int group_slot(input int group);
    return (group / 2 < U_PER_CYCLE) ? group / 2 : U_PER_CYCLE - 1;
  endfunction

  logic issue_clock;

  spc_clock_gate u_issue_gate (
    .clk        (clk),
    .enable     (issue),
    .test_enable(scan_en),
    .gated_clk  (issue_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid      <= 1'b0;
      issue_pair_valid <= '0;
    end else begin
      issue_valid      <= issue;
      issue_pair_valid <= issue ? pair_present : '0;
    end
  end

  // each group of four lanes has its own copy of the u height to limit fanout, so synthesis
  // must keep the copies apart.
  always_ff @(posedge issue_clock or negedge rst_n) begin
    if (!rst_n) begin
      issue_last     <= 1'b0;
      issue_id       <= '0;
      issue_u_height <= '0;
      issue_u_size   <= '0;
      issue_u_ref    <= '0;
      issue_v_height <= '0;
      issue_v_size   <= '0;
      issue_v_ref    <= '0;
    end else begin
      issue_last <= last;
      issue_id   <= score_id;
      for (int g = 0; g < GROUPS; g++) begin
        issue_u_height[g] <= u_read[group_slot(g)][27:12];
        issue_u_size[g]   <= u_read[group_slot(g)][11:8];
      end
      for (int s = 0; s < U_PER_CYCLE; s++) begin
        issue_u_ref[s] <= u_read[s][7:0];
      end
      for (int k = 0; k < LANES; k++) begin
        issue_v_height[k] <= v_read[k][27:12];
        issue_v_size[k]   <= v_read[k][11:8];
        issue_v_ref[k]    <= v_read[k][7:0];
      end
    end
  end

endmodule
