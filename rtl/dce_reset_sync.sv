// ============================================================================
// dce_reset_sync.sv : reset synchronizer, asynchronous assertion
// ============================================================================

module dce_reset_sync (
  input  logic clock,
  input  logic reset_n,
  output logic synced_reset_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign synced_reset_n = second_stage;

endmodule
