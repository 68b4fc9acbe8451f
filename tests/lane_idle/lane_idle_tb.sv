// Lane idle status testbench

`timescale 1ns/1ps

module lane_idle_tb;

  parameter real PERIOD_NS = 10.0;

  localparam int RESET_CYCLES = 16;
  localparam int RECORD_CYCLE = RESET_CYCLES + 40;
  localparam int MAX_BEATS = 3;
  localparam int HEADER_BYTES = 8;

  // The lane registers its reset pin once, so its registers take their first step at the second edge after the
  // release, and st_idle shows the cleared state one cycle later still. Before that st_idle holds its reset value,
  // which the interface leaves open.
  localparam int IDLE_FROM = RESET_CYCLES + 2;

  // st_idle may stay low for this many cycles after the frame's last beat.
  localparam int RISE_BOUND = 1;
  localparam int TAIL_CYCLES = 32;
  localparam int TIMEOUT_CYCLES = 400;

  logic         clk;
  logic         rst_n;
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
  logic         bk_irsp_valid;
  logic [38:0]  bk_irsp_data;
  logic         bk_drsp_valid;
  logic [255:0] bk_drsp_data;
  logic         scan_en;
  logic [3:0]   scan_in;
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
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .st_idle         (st_idle)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // State of the running case
  int          record_length;
  int          beat_count;
  int          beat_cycle [MAX_BEATS];
  int          first_beat;
  int          last_beat;
  logic [7:0]  record [512];

  // Checks, each with its earliest miss of the case
  localparam int CHECK_KNOWN = 0;
  localparam int CHECK_IDLE = 1;
  localparam int CHECK_HELD = 2;
  localparam int CHECK_ONE_RISE = 3;
  localparam int CHECK_RISE_BOUND = 4;
  localparam int CHECK_PORTS = 5;
  localparam int CHECK_FRAME = 6;
  localparam int CHECKS = 7;

  string       check_name [CHECKS];
  int          miss_count [CHECKS];
  int          miss_cycle [CHECKS];
  logic        miss_value [CHECKS];
  string       miss_reason [CHECKS];
  string       changes;
  logic        previous_idle;
  int          fell_cycle;
  int          rise_cycle;
  int          record_credits;

  int          head_cycle;
  int          frame_beats;
  int          credits_given;
  int          credit_cycle [128];
  int          beats_seen;
  int          frame_first;
  int          frame_last;
  logic [7:0]  frame [1024];

  int          cases_failed;
  logic        withhold_credits;
  logic        stuck_idle;
  logic        stuck_value;
  int          flip_byte;
  logic        status_beat;
  logic        idle;

  // Count a miss and keep the earliest of its check
  task automatic wrong(input int check, input int cycle, input logic value, input string reason);
    if (miss_count[check] == 0 || cycle < miss_cycle[check]) begin
      miss_cycle[check] = cycle;
      miss_value[check] = value;
      miss_reason[check] = reason;
    end
    miss_count[check]++;
  endtask

  // Drive the record beats and the merger's credits for one cycle
  task automatic drive(input int cycle);
    rst_n = cycle >= RESET_CYCLES;
    rin_valid = 1'b0;
    rin_data = '0;
    rin_last = 1'b0;
    rin_bytes = 3'd0;
    rin_kind = 3'd0;
    for (int beat = 0; beat < beat_count; beat++) begin
      if (cycle == beat_cycle[beat]) begin
        rin_valid = 1'b1;
        rin_last = beat == beat_count - 1;
        rin_bytes = rin_last ? 3'(record_length - 8 * beat - 1) : 3'd7;
        for (int j = 0; j < 8; j++)
          rin_data[8 * j +: 8] = 8 * beat + j < record_length ? record[8 * beat + j] : 8'ha5;
        if (flip_byte >= 0 && flip_byte / 8 == beat)
          rin_data[8 * (flip_byte % 8) +: 8] = ~rin_data[8 * (flip_byte % 8) +: 8];
      end
    end

    // Send a dictionary status of loaded, after which the lane makes bank requests
    if (status_beat && cycle == RESET_CYCLES + 20) begin
      rin_valid = 1'b1;
      rin_data = 64'd1;
      rin_last = 1'b1;
      rin_kind = 3'd6;
    end

    // Credit the head frame one beat a cycle, as the merger would
    rout_credit = frame_beats > 0 && credits_given < frame_beats && !withhold_credits;
    if (rout_credit) begin
      credit_cycle[credits_given] = cycle;
      credits_given++;
    end
  endtask

  // Judge st_idle and the other outputs of one cycle
  task automatic observe(input int cycle);
    int expected_beats;
    int byte_index;

    if (cycle < RESET_CYCLES)
      return;

    // Take st_idle, or the value planted in its place
    idle = stuck_idle ? stuck_value : st_idle;

    // Record every change of st_idle
    if (cycle == RESET_CYCLES || idle !== previous_idle)
      changes = {changes, $sformatf(" %0d:%b", cycle, idle)};
    previous_idle = idle;

    // Check st_idle against the record's phase
    if ($isunknown(idle))
      wrong(CHECK_KNOWN, cycle, idle, "unknown");
    else if (cycle >= IDLE_FROM && cycle < first_beat + 2) begin
      if (idle !== 1'b1)
        wrong(CHECK_IDLE, cycle, idle, "low with no record held");
    end else if (cycle >= first_beat + 2 && cycle <= last_beat + 2) begin
      if (idle !== 1'b0)
        wrong(CHECK_HELD, cycle, idle, "high before the record's last beat was taken");
    end else if (cycle > last_beat + 2) begin
      if (idle === 1'b1 && rise_cycle < 0)
        rise_cycle = cycle;
      else if (idle === 1'b0 && rise_cycle >= 0) begin
        wrong(CHECK_ONE_RISE, rise_cycle, 1'b1, $sformatf("high while the record was held, low again at cycle %0d",
                                                          cycle));
        rise_cycle = -1;
      end
      if (idle === 1'b0 && frame_last >= 0 && cycle > frame_last + RISE_BOUND)
        wrong(CHECK_RISE_BOUND, cycle, idle, $sformatf("still low %0d cycles after the frame's last beat",
                                                       cycle - frame_last));
    end
    if (idle === 1'b0 && fell_cycle < 0 && cycle >= first_beat)
      fell_cycle = cycle;

    // Check the other control outputs
    if (cycle < IDLE_FROM)
      return;
    if ($isunknown(rin_credit) || $isunknown(rout_valid) || $isunknown(rout_head_valid))
      wrong(CHECK_PORTS, cycle, idle, "rin_credit, rout_valid or rout_head_valid unknown");
    if (bk_ireq_valid !== 1'b0 || bk_dreq_valid !== 1'b0)
      wrong(CHECK_PORTS, cycle, idle, "bank request with no dictionary loaded");
    if (rin_credit === 1'b1)
      record_credits++;

    // Take the frame's count from the first head after reset
    expected_beats = (HEADER_BYTES + record_length + 7) / 8;
    if (rout_head_valid === 1'b1 && frame_beats == 0) begin
      head_cycle = cycle;
      frame_beats = rout_head_beats;
      if (frame_beats != expected_beats)
        wrong(CHECK_FRAME, cycle, idle, $sformatf("head of %0d beats where the frame has %0d", frame_beats,
                                                  expected_beats));
    end

    // Collect the frame's beats
    if (rout_valid === 1'b1) begin
      if (beats_seen >= credits_given || credit_cycle[beats_seen] >= cycle)
        wrong(CHECK_FRAME, cycle, idle, $sformatf("frame beat %0d sent without its credit", beats_seen));
      if (rout_last !== (beats_seen == expected_beats - 1))
        wrong(CHECK_FRAME, cycle, idle, $sformatf("rout_last %b on beat %0d of %0d", rout_last, beats_seen,
                                                  expected_beats));
      if (rout_bytes !== (rout_last ? 3'((HEADER_BYTES + record_length - 1) % 8) : 3'd7))
        wrong(CHECK_FRAME, cycle, idle, $sformatf("rout_bytes %0d on beat %0d", rout_bytes, beats_seen));
      for (int j = 0; j < 8; j++)
        frame[8 * beats_seen + j] = rout_data[8 * j +: 8];
      if (frame_first < 0)
        frame_first = cycle;
      if (rout_last === 1'b1)
        frame_last = cycle;
      beats_seen++;
    end

    // Compare the whole frame with a stored frame of the record
    if (rout_valid === 1'b1 && rout_last === 1'b1) begin
      if ({frame[3], frame[2], frame[1], frame[0]} !== {14'd0, 10'(record_length), 5'd0, 1'b0, 2'd1}
          || {frame[7], frame[6], frame[5], frame[4]} !== 32'(8 * record_length))
        wrong(CHECK_FRAME, cycle, idle, "frame header is not that of a stored frame of the record");
      for (int j = 0; j < record_length; j++) begin
        byte_index = HEADER_BYTES + j;
        if (frame[byte_index] !== record[j]) begin
          wrong(CHECK_FRAME, cycle, idle, $sformatf("frame byte %0d is %h, record byte %0d is %h", byte_index,
                                                       frame[byte_index], j, record[j]));
          break;
        end
      end
    end
  endtask

  // Run one case from reset to a quiet lane after its frame
  task automatic run_case(input string name, input int length, input int beats, input int cycle0, input int cycle1,
                          input int cycle2);
    int cycle;
    int stop;
    string beat_list;
    string frame_cycles;
    int first_miss;

    record_length = length;
    beat_count = beats;
    beat_cycle[0] = cycle0;
    beat_cycle[1] = cycle1;
    beat_cycle[2] = cycle2;
    first_beat = beat_cycle[0];
    last_beat = beat_cycle[beats - 1];
    for (int j = 0; j < length; j++)
      record[j] = 8'(37 * j + 11 * length + 5);

    for (int check = 0; check < CHECKS; check++)
      miss_count[check] = 0;
    changes = "";
    previous_idle = 1'bx;
    fell_cycle = -1;
    rise_cycle = -1;
    record_credits = 0;
    head_cycle = -1;
    frame_beats = 0;
    credits_given = 0;
    beats_seen = 0;
    frame_first = -1;
    frame_last = -1;
    beat_list = "";
    for (int beat = 0; beat < beats; beat++)
      beat_list = {beat_list, $sformatf(" %0d", beat_cycle[beat])};
    $display("lane-idle: %s: record of %0d bytes, beats in cycles%s", name, length, beat_list);

    // Step through the case one cycle at a time
    stop = TIMEOUT_CYCLES;
    for (cycle = 0; cycle < stop; cycle++) begin
      @(negedge clk);
      observe(cycle);
      if (cycle == first_beat && record_credits == 0)
        wrong(CHECK_PORTS, cycle, idle, "no record credit before the first beat");
      if (frame_last >= 0 && rise_cycle >= 0 && stop == TIMEOUT_CYCLES)
        stop = (frame_last > rise_cycle ? frame_last : rise_cycle) + TAIL_CYCLES;
      drive(cycle);
    end
    if (frame_last < 0)
      wrong(CHECK_FRAME, cycle, idle, $sformatf("no complete frame by cycle %0d, %0d beats seen", cycle, beats_seen));
    else if (rise_cycle < 0)
      wrong(CHECK_RISE_BOUND, cycle, idle, "never high after the record");

    // Report the case
    $display("lane-idle: %s: st_idle changes (cycle:value):%s", name, changes);
    if (frame_last < 0)
      frame_cycles = "none";
    else
      frame_cycles = $sformatf("%0d to %0d", frame_first, frame_last);
    $display("lane-idle: %s: first beat %0d, st_idle fell %0d, head %0d, frame beats %s, st_idle rose %0d", name,
             first_beat, fell_cycle, head_cycle, frame_cycles, rise_cycle);
    $display("lane-idle: %s: %0d record credits", name, record_credits);
    first_miss = -1;
    for (int check = 0; check < CHECKS; check++) begin
      if (miss_count[check] > 0) begin
        $display("lane-idle: %s: check %s: %0d misses, first at cycle %0d, st_idle %b, %s", name,
                 check_name[check], miss_count[check], miss_cycle[check], miss_value[check], miss_reason[check]);
        if (first_miss < 0 || miss_cycle[check] < miss_cycle[first_miss])
          first_miss = check;
      end
    end
    if (first_miss < 0)
      $display("lane-idle: %s: PASS", name);
    else begin
      $display("lane-idle: %s: FAIL at cycle %0d, st_idle %b, %s", name, miss_cycle[first_miss],
               miss_value[first_miss], miss_reason[first_miss]);
      cases_failed++;
    end
  endtask

  // Drive the bank ownership as the crossbar does for lane 0
  always @(posedge clk) begin
    if (!rst_n)
      bk_own <= 2'd2;
    else
      bk_own <= bk_own + 2'd1;
  end

  initial begin
    rst_n = 1'b0;
    rin_valid = 1'b0;
    rin_data = '0;
    rin_last = 1'b0;
    rin_bytes = 3'd0;
    rin_kind = 3'd0;
    rout_credit = 1'b0;
    bk_irsp_valid = 1'b0;
    bk_irsp_data = '0;
    bk_drsp_valid = 1'b0;
    bk_drsp_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    cases_failed = 0;
    check_name[CHECK_KNOWN] = "known";
    check_name[CHECK_IDLE] = "idle-before";
    check_name[CHECK_HELD] = "held";
    check_name[CHECK_ONE_RISE] = "one-rise";
    check_name[CHECK_RISE_BOUND] = "rise-bound";
    check_name[CHECK_PORTS] = "ports";
    check_name[CHECK_FRAME] = "frame";
    withhold_credits = $test$plusargs("withhold_credits");
    if (withhold_credits)
      $display("lane-idle: no rout_credit is given, so no frame can leave");
    if ($value$plusargs("flip_byte=%d", flip_byte))
      $display("lane-idle: record byte %0d is sent inverted", flip_byte);
    else
      flip_byte = -1;
    status_beat = $test$plusargs("status_beat");
    if (status_beat)
      $display("lane-idle: a dictionary status of loaded is sent at cycle %0d", RESET_CYCLES + 20);
    stuck_idle = $value$plusargs("stuck_idle=%b", stuck_value);
    if (stuck_idle)
      $display("lane-idle: st_idle is judged as %b in every cycle in place of the lane's own", stuck_value);

    // Run every case from its own reset
    run_case("gap", 24, 3, RECORD_CYCLE, RECORD_CYCLE + 5, RECORD_CYCLE + 6);
    run_case("single", 5, 1, RECORD_CYCLE, -1, -1);
    run_case("burst", 24, 3, RECORD_CYCLE, RECORD_CYCLE + 1, RECORD_CYCLE + 2);
    run_case("middle-gap", 24, 3, RECORD_CYCLE, RECORD_CYCLE + 1, RECORD_CYCLE + 5);

    if (cases_failed == 0)
      $display("LANE-IDLE PASS");
    else
      $display("LANE-IDLE FAIL: %0d of 4 cases failed", cases_failed);
    $finish;
  end

endmodule
