module spc_tag_extend (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        u_present,
  input  logic [7:0]  u_tag,
  input  logic        v_present,
  input  logic [7:0]  v_tag,
  input  logic        cand_present,
  input  logic [7:0]  cand_tag,

  output logic [15:0] u_extended,
  output logic [15:0] v_extended,
  output logic [15:0] cand_extended,
  output logic [2:0]  newest_block
);

  logic        newest_valid;
  logic [15:0] newest;

  // base of this edge
  logic [7:0]  first_tag;
  logic [15:0] base;

  always_comb begin
    if (u_present) begin
      first_tag = u_tag;
    end else if (v_present) begin
      first_tag = v_tag;
    end else begin
      first_tag = cand_tag;
    end
  end

  assign base = newest_valid ? newest : {8'h00, first_tag};

  // signed distance to the base
  logic [7:0] u_step;
  logic [7:0] v_step;
  logic [7:0] cand_step;

  assign u_step    = u_tag - base[7:0];
  assign v_step    = v_tag - base[7:0];
  assign cand_step = cand_tag - base[7:0];

  assign u_extended    = base + {{8{u_step[7]}}, u_step};
  assign v_extended    = base + {{8{v_step[7]}}, v_step};
  assign cand_extended = base + {{8{cand_step[7]}}, cand_step};

  // forward steps only
  logic [6:0] u_ahead;
  logic [6:0] v_ahead;
  logic [6:0] cand_ahead;

  assign u_ahead    = (u_present && !u_step[7]) ? u_step[6:0] : 7'd0;
  assign v_ahead    = (v_present && !v_step[7]) ? v_step[6:0] : 7'd0;
  assign cand_ahead = (cand_present && !cand_step[7]) ? cand_step[6:0] : 7'd0;

  // The three sums are formed beside the compares so that the loop through
  // the newest tag is one add and one select deep.
  logic        u_top;
  logic        v_top;
  logic [15:0] newest_next;

  assign u_top = (u_ahead >= v_ahead) && (u_ahead >= cand_ahead);
  assign v_top = !u_top && (v_ahead >= cand_ahead);

  always_comb begin
    if (u_top) begin
      newest_next = base + {9'd0, u_ahead};
    end else if (v_top) begin
      newest_next = base + {9'd0, v_ahead};
    end else begin
      newest_next = base + {9'd0, cand_ahead};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_valid <= 1'b0;
      newest       <= '0;
    end else if (u_present || v_present || cand_present) begin
      newest_valid <= 1'b1;
      newest       <= newest_next;
    end
  end

  // block of 8,192 events that the newest tag lies in
  assign newest_block = newest[15:13];

endmodule
