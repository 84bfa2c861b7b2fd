module drain_mark_checks (
  input logic        clk,
  input logic        core_rst,
  input logic        mark_all,
  input logic        l1_stream,
  input logic        alloc,
  input logic [3:0]  alloc_entry_q,
  input logic [15:0] is_free,
  input logic [15:0] install_vec,
  input logic [15:0] replay_vec,
  input logic [15:0] close_vec,
  input logic        marked_q [16]
);

  // reachable states begin at the first reset edge
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      reset_seen <= 1'b1;
    end
  end

  // the end of the drain never meets a stream lookup in L1, so no entry is opened in that cycle
  always_comb begin
    if (reset_seen) begin
      assert (!(mark_all && l1_stream));
      assert (!(mark_all && alloc));
    end
  end

  // each entry's flag as the surviving mutant sets it, with every entry marked at the end of the drain
  logic mutant_marked_q [16];

  for (genvar i = 0; i < 16; i++) begin : entry
    always_ff @(posedge clk) begin
      if (core_rst) begin
        mutant_marked_q[i] <= 1'b0;
      end else begin
        if (alloc & (alloc_entry_q == 4'(i))) begin
          mutant_marked_q[i] <= 1'b0;
        end
        if (close_vec[i]) begin
          mutant_marked_q[i] <= 1'b0;
        end
        if (mark_all) begin
          mutant_marked_q[i] <= 1'b1;
        end
      end
    end

    // a free entry's flag is read by nothing, and every way out of the free state clears it
    always_comb begin
      if (reset_seen) begin
        assert (is_free[i] || (mutant_marked_q[i] == marked_q[i]));
        assert (!(is_free[i] && (install_vec[i] || replay_vec[i])));
      end
    end
  end

endmodule

bind miss_ctrl drain_mark_checks drain_checks (.*);
