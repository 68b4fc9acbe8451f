// Hash index bank

module lzc_index_bank (
  input  logic           clk,
  input  logic           scan_en,
  input  logic           ce,
  input  logic           we,
  input  logic [10:0]    addr,
  input  logic [38:0]    wdata,
  output logic [38:0]    rdata
);

  logic macro_ce;
  logic macro_we;

  // Keep the macro idle during scan shift
  assign macro_ce = ce & ~scan_en;
  assign macro_we = we & ~scan_en;

  fakeram7_2048x39 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
