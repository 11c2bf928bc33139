// ============================================================================
// dce_sram_fill.sv : fill buffer, 64 lines of 512 bits
// ============================================================================

module dce_sram_fill
  import dce_pkg::*;
(
  input  logic                  clock,
  input  logic                  enable,
  input  logic                  write,
  input  logic [5:0]            address,
  input  logic [LINE_BITS-1:0]  write_data,
  output logic [LINE_BITS-1:0]  read_data
);

  // Low and high halves of the line
  fakeram7_64x256 u_low (
    .rd_out  (read_data[255:0]),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data[255:0]),
    .clk     (clock),
    .ce_in   (enable)
  );

  fakeram7_64x256 u_high (
    .rd_out  (read_data[511:256]),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data[511:256]),
    .clk     (clock),
    .ce_in   (enable)
  );

endmodule
