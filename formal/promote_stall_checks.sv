module promote_stall_checks (
  input logic        clk,
  input logic        core_rst,
  input logic        row_open,
  input logic        l0_promote,
  input logic        l1_promote,
  input logic        promote_same_row,
  input logic [28:0] l0_row_q,
  input logic [28:0] l1_row_q,
  input logic [28:0] upd_row
);

  // reachable states begin at the first reset edge
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      reset_seen <= 1'b1;
    end
  end

  // the compare as the surviving mutant has it, with bit 18 of the stream row stuck at one
  logic [28:0] mutant_row;
  logic        mutant_same_row;

  assign mutant_row = upd_row | 29'h0004_0000;
  assign mutant_same_row = (l0_promote & (l0_row_q == upd_row)) | (l1_promote & (l1_row_q == mutant_row));

  // promote_same_row is read only by upd_ok, which also needs row_open
  always_comb begin
    if (reset_seen) begin
      assert (!(row_open && (l0_promote || l1_promote)));
      assert (!row_open || (mutant_same_row == promote_same_row));
    end
  end

endmodule

bind lookup promote_stall_checks stall_checks (.*);
