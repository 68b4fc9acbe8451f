// Bank return path of one lane

module lzc_return_path #(
  parameter int DATA_WIDTH = 39
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [3:0]                grant,
  input  logic [3:0][DATA_WIDTH-1:0] bank_rdata,
  output logic                      response_valid,
  output logic [DATA_WIDTH-1:0]     response_data,
  output logic                      busy
);

  logic [3:0]            select;
  logic                  spine_valid;
  logic [DATA_WIDTH-1:0] spine_data;
  logic [DATA_WIDTH-1:0] selected_data;
  logic                  gate_enable;
  logic                  gated_clk;

  // Register the granted bank beside the arbiters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= '0;
      spine_valid <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      select <= grant;
      spine_valid <= |select;
      response_valid <= spine_valid;
    end
  end

  // Pick the read word of the granted bank
  always_comb begin
    selected_data = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (select[bank])
        selected_data = selected_data | bank_rdata[bank];
    end
  end

  // Clock the data registers only while a word is on its way
  assign gate_enable = (|select) | spine_valid;

  lzc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Register the word in the spine, then beside the lane
  always_ff @(posedge gated_clk) begin
    spine_data <= selected_data;
    response_data <= spine_data;
  end

  assign busy = (|select) | spine_valid | response_valid;

endmodule
