// Record order FIFO

module lzc_order_fifo #(
  parameter int DEPTH = 32
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [1:0] push_lane,
  input  logic       pop,
  output logic [1:0] head_lane,
  output logic       full,
  output logic       empty
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [DEPTH-1:0][1:0]  entry_lane;
  logic [POINTER_WIDTH:0] write_pointer;
  logic [POINTER_WIDTH:0] read_pointer;
  logic [POINTER_WIDTH:0] occupancy;

  assign occupancy = write_pointer - read_pointer;
  assign full = occupancy[POINTER_WIDTH];
  assign empty = (occupancy == '0);
  assign head_lane = entry_lane[read_pointer[POINTER_WIDTH-1:0]];

  // Advance pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
    end
  end

  // Store lane numbers
  always_ff @(posedge clk) begin
    if (push)
      entry_lane[write_pointer[POINTER_WIDTH-1:0]] <= push_lane;
  end

endmodule
