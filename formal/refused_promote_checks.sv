module refused_promote_checks (
  input logic        clk,
  input logic        core_rst,
  input logic        scan_en,
  input logic        init_busy,
  input logic [1:0]  fill_count,
  input logic [1:0]  phase,
  input logic        pro_take,
  input logic        l0_promote,
  input logic        l1_promote,
  input logic        l1_refused,
  input logic        res_refused_q,
  input logic [28:0] l0_row,
  input logic        fill_set_busy,
  input logic [1:0]  entry_state [16],
  input logic [28:0] entry_row [16],
  input logic [1:0]  entry_way [16]
);

  // functional mode, since scan_en opens every clock gate
  always_comb begin
    assume (!scan_en);
  end

  // reachable states begin at the first reset edge
  logic reset_seen = 1'b0;
  logic reset_q = 1'b0;
  logic reset_twice = 1'b0;

  always_ff @(posedge clk) begin
    reset_q <= core_rst;
    if (core_rst) begin
      reset_seen <= 1'b1;
    end
    if (core_rst & reset_q) begin
      reset_twice <= 1'b1;
    end
  end

  // ways of the promote's set held by installed entries, while the promote is in L0
  logic [3:0] l0_busy;

  always_comb begin
    l0_busy = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if ((entry_state[i] == 2'd2) && (entry_row[i][6:0] == l0_row[6:0])) begin
        l0_busy[entry_way[i]] = 1'b1;
      end
    end
  end

  // no fill is taken during the initialization walk
  always_comb begin
    if (reset_seen) begin
      assert (!init_busy || (fill_count == 2'd0));
    end
  end

  // a promote passes one stage a cycle from its grant in the first cycle of the window
  always_comb begin
    if (reset_seen) begin
      assert (!l0_promote || (phase == 2'd1));
      assert (!l1_promote || (phase == 2'd2));
    end
  end

  // installs happen only in the third cycle, so a set found with a free way stays so until L1
  always_comb begin
    if (reset_seen) begin
      assert (!(pro_take && fill_set_busy));
      assert (!(l0_promote && (l0_busy == 4'hf)));
      assert (!(l1_promote && l1_refused));
      assert (!res_refused_q);
    end
  end

  // the flag as the surviving mutant has it, loaded in reset and cleared outside it
  logic mutant_refused_q;

  always_ff @(posedge clk) begin
    mutant_refused_q <= core_rst ? (l1_promote & l1_refused) : 1'b0;
  end

  always_comb begin
    assert (!reset_twice || reset_seen);
    if (reset_twice) begin
      assert (mutant_refused_q == res_refused_q);
    end
  end

endmodule

bind emb_slice refused_promote_checks refused_checks (
  .clk           (clk),
  .core_rst      (core_rst),
  .scan_en       (scan_en),
  .init_busy     (init_busy),
  .fill_count    (fills.count_q),
  .phase         (tags.phase_q),
  .pro_take      (pro_take),
  .l0_promote    (tags.l0_promote),
  .l1_promote    (tags.l1_promote),
  .l1_refused    (l1_refused),
  .res_refused_q (tags.res_refused_q),
  .l0_row        (tags.l0_row_q),
  .fill_set_busy (fill_set_busy),
  .entry_state   (misses.state_q),
  .entry_row     (misses.row_q),
  .entry_way     (misses.way_q)
);
