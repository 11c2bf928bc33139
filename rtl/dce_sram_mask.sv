// ============================================================================
// dce_sram_mask.sv : tracker byte-valid mask word, two lines
// ============================================================================

module dce_sram_mask (
  input  logic         clock,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  fakeram_256x128 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clock),
    .ce_in   (enable)
  );

endmodule
