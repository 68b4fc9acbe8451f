// AXI4-Stream port register

module lzc_axis_slice #(
  parameter int WIDTH         = 8,
  parameter int CONTROL_WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_accept;
  logic             out_load;
  logic             skid_valid_next;

  assign in_accept = in_valid & in_ready;
  assign out_load = out_ready | ~out_valid;

  // Park a beat in the skid register while the output is held
  always_comb begin
    skid_valid_next = skid_valid;
    if (out_load)
      skid_valid_next = 1'b0;
    else if (in_accept)
      skid_valid_next = 1'b1;
  end

  // Drive ready from a flop so the port sees no logic
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      skid_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      in_ready <= enable & ~skid_valid_next;
      skid_valid <= skid_valid_next;
      if (out_load)
        out_valid <= skid_valid | in_accept;
    end
  end

  // Move data, clearing the control bits at the top of the word in reset
  always_ff @(posedge clk) begin
    if (out_load && skid_valid)
      out_data <= skid_data;
    else if (out_load && in_accept)
      out_data <= in_data;
    if (!out_load && in_accept)
      skid_data <= in_data;
    if (!rst_n) begin
      out_data[WIDTH-1:WIDTH-CONTROL_WIDTH] <= '0;
      skid_data[WIDTH-1:WIDTH-CONTROL_WIDTH] <= '0;
    end
  end

endmodule
