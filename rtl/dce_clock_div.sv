// ============================================================================
// dce_clock_div.sv : clock divider by two or four
// ============================================================================

module dce_clock_div #(
  parameter int RATIO = 2
) (
  input  logic clock,
  input  logic reset_n,
  output logic divided_clock
);

  // The divided clock is the output of clock_q. It is low in reset and rises
  // on the first edge of clock after reset_n is released, for either ratio.
  // RATIO is 2 or 4, and any other value builds the divide-by-two.
  //
  // clock_q is written with a blocking assignment on purpose. The divided
  // clock then changes in the same simulation step as the clock edge, ahead
  // of the nonblocking updates, so registers on the divided clock sample the
  // old values of registers on the source clock, as the hardware does.
  logic clock_q;

  generate
    if (RATIO == 4) begin : g_quarter
      logic toggle_q;

      /* verilator lint_off BLKSEQ */
      always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
          clock_q  = 1'b0;
          toggle_q = 1'b0;
        end else begin
          clock_q  = clock_q ^ ~toggle_q;
          toggle_q = ~toggle_q;
        end
      end
      /* verilator lint_on BLKSEQ */
    end else begin : g_half
      /* verilator lint_off BLKSEQ */
      always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
          clock_q = 1'b0;
        end else begin
          clock_q = ~clock_q;
        end
      end
      /* verilator lint_on BLKSEQ */
    end
  endgenerate

  assign divided_clock = clock_q;

endmodule
