// Bank arbiter

module lzc_bank_arbiter #(
  parameter int BANK       = 0,
  parameter int ADDR_WIDTH = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [3:0]                request_valid,
  input  logic [3:0][ADDR_WIDTH-1:0] request_addr,
  input  logic                      write_valid,
  input  logic [ADDR_WIDTH-1:0]     write_addr,
  output logic                      sram_ce,
  output logic                      sram_we,
  output logic [ADDR_WIDTH-1:0]     sram_addr,
  output logic [3:0]                grant,
  output logic                      busy
);

  logic [3:0]                 held_valid;
  logic [3:0][ADDR_WIDTH-1:0] held_addr;
  logic [1:0]                 owner;
  logic [3:0]                 rotated_valid;
  logic [3:0]                 rotated_grant;

  // Register requests beside the bank
  always_ff @(posedge clk) begin
    if (!rst_n)
      held_valid <= '0;
    else
      held_valid <= request_valid;
  end

  // Every bank keeps its own copy of each lane's address, so keep stops synthesis from merging the copies
  (* keep *)
  always_ff @(posedge clk) begin
    held_addr <= request_addr;
  end

  // Track the owner of the arbitration cycle
  // Lane i owns the bank for requests it launched two edges earlier, so the owner steps down by one each cycle.
  always_ff @(posedge clk) begin
    if (!rst_n)
      owner <= 2'(BANK + 2);
    else
      owner <= owner - 2'd1;
  end

  // Grant the owner first, then owner + 1, + 2, + 3
  always_comb begin
    for (int offset = 0; offset < 4; offset++)
      rotated_valid[offset] = held_valid[2'(owner + 2'(offset))];
    rotated_grant = '0;
    if (!write_valid) begin
      if (rotated_valid[0])
        rotated_grant[0] = 1'b1;
      else if (rotated_valid[1])
        rotated_grant[1] = 1'b1;
      else if (rotated_valid[2])
        rotated_grant[2] = 1'b1;
      else if (rotated_valid[3])
        rotated_grant[3] = 1'b1;
    end
    for (int lane = 0; lane < 4; lane++)
      grant[lane] = rotated_grant[2'(2'(lane) - owner)];
  end

  // Select the SRAM address
  always_comb begin
    sram_addr = write_valid ? write_addr : '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (grant[lane])
        sram_addr = sram_addr | held_addr[lane];
    end
  end

  assign sram_ce = write_valid | (|held_valid);
  assign sram_we = write_valid;
  assign busy = |held_valid;

endmodule
