// Record order FIFO

module lzc_order_fifo #(
  parameter int DEPTH = 64
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [1:0] push_lane,
  input  logic [9:0] push_length,
  output logic       full,
  output logic       empty,
  output logic       credit_valid,
  output logic [1:0] credit_lane,
  input  logic       credit_pop,
  input  logic       sent_pop,
  output logic [1:0] sent_lane,
  output logic [9:0] sent_length
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [1:0]             entry_lane   [DEPTH];
  logic [9:0]             entry_length [DEPTH];
  logic [POINTER_WIDTH:0] write_pointer;
  logic [POINTER_WIDTH:0] credit_pointer;
  logic [POINTER_WIDTH:0] sent_pointer;
  logic [POINTER_WIDTH:0] occupancy;

  // The merger reads each entry twice: at the credit pointer when it starts crediting the frame, and at the
  // sent pointer when the frame has left, so the entry stays until its bytes can be taken off the lane's queue.
  assign occupancy = write_pointer - sent_pointer;
  assign full = occupancy[POINTER_WIDTH];
  assign empty = (occupancy == '0);
  assign credit_valid = (credit_pointer != write_pointer);
  assign credit_lane = entry_lane[credit_pointer[POINTER_WIDTH-1:0]];
  assign sent_lane = entry_lane[sent_pointer[POINTER_WIDTH-1:0]];
  assign sent_length = entry_length[sent_pointer[POINTER_WIDTH-1:0]];

  // Advance pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      credit_pointer <= '0;
      sent_pointer <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (credit_pop)
        credit_pointer <= credit_pointer + 1'b1;
      if (sent_pop)
        sent_pointer <= sent_pointer + 1'b1;
    end
  end

  // Store entries
  always_ff @(posedge clk) begin
    if (push) begin
      entry_lane[write_pointer[POINTER_WIDTH-1:0]] <= push_lane;
      entry_length[write_pointer[POINTER_WIDTH-1:0]] <= push_length;
    end
  end

endmodule
