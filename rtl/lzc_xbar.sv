// Bank crossbar

module lzc_xbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]        ireq_valid,
  input  logic [3:0][12:0]  ireq_addr,
  input  logic [3:0]        dreq_valid,
  input  logic [3:0][9:0]   dreq_addr,
  output logic [3:0][1:0]   own,
  output logic [3:0]        irsp_valid,
  output logic [3:0][38:0]  irsp_data,
  output logic [3:0]        drsp_valid,
  output logic [3:0][255:0] drsp_data,

  input  logic             cfg_index_valid,
  input  logic [12:0]      cfg_index_addr,
  input  logic [38:0]      cfg_index_data,
  input  logic             cfg_dict_valid,
  input  logic [9:0]       cfg_dict_addr,
  input  logic [255:0]     cfg_dict_data,

  output logic             idle
);

  logic [3:0]        index_lane_valid;
  logic [3:0][12:0]  index_lane_addr;
  logic [3:0]        dict_lane_valid;
  logic [3:0][9:0]   dict_lane_addr;

  logic              index_write_valid;
  logic [12:0]       index_write_addr;
  logic [38:0]       index_write_data;
  logic              dict_write_valid;
  logic [9:0]        dict_write_addr;
  logic [255:0]      dict_write_data;

  logic [3:0][3:0]   index_request_valid;
  logic [3:0][3:0]   dict_request_valid;
  logic [3:0][3:0][10:0] index_request_addr;
  logic [3:0][3:0][7:0]  dict_request_addr;

  logic [3:0]        index_ce;
  logic [3:0]        index_we;
  logic [3:0][10:0]  index_addr;
  logic [3:0][38:0]  index_rdata;
  logic [3:0]        dict_ce;
  logic [3:0]        dict_we;
  logic [3:0][7:0]   dict_addr;
  logic [3:0][255:0] dict_rdata;

  logic [3:0][3:0]   index_grant;
  logic [3:0][3:0]   dict_grant;
  logic [3:0][3:0]   index_lane_grant;
  logic [3:0][3:0]   dict_lane_grant;
  logic [3:0]        index_bank_busy;
  logic [3:0]        dict_bank_busy;
  logic [3:0]        index_return_busy;
  logic [3:0]        dict_return_busy;

  // Register requests beside each lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_lane_valid <= '0;
      dict_lane_valid <= '0;
    end else begin
      index_lane_valid <= ireq_valid;
      dict_lane_valid <= dreq_valid;
    end
  end

  always_ff @(posedge clk) begin
    index_lane_addr <= ireq_addr;
    dict_lane_addr <= dreq_addr;
  end

  // Drive bank ownership two cycles ahead
  // Lane i owns bank (i + t) mod 4 for a request launched at edge t, and bk_own is driven in cycle t - 2.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!rst_n)
        own[lane] <= 2'(lane + 2);
      else
        own[lane] <= own[lane] + 2'd1;
    end
  end

  // Register configuration writes beside the banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_write_valid <= 1'b0;
      dict_write_valid <= 1'b0;
    end else begin
      index_write_valid <= cfg_index_valid;
      dict_write_valid <= cfg_dict_valid;
    end
  end

  // Load the write data only for a write, to keep record traffic off the SRAM data pins
  always_ff @(posedge clk) begin
    index_write_addr <= cfg_index_addr;
    dict_write_addr <= cfg_dict_addr;
    if (cfg_index_valid)
      index_write_data <= cfg_index_data;
    if (cfg_dict_valid)
      dict_write_data <= cfg_dict_data;
  end

  // Steer each request to its bank
  for (genvar bank = 0; bank < 4; bank++) begin : g_steer
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign index_request_valid[bank][lane] = index_lane_valid[lane] & (index_lane_addr[lane][1:0] == 2'(bank));
      assign index_request_addr[bank][lane] = index_lane_addr[lane][12:2];
      assign dict_request_valid[bank][lane] = dict_lane_valid[lane] & (dict_lane_addr[lane][1:0] == 2'(bank));
      assign dict_request_addr[bank][lane] = dict_lane_addr[lane][9:2];
      assign index_lane_grant[lane][bank] = index_grant[bank][lane];
      assign dict_lane_grant[lane][bank] = dict_grant[bank][lane];
    end
  end

  // Arbitrate and access the banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    lzc_bank_arbiter #(
      .BANK       (bank),
      .ADDR_WIDTH (11)
    ) u_index_arbiter (
      .clk           (clk),
      .rst_n         (rst_n),
      .request_valid (index_request_valid[bank]),
      .request_addr  (index_request_addr[bank]),
      .write_valid   (index_write_valid & (index_write_addr[1:0] == 2'(bank))),
      .write_addr    (index_write_addr[12:2]),
      .sram_ce       (index_ce[bank]),
      .sram_we       (index_we[bank]),
      .sram_addr     (index_addr[bank]),
      .grant         (index_grant[bank]),
      .busy          (index_bank_busy[bank])
    );

    lzc_index_bank u_index_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (index_ce[bank]),
      .we      (index_we[bank]),
      .addr    (index_addr[bank]),
      .wdata   (index_write_data),
      .rdata   (index_rdata[bank])
    );

    lzc_bank_arbiter #(
      .BANK       (bank),
      .ADDR_WIDTH (8)
    ) u_dict_arbiter (
      .clk           (clk),
      .rst_n         (rst_n),
      .request_valid (dict_request_valid[bank]),
      .request_addr  (dict_request_addr[bank]),
      .write_valid   (dict_write_valid & (dict_write_addr[1:0] == 2'(bank))),
      .write_addr    (dict_write_addr[9:2]),
      .sram_ce       (dict_ce[bank]),
      .sram_we       (dict_we[bank]),
      .sram_addr     (dict_addr[bank]),
      .grant         (dict_grant[bank]),
      .busy          (dict_bank_busy[bank])
    );

    lzc_dict_bank u_dict_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (dict_ce[bank]),
      .we      (dict_we[bank]),
      .addr    (dict_addr[bank]),
      .wdata   (dict_write_data),
      .rdata   (dict_rdata[bank])
    );
  end

  // Return the read words
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    lzc_return_path #(
      .DATA_WIDTH (39)
    ) u_index_return (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .grant          (index_lane_grant[lane]),
      .bank_rdata     (index_rdata),
      .response_valid (irsp_valid[lane]),
      .response_data  (irsp_data[lane]),
      .busy           (index_return_busy[lane])
    );

    lzc_return_path #(
      .DATA_WIDTH (256)
    ) u_dict_return (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .grant          (dict_lane_grant[lane]),
      .bank_rdata     (dict_rdata),
      .response_valid (drsp_valid[lane]),
      .response_data  (drsp_data[lane]),
      .busy           (dict_return_busy[lane])
    );
  end

  assign idle = ~(|index_lane_valid) & ~(|dict_lane_valid) & ~(|index_bank_busy) & ~(|dict_bank_busy)
              & ~(|index_return_busy) & ~(|dict_return_busy) & ~index_write_valid & ~dict_write_valid;

endmodule
