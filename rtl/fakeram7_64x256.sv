// ============================================================================
// fakeram7_64x256.sv : behavioural model of the 64x256 fill-buffer macro
// ============================================================================

module fakeram7_64x256 (
  output reg   [255:0] rd_out,
  input        [5:0]   addr_in,
  input                we_in,
  input        [255:0] wd_in,
  input                clk,
  input                ce_in
);

  reg [255:0] mem [0:63];

  // A write returns the old word on rd_out
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
