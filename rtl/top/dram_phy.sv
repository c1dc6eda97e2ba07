// -----------------------------------------------------------------------------
// dram_phy.sv : port list of the DRAM PHY black box
// -----------------------------------------------------------------------------

module dram_phy (
  input  logic         clk,
  input  logic         dfi_init_start,
  output logic         dfi_init_complete,
  input  logic         dfi_cs,
  input  logic [2:0]   dfi_cmd,
  input  logic [3:0]   dfi_bank,
  input  logic [9:0]   dfi_address,
  input  logic         dfi_wrdata_en,
  input  logic [127:0] dfi_wrdata,
  input  logic         dfi_rddata_en,
  output logic         dfi_rddata_valid,
  output logic [127:0] dfi_rddata
);
endmodule
