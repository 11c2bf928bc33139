// ============================================================================
// dce_sram_tag.sv : tracker tag words of one way
// ============================================================================

module dce_sram_tag (
  input  logic        clock,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  fakeram7_256x32 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clock),
    .ce_in   (enable)
  );

endmodule
