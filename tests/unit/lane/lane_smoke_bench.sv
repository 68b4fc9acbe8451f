// Lane smoke bench: lzc_lane with a bank model against model frames

module lane_smoke_bench;

  localparam int LANE = 0;
  localparam int BANK_LATENCY = 6;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // vectors
  logic [71:0]  rin_memory [262144];
  logic [67:0]  frame_memory [262144];
  logic [255:0] dictionary [1024];
  logic [38:0]  index [8192];
  int rin_count;
  int table_count;
  int symbol_count;
  int frame_count;
  int gap_percent;
  int credit_percent;
  int reject_percent;
  string directory;

  // lane
  logic         rin_valid;
  logic [63:0]  rin_data;
  logic         rin_last;
  logic [2:0]   rin_bytes;
  logic [2:0]   rin_kind;
  logic         rin_credit;
  logic         rout_valid;
  logic [63:0]  rout_data;
  logic         rout_last;
  logic [2:0]   rout_bytes;
  logic         rout_head_valid;
  logic [6:0]   rout_head_beats;
  logic         rout_head_tag;
  logic         rout_credit;
  logic         bk_ireq_valid;
  logic [12:0]  bk_ireq_addr;
  logic         bk_dreq_valid;
  logic [9:0]   bk_dreq_addr;
  logic [1:0]   bk_own;
  logic         bk_irsp_valid = 1'b0;
  logic [38:0]  bk_irsp_data;
  logic         bk_drsp_valid = 1'b0;
  logic [255:0] bk_drsp_data;
  logic [3:0]   scan_out;
  logic         st_idle;

  lzc_lane u_lane (
    .clk             (clk),
    .rst_n           (rst_n),
    .rin_valid       (rin_valid),
    .rin_data        (rin_data),
    .rin_last        (rin_last),
    .rin_bytes       (rin_bytes),
    .rin_kind        (rin_kind),
    .rin_credit      (rin_credit),
    .rout_valid      (rout_valid),
    .rout_data       (rout_data),
    .rout_last       (rout_last),
    .rout_bytes      (rout_bytes),
    .rout_head_valid (rout_head_valid),
    .rout_head_beats (rout_head_beats),
    .rout_head_tag   (rout_head_tag),
    .rout_credit     (rout_credit),
    .bk_ireq_valid   (bk_ireq_valid),
    .bk_ireq_addr    (bk_ireq_addr),
    .bk_dreq_valid   (bk_dreq_valid),
    .bk_dreq_addr    (bk_dreq_addr),
    .bk_own          (bk_own),
    .bk_irsp_valid   (bk_irsp_valid),
    .bk_irsp_data    (bk_irsp_data),
    .bk_drsp_valid   (bk_drsp_valid),
    .bk_drsp_data    (bk_drsp_data),
    .scan_en         (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out),
    .st_idle         (st_idle)
  );

  // bank model: edge t launches a request, the lane captures the answer at edge t + 6
  int   edge_count;
  logic index_valid_pipe [BANK_LATENCY];
  logic [38:0] index_data_pipe [BANK_LATENCY];
  logic dict_valid_pipe [BANK_LATENCY];
  logic [255:0] dict_data_pipe [BANK_LATENCY];
  int   index_requests;
  int   index_rejects;
  int   dict_requests;
  int   dict_rejects;

  // The owner of bank b for the request launched at edge t is the lane with (lane + t) mod 4 = b.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_count <= 0;
      bk_own     <= 2'(LANE + 2);
      for (int k = 0; k < BANK_LATENCY; k++) begin
        index_valid_pipe[k] <= 1'b0;
        dict_valid_pipe[k]  <= 1'b0;
      end
      bk_irsp_valid <= 1'b0;
      bk_drsp_valid <= 1'b0;
      index_requests <= 0;
      index_rejects  <= 0;
      dict_requests  <= 0;
      dict_rejects   <= 0;
    end else begin
      automatic int t = edge_count;
      automatic logic [1:0] owned = 2'(LANE + t);
      automatic logic index_granted = (bk_ireq_addr[1:0] == owned) || ($urandom_range(99) >= reject_percent);
      automatic logic dict_granted = (bk_dreq_addr[1:0] == owned) || ($urandom_range(99) >= reject_percent);
      edge_count <= edge_count + 1;
      bk_own <= 2'(LANE + t + 3);

      // stage 0 holds what the lane launched at the last edge
      index_valid_pipe[0] <= bk_ireq_valid & index_granted;
      index_data_pipe[0]  <= index[bk_ireq_addr];
      dict_valid_pipe[0]  <= bk_dreq_valid & dict_granted;
      dict_data_pipe[0]   <= dictionary[bk_dreq_addr];
      if (bk_ireq_valid) begin
        index_requests <= index_requests + 1;
        index_rejects  <= index_rejects + int'(!index_granted);
      end
      if (bk_dreq_valid) begin
        dict_requests <= dict_requests + 1;
        dict_rejects  <= dict_rejects + int'(!dict_granted);
      end
      for (int k = 1; k < BANK_LATENCY - 2; k++) begin
        index_valid_pipe[k] <= index_valid_pipe[k-1];
        index_data_pipe[k]  <= index_data_pipe[k-1];
        dict_valid_pipe[k]  <= dict_valid_pipe[k-1];
        dict_data_pipe[k]   <= dict_data_pipe[k-1];
      end
      bk_irsp_valid <= index_valid_pipe[BANK_LATENCY-3];
      bk_irsp_data  <= index_valid_pipe[BANK_LATENCY-3] ? index_data_pipe[BANK_LATENCY-3] : 39'd0;
      bk_drsp_valid <= dict_valid_pipe[BANK_LATENCY-3];
      bk_drsp_data  <= dict_valid_pipe[BANK_LATENCY-3] ? dict_data_pipe[BANK_LATENCY-3] : 256'd0;
    end
  end

  // record input driver
  int credits_held;
  int rin_index;
  logic record_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rin_valid    <= 1'b0;
      rin_index    <= 0;
      credits_held <= 0;
      record_open  <= 1'b0;
    end else begin
      automatic int held = credits_held + int'(rin_credit);
      automatic logic go = 1'b0;
      if (rin_index < table_count)
        go = 1'b1;
      else if (rin_index < rin_count) begin
        if (record_open)
          go = 1'b1;
        else if ((held > 0) && ($urandom_range(99) >= gap_percent))
          go = 1'b1;
      end
      rin_valid <= go;
      if (go) begin
        {rin_kind, rin_last, rin_bytes, rin_data} <= rin_memory[rin_index][70:0];
        rin_index <= rin_index + 1;
        if ((rin_index >= table_count) && !record_open)
          held = held - 1;
        if (rin_index >= table_count)
          record_open <= ~rin_memory[rin_index][67];
      end
      credits_held <= held;
      if (held > 2)
        $fatal(1, "more than two credits held");
    end
  end

  // merger stand-in
  logic last_tag;
  logic tag_seen;
  int   credits_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rout_credit <= 1'b0;
      credits_due <= 0;
      last_tag    <= 1'b0;
      tag_seen    <= 1'b0;
    end else begin
      automatic int due = credits_due;
      if (rout_head_valid && (rout_head_tag != last_tag || !tag_seen) && (credits_due == 0)) begin
        due = int'(rout_head_beats);
        last_tag <= rout_head_tag;
        tag_seen <= 1'b1;
      end
      rout_credit <= 1'b0;
      if ((due > 0) && ($urandom_range(99) < credit_percent)) begin
        rout_credit <= 1'b1;
        due = due - 1;
      end
      credits_due <= due;
    end
  end

  // frame checker
  int frame_index;
  int frames_checked;
  int mismatches;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_index    <= 0;
      frames_checked <= 0;
      mismatches     <= 0;
    end else if (rout_valid) begin
      automatic logic [67:0] expected = frame_memory[frame_index];
      if ({rout_last, rout_bytes, rout_data} != expected) begin
        mismatches <= mismatches + 1;
        if (mismatches < 10)
          $display("beat %0d of frame %0d: got last %0d bytes %0d data %016x, expected last %0d bytes %0d data %016x",
                   frame_index, frames_checked, rout_last, rout_bytes, rout_data, expected[67], expected[66:64],
                   expected[63:0]);
      end
      frame_index <= frame_index + 1;
      if (rout_last) begin
        frames_checked <= frames_checked + 1;
        if ((frames_checked + 1) % 25 == 0)
          $display("%0d frames checked at cycle %0t", frames_checked + 1, $time / 10);
      end
    end
  end

  // run
  initial begin
    int handle;
    if (!$value$plusargs("vectors=%s", directory))
      directory = "build/lane/vectors";
    if (!$value$plusargs("gap=%d", gap_percent))
      gap_percent = 20;
    if (!$value$plusargs("credit=%d", credit_percent))
      credit_percent = 70;
    if (!$value$plusargs("reject=%d", reject_percent))
      reject_percent = 30;
    handle = $fopen({directory, "/counts.txt"}, "r");
    if (handle == 0)
      $fatal(1, "no vectors in %s", directory);
    void'($fscanf(handle, "%d %d %d %d", rin_count, table_count, symbol_count, frame_count));
    $fclose(handle);
    $readmemh({directory, "/rin.hex"}, rin_memory, 0, rin_count - 1);
    $readmemh({directory, "/frames.hex"}, frame_memory, 0, frame_count - 1);
    $readmemh({directory, "/dictionary.hex"}, dictionary);
    $readmemh({directory, "/index.hex"}, index);
    $display("bench: %0d rin beats, %0d frame beats, gap %0d%%, credit %0d%%, reject %0d%%", rin_count, frame_count,
             gap_percent, credit_percent, reject_percent);
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    fork
      begin
        wait (frame_index == frame_count);
        repeat (50) @(posedge clk);
      end
      begin
        repeat (2000 * frame_count + 20000) @(posedge clk);
        $display("timeout: %0d of %0d frame beats, %0d of %0d rin beats", frame_index, frame_count, rin_index,
                 rin_count);
        $fatal(1, "FAIL: timeout");
      end
    join_any
    if (!st_idle)
      $display("note: st_idle low after the last frame");
    if (mismatches != 0 || frame_index != frame_count || rout_valid)
      $fatal(1, "FAIL: %0d mismatching beats", mismatches);
    $display("index requests %0d (%0d rejected), dictionary requests %0d (%0d rejected)", index_requests,
             index_rejects, dict_requests, dict_rejects);
    $display("PASS: %0d frames, %0d beats in %0t cycles", frames_checked, frame_index, $time / 10);
    $finish;
  end

endmodule
