// Kinvara-LZC top

module kinvara_lzc (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [3:0]   s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out,

  output logic         st_idle,
  output logic         st_error
);

  logic               reset_first_n;
  logic               reset_top_n;
  logic [3:0]         reset_lane_n;
  logic [3:0]         lane_reset_n;
  logic [3:0]         port_open_delay;
  logic               port_reset_n;

  logic               record_valid;
  logic               record_ready;
  logic [127:0]       record_data;
  logic [15:0]        record_keep;
  logic               record_last;
  logic [3:0]         record_user;

  logic               frame_valid;
  logic               frame_ready;
  logic [127:0]       frame_data;
  logic [15:0]        frame_keep;
  logic               frame_last;

  logic [3:0]         rin_valid;
  logic [63:0]        rin_data;
  logic               rin_last;
  logic [2:0]         rin_bytes;
  logic [2:0]         rin_kind;
  logic [3:0]         rin_credit;

  logic [3:0]         rout_valid;
  logic [3:0][63:0]   rout_data;
  logic [3:0]         rout_last;
  logic [3:0][2:0]    rout_bytes;
  logic [3:0]         rout_head_valid;
  logic [3:0][6:0]    rout_head_beats;
  logic [3:0]         rout_head_tag;
  logic [3:0]         rout_credit;

  logic [3:0]         ireq_valid;
  logic [3:0][12:0]   ireq_addr;
  logic [3:0]         dreq_valid;
  logic [3:0][9:0]    dreq_addr;
  logic [3:0][1:0]    bank_own;
  logic [3:0]         irsp_valid;
  logic [3:0][38:0]   irsp_data;
  logic [3:0]         drsp_valid;
  logic [3:0][255:0]  drsp_data;

  logic               cfg_index_valid;
  logic [12:0]        cfg_index_addr;
  logic [38:0]        cfg_index_data;
  logic               cfg_dict_valid;
  logic [9:0]         cfg_dict_addr;
  logic [255:0]       cfg_dict_data;

  logic               order_valid;
  logic [1:0]         order_lane;
  logic               order_pop;
  logic               frame_sent;
  logic [1:0]         sent_lane;
  logic [9:0]         sent_length;

  logic [3:0]         lane_idle;
  logic [3:0]         lane_idle_held;
  logic               distributor_idle;
  logic               distributor_error;
  logic               merger_idle;
  logic               xbar_idle;

  // Register the reset twice, one copy per lane at the second stage
  // The copies carry keep, because synthesis would otherwise merge these equal flops into one.
  // Every stage and every lane pin also takes rst_n itself, because a stage starts at a random value and only rst_n
  // is low from the first edge. Every register is then held in reset from the second edge until the release.
  always_ff @(posedge clk) begin
    reset_first_n <= rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_top_n <= reset_first_n & rst_n;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_reset
    (* keep *)
    always_ff @(posedge clk) begin
      reset_lane_n[lane] <= reset_first_n & rst_n;
    end
  end

  assign lane_reset_n = reset_lane_n & {4{rst_n}};

  // Keep both ports closed from the first edge at which rst_n is low through its first 5 high cycles
  // The port registers take rst_n itself, so they close one edge after rst_n falls rather than after the
  // two reset stages.
  always_ff @(posedge clk) begin
    if (!rst_n)
      port_open_delay <= '0;
    else
      port_open_delay <= {port_open_delay[2:0], 1'b1};
  end

  assign port_reset_n = rst_n & reset_first_n & reset_top_n;

  // Check the reset length at every stage
  // A release after fewer low cycles than the specification's minimum means that a stage started released, as a
  // random start state can leave it.
  localparam int RESET_MINIMUM = 16;

  logic [5:0] reset_stage_n;

  assign reset_stage_n = {lane_reset_n, reset_top_n, port_reset_n};

  for (genvar stage = 0; stage < 6; stage++) begin : g_reset_check
    int low_cycles;

    initial low_cycles = 0;

    always @(posedge clk) begin
      if (!reset_stage_n[stage]) begin
        low_cycles <= low_cycles + 1;
      end else begin
        assert (low_cycles == 0 || low_cycles >= RESET_MINIMUM)
          else $error("reset stage %0d released after %0d cycles", stage, low_cycles);
        low_cycles <= 0;
      end
    end
  end

  // Check that every stage follows rst_n down within one edge
  logic reset_was_low;

  initial reset_was_low = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      assert (!port_reset_n && lane_reset_n == 4'd0)
        else $error("port or lane reset high while rst_n is low");
    end
    if (reset_was_low) begin
      assert (!reset_top_n)
        else $error("top reset high one cycle after rst_n was low");
    end
    reset_was_low <= !rst_n;
  end

  // Register the record input
  lzc_axis_slice #(
    .WIDTH         (128 + 16 + 1 + 4),
    .CONTROL_WIDTH (16 + 1 + 4)
  ) u_record_port (
    .clk       (clk),
    .rst_n     (port_reset_n),
    .enable    (port_open_delay[3]),
    .in_valid  (s_axis_tvalid),
    .in_ready  (s_axis_tready),
    .in_data   ({s_axis_tuser, s_axis_tlast, s_axis_tkeep, s_axis_tdata}),
    .out_valid (record_valid),
    .out_ready (record_ready),
    .out_data  ({record_user, record_last, record_keep, record_data})
  );

  // Distribute records and configuration
  lzc_distributor u_distributor (
    .clk             (clk),
    .rst_n           (reset_top_n),
    .in_valid        (record_valid),
    .in_ready        (record_ready),
    .in_data         (record_data),
    .in_keep         (record_keep),
    .in_last         (record_last),
    .in_user         (record_user),
    .rin_valid       (rin_valid),
    .rin_data        (rin_data),
    .rin_last        (rin_last),
    .rin_bytes       (rin_bytes),
    .rin_kind        (rin_kind),
    .rin_credit      (rin_credit),
    .lane_idle       (lane_idle_held),
    .cfg_index_valid (cfg_index_valid),
    .cfg_index_addr  (cfg_index_addr),
    .cfg_index_data  (cfg_index_data),
    .cfg_dict_valid  (cfg_dict_valid),
    .cfg_dict_addr   (cfg_dict_addr),
    .cfg_dict_data   (cfg_dict_data),
    .order_valid     (order_valid),
    .order_lane      (order_lane),
    .order_pop       (order_pop),
    .frame_sent      (frame_sent),
    .sent_lane       (sent_lane),
    .sent_length     (sent_length),
    .idle            (distributor_idle),
    .error           (distributor_error)
  );

  // Serve the dictionary and index banks
  lzc_xbar u_xbar (
    .clk             (clk),
    .rst_n           (reset_top_n),
    .scan_en         (scan_en),
    .ireq_valid      (ireq_valid),
    .ireq_addr       (ireq_addr),
    .dreq_valid      (dreq_valid),
    .dreq_addr       (dreq_addr),
    .own             (bank_own),
    .irsp_valid      (irsp_valid),
    .irsp_data       (irsp_data),
    .drsp_valid      (drsp_valid),
    .drsp_data       (drsp_data),
    .cfg_index_valid (cfg_index_valid),
    .cfg_index_addr  (cfg_index_addr),
    .cfg_index_data  (cfg_index_data),
    .cfg_dict_valid  (cfg_dict_valid),
    .cfg_dict_addr   (cfg_dict_addr),
    .cfg_dict_data   (cfg_dict_data),
    .idle            (xbar_idle)
  );

  // Check every lane request against the arbiters' schedule
  // The arbiters take lane + t (mod 4) as the owner of the bank for a request launched t cycles after their reset.
  // A request to another bank means that bk_own or the launch is out of phase, and the lane cannot retry it.
  logic [1:0] launch_phase;
  logic       schedule_known;

  initial schedule_known = 1'b0;

  always @(posedge clk) begin
    if (!reset_top_n) begin
      launch_phase   <= 2'd0;
      schedule_known <= 1'b1;
    end else begin
      launch_phase <= launch_phase + 2'd1;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_bank_check
    logic [1:0] owned_bank;

    assign owned_bank = 2'(lane) + launch_phase;

    always @(posedge clk) begin
      if (reset_top_n && schedule_known) begin
        assert (!(ireq_valid[lane] && ireq_addr[lane][1:0] != owned_bank))
          else $error("lane %0d launched an index request to bank %0d in its owned cycle of bank %0d", lane,
                      ireq_addr[lane][1:0], owned_bank);
        assert (!(dreq_valid[lane] && dreq_addr[lane][1:0] != owned_bank))
          else $error("lane %0d launched a line request to bank %0d in its owned cycle of bank %0d", lane,
                      dreq_addr[lane][1:0], owned_bank);
      end
    end
  end

  // Compression lanes
  lzc_lane u_lane0 (
    .clk             (clk),
    .rst_n           (lane_reset_n[0]),
    .rin_valid       (rin_valid[0]),
    .rin_data        (rin_data),
    .rin_last        (rin_last),
    .rin_bytes       (rin_bytes),
    .rin_kind        (rin_kind),
    .rin_credit      (rin_credit[0]),
    .rout_valid      (rout_valid[0]),
    .rout_data       (rout_data[0]),
    .rout_last       (rout_last[0]),
    .rout_bytes      (rout_bytes[0]),
    .rout_head_valid (rout_head_valid[0]),
    .rout_head_beats (rout_head_beats[0]),
    .rout_head_tag   (rout_head_tag[0]),
    .rout_credit     (rout_credit[0]),
    .bk_ireq_valid   (ireq_valid[0]),
    .bk_ireq_addr    (ireq_addr[0]),
    .bk_dreq_valid   (dreq_valid[0]),
    .bk_dreq_addr    (dreq_addr[0]),
    .bk_own          (bank_own[0]),
    .bk_irsp_valid   (irsp_valid[0]),
    .bk_irsp_data    (irsp_data[0]),
    .bk_drsp_valid   (drsp_valid[0]),
    .bk_drsp_data    (drsp_data[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .st_idle         (lane_idle[0])
  );

  lzc_lane u_lane1 (
    .clk             (clk),
    .rst_n           (lane_reset_n[1]),
    .rin_valid       (rin_valid[1]),
    .rin_data        (rin_data),
    .rin_last        (rin_last),
    .rin_bytes       (rin_bytes),
    .rin_kind        (rin_kind),
    .rin_credit      (rin_credit[1]),
    .rout_valid      (rout_valid[1]),
    .rout_data       (rout_data[1]),
    .rout_last       (rout_last[1]),
    .rout_bytes      (rout_bytes[1]),
    .rout_head_valid (rout_head_valid[1]),
    .rout_head_beats (rout_head_beats[1]),
    .rout_head_tag   (rout_head_tag[1]),
    .rout_credit     (rout_credit[1]),
    .bk_ireq_valid   (ireq_valid[1]),
    .bk_ireq_addr    (ireq_addr[1]),
    .bk_dreq_valid   (dreq_valid[1]),
    .bk_dreq_addr    (dreq_addr[1]),
    .bk_own          (bank_own[1]),
    .bk_irsp_valid   (irsp_valid[1]),
    .bk_irsp_data    (irsp_data[1]),
    .bk_drsp_valid   (drsp_valid[1]),
    .bk_drsp_data    (drsp_data[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .st_idle         (lane_idle[1])
  );

  lzc_lane u_lane2 (
    .clk             (clk),
    .rst_n           (lane_reset_n[2]),
    .rin_valid       (rin_valid[2]),
    .rin_data        (rin_data),
    .rin_last        (rin_last),
    .rin_bytes       (rin_bytes),
    .rin_kind        (rin_kind),
    .rin_credit      (rin_credit[2]),
    .rout_valid      (rout_valid[2]),
    .rout_data       (rout_data[2]),
    .rout_last       (rout_last[2]),
    .rout_bytes      (rout_bytes[2]),
    .rout_head_valid (rout_head_valid[2]),
    .rout_head_beats (rout_head_beats[2]),
    .rout_head_tag   (rout_head_tag[2]),
    .rout_credit     (rout_credit[2]),
    .bk_ireq_valid   (ireq_valid[2]),
    .bk_ireq_addr    (ireq_addr[2]),
    .bk_dreq_valid   (dreq_valid[2]),
    .bk_dreq_addr    (dreq_addr[2]),
    .bk_own          (bank_own[2]),
    .bk_irsp_valid   (irsp_valid[2]),
    .bk_irsp_data    (irsp_data[2]),
    .bk_drsp_valid   (drsp_valid[2]),
    .bk_drsp_data    (drsp_data[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .st_idle         (lane_idle[2])
  );

  lzc_lane u_lane3 (
    .clk             (clk),
    .rst_n           (lane_reset_n[3]),
    .rin_valid       (rin_valid[3]),
    .rin_data        (rin_data),
    .rin_last        (rin_last),
    .rin_bytes       (rin_bytes),
    .rin_kind        (rin_kind),
    .rin_credit      (rin_credit[3]),
    .rout_valid      (rout_valid[3]),
    .rout_data       (rout_data[3]),
    .rout_last       (rout_last[3]),
    .rout_bytes      (rout_bytes[3]),
    .rout_head_valid (rout_head_valid[3]),
    .rout_head_beats (rout_head_beats[3]),
    .rout_head_tag   (rout_head_tag[3]),
    .rout_credit     (rout_credit[3]),
    .bk_ireq_valid   (ireq_valid[3]),
    .bk_ireq_addr    (ireq_addr[3]),
    .bk_dreq_valid   (dreq_valid[3]),
    .bk_dreq_addr    (dreq_addr[3]),
    .bk_own          (bank_own[3]),
    .bk_irsp_valid   (irsp_valid[3]),
    .bk_irsp_data    (irsp_data[3]),
    .bk_drsp_valid   (drsp_valid[3]),
    .bk_drsp_data    (drsp_data[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16]),
    .st_idle         (lane_idle[3])
  );

  // Merge frames in record order
  lzc_merger u_merger (
    .clk             (clk),
    .rst_n           (reset_top_n),
    .order_valid     (order_valid),
    .order_lane      (order_lane),
    .order_pop       (order_pop),
    .rout_valid      (rout_valid),
    .rout_data       (rout_data),
    .rout_last       (rout_last),
    .rout_bytes      (rout_bytes),
    .rout_head_valid (rout_head_valid),
    .rout_head_beats (rout_head_beats),
    .rout_head_tag   (rout_head_tag),
    .rout_credit     (rout_credit),
    .out_valid       (frame_valid),
    .out_ready       (frame_ready),
    .out_data        (frame_data),
    .out_keep        (frame_keep),
    .out_last        (frame_last),
    .frame_sent      (frame_sent),
    .sent_lane       (sent_lane),
    .sent_length     (sent_length),
    .idle            (merger_idle)
  );

  // Register the frame output
  lzc_axis_slice #(
    .WIDTH         (128 + 16 + 1),
    .CONTROL_WIDTH (16 + 1)
  ) u_frame_port (
    .clk       (clk),
    .rst_n     (port_reset_n),
    .enable    (1'b1),
    .in_valid  (frame_valid),
    .in_ready  (frame_ready),
    .in_data   ({frame_last, frame_keep, frame_data}),
    .out_valid (m_axis_tvalid),
    .out_ready (m_axis_tready),
    .out_data  ({m_axis_tlast, m_axis_tkeep, m_axis_tdata})
  );

  // Report status
  // A beat sent to a lane shows in lane_idle_held three cycles later, so the
  // beats of the last two cycles hold st_idle low until then.
  logic [1:0] rin_sent;

  always_ff @(posedge clk) begin
    if (!reset_top_n) begin
      lane_idle_held <= '0;
      rin_sent <= '0;
      st_idle <= 1'b0;
      st_error <= 1'b0;
    end else begin
      lane_idle_held <= lane_idle;
      rin_sent <= {rin_sent[0], |rin_valid};
      st_idle <= (&lane_idle_held) & distributor_idle & merger_idle & xbar_idle
               & ~record_valid & ~m_axis_tvalid & ~(|rin_sent);
      st_error <= distributor_error;
    end
  end

  // The top's own four chains are stitched after synthesis
  assign scan_out[3:0] = 4'd0;

endmodule
