// Lane hash RAM

module lane_hash_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  logic macro_ren;
  logic macro_wen;

  // Keep the macro idle during scan shift
  assign macro_ren = ren & ~scan_en;
  assign macro_wen = wen & ~scan_en;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

endmodule
