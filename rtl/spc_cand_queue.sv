module spc_cand_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        configured,
  input  logic        hold,
  input  logic        bist_active,
  input  logic        flush,

  input  logic        cand_valid,
  input  logic [47:0] cand_word,
  input  logic [15:0] cand_tag,
  output logic        accept,
  output logic        cand_ready,

  input  logic        pop,
  output logic        head_valid,
  output logic [47:0] head_word,
  output logic [15:0] head_tag,

  output logic [8:0]  discarded,
  output logic        idle,

  input  logic        bist_en,
  input  logic [1:0]  bist_sel,
  input  logic        bist_port,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail
);

  // the input register holds a candidate that cand_ready admitted
  logic ready_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_before <= 1'b0;
    end else begin
      ready_before <= cand_ready;
    end
  end

  assign accept = cand_valid && ready_before;

  // occupancy, head included
  logic [8:0] total;
  logic [8:0] total_next;

  always_comb begin
    total_next = total;
    if (accept) begin
      total_next = total_next + 9'd1;
    end
    if (pop) begin
      total_next = total_next - 9'd1;
    end
  end

  assign discarded = flush ? (total + {8'd0, accept}) : 9'd0;

  // Room is kept for a candidate that may be taken while this decision is
  // still on its way to the pin. A pop in this cycle is left out, which keeps
  // the gather and the event check off the path to cand_ready.
  logic [9:0] claimed;

  assign claimed = {1'b0, total} + {9'd0, accept} + {9'd0, cand_ready};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total      <= '0;
      cand_ready <= 1'b0;
    end else begin
      total      <= flush ? 9'd0 : total_next;
      cand_ready <= configured && !hold && !bist_active && !flush && (claimed < 10'd256);
    end
  end

  // pointers
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [8:0] unread;
  logic       write;
  logic       read;
  logic [1:0] in_flight;

  assign write = accept && !flush;
  assign read  = (unread != 9'd0) && !flush && !bist_active && (in_flight == 2'b00) && (!head_valid || pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      unread        <= '0;
      in_flight     <= '0;
      head_valid    <= 1'b0;
    end else if (flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      unread        <= '0;
      in_flight     <= '0;
      head_valid    <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {7'd0, write};
      read_pointer  <= read_pointer + {7'd0, read};
      unread        <= unread + {8'd0, write} - {8'd0, read};
      in_flight     <= {in_flight[0], read};
      head_valid    <= in_flight[1] || (head_valid && !pop);
    end
  end

  // macro 12 holds bits 31:0, macro 13 bits 47:32 and the extended tag
  logic [1:0][31:0] write_word;
  logic [1:0][31:0] read_word;

  assign write_word[0] = cand_word[31:0];
  assign write_word[1] = {cand_tag, cand_word[47:32]};

  for (genvar m = 0; m < 2; m++) begin : g_macro
    spc_sram u_macro (
      .clk        (clk),
      .rst_n      (rst_n),
      .wr_en      (write && !bist_active),
      .wr_addr    (write_pointer),
      .wr_data    (write_word[m]),
      .rd_en      (read),
      .rd_addr    (read_pointer),
      .rd_data    (read_word[m]),
      .bist_en    (bist_en),
      .bist_sel   (bist_sel[m]),
      .bist_port  (bist_port),
      .bist_wen   (bist_wen),
      .bist_ren   (bist_ren),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_check (bist_check),
      .bist_expect(bist_expect),
      .bist_clear (bist_clear),
      .bist_fail  (bist_fail[m])
    );
  end

  assign head_word = {read_word[1][15:0], read_word[0]};
  assign head_tag  = read_word[1][31:16];

  assign idle = !cand_ready && !accept;

endmodule
