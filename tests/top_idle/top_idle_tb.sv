// Top-level st_idle testbench

`timescale 1ns/1ps

module top_idle_tb;

  localparam int CONFIG_BEATS = 2048 + 8192 + 256 + 3 * 64;
  localparam int RECORD_LIMIT = 32;
  localparam int FRAME_LIMIT = 64;
  localparam int CASE_LIMIT = 16;
  localparam int RESET_CYCLES = 20;
  localparam longint QUIET_CYCLES = 128;
  localparam longint FRAME_BOUND = 4000;
  localparam longint READY_BOUND = 2000;

  // A beat taken in cycle t is held in the port register in t + 1, and st_idle, a flip-flop, shows it in t + 2.
  // A frame's last beat is held in the output register in its own cycle, so st_idle is low one cycle later.
  localparam longint HOLD_LAG = 2;
  localparam longint FRAME_LAG = 1;

  // The rise waits for a few register stages and the dictionary status beat, far less than 64 cycles. The bound
  // stays well inside the quiet time between packets, so a late rise is caught before the next packet.
  localparam longint RISE_BOUND = 64;

  // Case kinds
  localparam int KIND_RESET = 0;
  localparam int KIND_CONFIG = 1;
  localparam int KIND_RECORD = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real period_ns = 1.176;

  logic [127:0] s_axis_tdata = '0;
  logic [15:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic [3:0] s_axis_tuser = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;

  logic [127:0] m_axis_tdata;
  logic [15:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;

  logic [19:0] scan_out;
  logic st_idle;
  logic st_error;

  kinvara_lzc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .scan_en       (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out),
    .st_idle       (st_idle),
    .st_error      (st_error)
  );

  // Packet data, the configuration packets first and the record behind them
  localparam int RECORD_FIRST = CONFIG_BEATS;
  logic [151:0] stimulus [0:CONFIG_BEATS+RECORD_LIMIT-1];
  logic [151:0] frame_beats [0:FRAME_LIMIT-1];
  int packet_first [1:6];
  int packet_end [1:6];
  int record_count = 0;
  int frame_count = 0;
  string case_directory = "tests/cases";

  // Case records, written by the test sequence (name, kind, lag) and by the monitor (cycles, verdict)
  string case_name [0:CASE_LIMIT-1];
  int case_kind [0:CASE_LIMIT-1];
  int case_beats [0:CASE_LIMIT-1];
  int accepted_beats [0:CASE_LIMIT-1];
  longint case_lag [0:CASE_LIMIT-1];
  longint first_cycle [0:CASE_LIMIT-1];
  longint last_cycle [0:CASE_LIMIT-1];
  longint end_cycle [0:CASE_LIMIT-1];
  longint low_cycle [0:CASE_LIMIT-1];
  longint rise_cycle [0:CASE_LIMIT-1];
  longint fall_again_cycle [0:CASE_LIMIT-1];
  longint rise_again_cycle [0:CASE_LIMIT-1];
  longint wrong_cycle [0:CASE_LIMIT-1];
  string wrong_message [0:CASE_LIMIT-1];
  bit late [0:CASE_LIMIT-1];
  int case_count = 0;
  int frame_index = 0;
  bit released = 1'b0;
  bit stopped = 1'b0;

  // Driver controls, written by the test sequence on falling edges only
  int send_index = 0;
  int send_end = 0;
  int gap_beat = -1;
  int gap_cycles = 0;
  int gap_left = 0;
  longint last_accept_cycle = 0;

  longint cycle = 0;

  initial begin
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Offer the queued beats, with idle cycles before the gap beat
  always @(posedge clk) begin
    bit accepted;
    accepted = s_axis_tvalid && s_axis_tready;
    if (accepted) begin
      send_index++;
      last_accept_cycle = cycle;
      if (send_index == gap_beat) begin
        gap_left = gap_cycles;
      end
    end
    if (!s_axis_tvalid || accepted) begin
      if (send_index < send_end) begin
        if (gap_left > 0) begin
          gap_left--;
          s_axis_tvalid <= 1'b0;
        end else begin
          s_axis_tdata <= stimulus[send_index][127:0];
          s_axis_tkeep <= stimulus[send_index][143:128];
          s_axis_tlast <= stimulus[send_index][144];
          s_axis_tuser <= stimulus[send_index][148:145];
          s_axis_tvalid <= 1'b1;
        end
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  // Keep the first wrong value of a case
  function automatic void note_wrong(input int j, input longint at, input string message);
    if (wrong_cycle[j] < 0) begin
      wrong_cycle[j] = at;
      wrong_message[j] = message;
    end
  endfunction

  // Start a case record
  function automatic int open_case(input string name, input int kind, input int beats, input longint lag);
    int j;
    j = case_count;
    case_name[j] = name;
    case_kind[j] = kind;
    case_beats[j] = beats;
    accepted_beats[j] = 0;
    case_lag[j] = lag;
    first_cycle[j] = -1;
    last_cycle[j] = -1;
    end_cycle[j] = -1;
    low_cycle[j] = -1;
    rise_cycle[j] = -1;
    fall_again_cycle[j] = -1;
    rise_again_cycle[j] = -1;
    wrong_cycle[j] = -1;
    wrong_message[j] = "";
    late[j] = 1'b0;
    case_count = j + 1;
    return j;
  endfunction

  // Judge st_idle in every cycle
  always @(posedge clk) begin
    bit accepted;
    bit sent;
    int j;
    logic [151:0] want;
    logic [127:0] mask;
    accepted = s_axis_tvalid && s_axis_tready;
    sent = m_axis_tvalid && m_axis_tready;

    if (released && !stopped) begin
      // Apply each open case's rules
      for (int k = 0; k < case_count; k++) begin
        if (k + 1 < case_count && first_cycle[k + 1] >= 0 && cycle > first_cycle[k + 1]) begin
          continue;
        end
        if (first_cycle[k] >= 0 && low_cycle[k] < 0 && !st_idle) begin
          low_cycle[k] = cycle;
        end
        if (first_cycle[k] >= 0 && cycle >= first_cycle[k] + HOLD_LAG &&
            (end_cycle[k] < 0 || cycle <= end_cycle[k] + case_lag[k])) begin
          if (st_idle) begin
            note_wrong(k, cycle, "st_idle high while the packet is held");
          end
        end else if (end_cycle[k] >= 0 && cycle > end_cycle[k] + case_lag[k]) begin
          if (rise_cycle[k] < 0) begin
            if (st_idle) begin
              rise_cycle[k] = cycle;
            end else if (cycle > end_cycle[k] + RISE_BOUND && !late[k]) begin
              late[k] = 1'b1;
              note_wrong(k, cycle, $sformatf("st_idle still low %0d cycles after the end", RISE_BOUND));
            end
          end else if (fall_again_cycle[k] < 0) begin
            if (!st_idle) begin
              fall_again_cycle[k] = cycle;
              note_wrong(k, cycle, "st_idle fell again after it rose");
            end
          end else if (rise_again_cycle[k] < 0 && st_idle) begin
            rise_again_cycle[k] = cycle;
          end
        end
      end

      // Charge status errors and frame beats to the newest case
      j = case_count - 1;
      if (st_error) begin
        note_wrong(j, cycle, "st_error high");
      end
      if (sent) begin
        if (case_kind[j] != KIND_RECORD || end_cycle[j] >= 0 || frame_index >= frame_count) begin
          note_wrong(j, cycle, "frame beat with no record waiting");
        end else begin
          want = frame_beats[frame_index];
          for (int b = 0; b < 16; b++) begin
            mask[8*b +: 8] = {8{want[128 + b]}};
          end
          if (m_axis_tkeep != want[143:128] || m_axis_tlast != want[144] ||
              (m_axis_tdata & mask) != (want[127:0] & mask)) begin
            note_wrong(j, cycle, $sformatf("frame beat %0d differs from the model", frame_index));
          end
          frame_index++;
          if (m_axis_tlast) begin
            end_cycle[j] = cycle;
          end
        end
      end

      // Take the beat accepted in this cycle
      if (accepted) begin
        accepted_beats[j]++;
        if (first_cycle[j] < 0) begin
          first_cycle[j] = cycle;
        end
        if (s_axis_tlast) begin
          last_cycle[j] = cycle;
          if (case_kind[j] == KIND_CONFIG) begin
            end_cycle[j] = cycle;
          end
        end
      end
    end
  end

  // Read a case file of 152-bit beats into a queue
  task automatic read_file(input string name, input int limit, output logic [151:0] beats [$]);
    string path;
    string line;
    int handle;
    logic [151:0] beat;
    path = $sformatf("%s/%s", case_directory, name);
    beats = {};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("TOP-IDLE FAIL: cannot read %s", path);
      $fatal(1, "case files unusable");
    end
    while (beats.size() < limit && $fgets(line, handle) > 0) begin
      if ($sscanf(line, "%h", beat) != 1) begin
        $display("TOP-IDLE FAIL: %s line %0d is not a beat", path, beats.size() + 1);
        $fatal(1, "case files unusable");
      end
      beats.push_back(beat);
    end
    $fclose(handle);
  endtask

  // Load the configuration packets, the first workload record and its frame
  task automatic load_data();
    logic [151:0] beats [$];
    int expected_beats [1:6];
    int kind;
    int start;
    int packets;

    read_file("config.in.hex", CONFIG_BEATS + 1, beats);
    if (beats.size() != CONFIG_BEATS) begin
      $display("TOP-IDLE FAIL: config.in.hex has %0d beats, not %0d", beats.size(), CONFIG_BEATS);
      $fatal(1, "case files unusable");
    end
    foreach (beats[i]) begin
      stimulus[i] = beats[i];
    end

    // Check the six packets against the specification's lengths
    expected_beats = '{2048, 8192, 256, 64, 64, 64};
    for (int k = 1; k <= 6; k++) begin
      packet_first[k] = -1;
    end
    start = 0;
    packets = 0;
    for (int i = 0; i < CONFIG_BEATS; i++) begin
      if (stimulus[i][144]) begin
        kind = int'(stimulus[start][148:145]);
        if (kind < 1 || kind > 6 || packet_first[kind] >= 0 || i - start + 1 != expected_beats[kind]) begin
          $display("TOP-IDLE FAIL: config.in.hex packet %0d has kind %0d and %0d beats", packets, kind,
                   i - start + 1);
          $fatal(1, "case files unusable");
        end
        packet_first[kind] = start;
        packet_end[kind] = i + 1;
        packets++;
        start = i + 1;
      end
    end
    if (packets != 6 || start != CONFIG_BEATS) begin
      $display("TOP-IDLE FAIL: config.in.hex holds %0d whole packets", packets);
      $fatal(1, "case files unusable");
    end

    // Take the first record and the first frame
    read_file("workload.in.hex", RECORD_LIMIT, beats);
    record_count = 0;
    while (record_count < beats.size() && record_count < RECORD_LIMIT) begin
      stimulus[RECORD_FIRST + record_count] = beats[record_count];
      record_count++;
      if (beats[record_count - 1][144]) begin
        break;
      end
    end
    if (record_count == 0 || !stimulus[RECORD_FIRST + record_count - 1][144] ||
        stimulus[RECORD_FIRST][148:145] != 4'd0) begin
      $display("TOP-IDLE FAIL: workload.in.hex does not start with a record");
      $fatal(1, "case files unusable");
    end
    read_file("workload.out.hex", FRAME_LIMIT, beats);
    frame_count = 0;
    while (frame_count < beats.size()) begin
      frame_beats[frame_count] = beats[frame_count];
      frame_count++;
      if (beats[frame_count - 1][144]) begin
        break;
      end
    end
    if (frame_count == 0 || !frame_beats[frame_count - 1][144]) begin
      $display("TOP-IDLE FAIL: workload.out.hex does not start with a frame");
      $fatal(1, "case files unusable");
    end
    $display("top-idle: loaded %0d configuration beats, a record of %0d beats and its frame of %0d beats",
             CONFIG_BEATS, record_count, frame_count);
  endtask

  // Send beats first to last - 1, with a gap of idle cycles before the last, and wait until all are taken
  task automatic send(input string name, input int kind, input int first, input int last, input int gap,
                      input longint lag);
    void'(open_case(name, kind, last - first, lag));
    $display("top-idle: cycle %0d: sending %s (kind %0d, %0d beats, gap of %0d before the last)", cycle, name,
             stimulus[first][148:145], last - first, gap);
    gap_beat = last - 1;
    gap_cycles = gap;
    send_index = first;
    send_end = last;
    last_accept_cycle = cycle;
    while (send_index < send_end) begin
      @(negedge clk);
      if (cycle - last_accept_cycle > READY_BOUND) begin
        $display("top-idle: cycle %0d: no beat taken for %0d cycles", cycle, READY_BOUND);
        note_wrong(case_count - 1, cycle, "s_axis_tready stuck low");
        finish_run();
      end
    end
  endtask

  // Send one configuration packet and leave the input quiet
  task automatic send_configuration(input string name, input int kind, input int gap);
    send(name, KIND_CONFIG, packet_first[kind], packet_end[kind], gap, HOLD_LAG);
    repeat (QUIET_CYCLES) @(negedge clk);
  endtask

  // Send the record, wait for its frame and leave the input quiet
  task automatic send_record();
    longint waited;
    int j;
    send("record", KIND_RECORD, RECORD_FIRST, RECORD_FIRST + record_count, 0, FRAME_LAG);
    j = case_count - 1;
    waited = 0;
    while (end_cycle[j] < 0 && waited < FRAME_BOUND) begin
      @(negedge clk);
      waited++;
    end
    if (end_cycle[j] < 0) begin
      note_wrong(j, cycle, $sformatf("no frame %0d cycles after the record", FRAME_BOUND));
      end_cycle[j] = cycle;
    end else begin
      $display("top-idle: cycle %0d: frame of %0d beats sent", end_cycle[j], frame_count);
    end
    repeat (QUIET_CYCLES) @(negedge clk);
  endtask

  // Print one line for each case, then the verdict
  task automatic finish_run();
    int failed;
    string line;
    stopped = 1'b1;
    failed = 0;
    for (int j = 0; j < case_count; j++) begin
      if (case_kind[j] != KIND_RESET && accepted_beats[j] != case_beats[j]) begin
        note_wrong(j, cycle, $sformatf("%0d beats accepted", accepted_beats[j]));
      end
      if (end_cycle[j] >= 0 && rise_cycle[j] < 0) begin
        note_wrong(j, cycle, "st_idle never rose");
      end
      if (case_kind[j] == KIND_RESET) begin
        line = $sformatf("%s: released in cycle %0d, st_idle rose in cycle %0d", case_name[j], end_cycle[j],
                         rise_cycle[j]);
      end else begin
        line = $sformatf("%s: %0d beats in cycles %0d to %0d, st_idle low from cycle %0d", case_name[j],
                         case_beats[j], first_cycle[j], last_cycle[j], low_cycle[j]);
        if (case_kind[j] == KIND_RECORD) begin
          line = {line, $sformatf(", frame end in cycle %0d", end_cycle[j])};
        end
        line = {line, $sformatf(", rose in cycle %0d (%s + %0d)", rise_cycle[j],
                                case_kind[j] == KIND_RECORD ? "frame end" : "last beat",
                                rise_cycle[j] - end_cycle[j])};
      end
      if (fall_again_cycle[j] >= 0) begin
        line = {line, $sformatf(", fell in cycle %0d", fall_again_cycle[j])};
      end
      if (rise_again_cycle[j] >= 0) begin
        line = {line, $sformatf(", rose in cycle %0d", rise_again_cycle[j])};
      end
      if (wrong_cycle[j] >= 0) begin
        failed++;
        $display("FAIL %s; first wrong value in cycle %0d: %s", line, wrong_cycle[j], wrong_message[j]);
      end else begin
        $display("PASS %s", line);
      end
    end
    $display("top-idle: %0d of %0d cases failed, %0d cycles", failed, case_count, cycle);
    if (failed == 0) begin
      $display("TOP-IDLE PASS");
    end else begin
      $display("TOP-IDLE FAIL");
    end
    $finish;
  endtask

  initial begin
    int j;
    void'($value$plusargs("cases=%s", case_directory));
    $display("top-idle: st_idle after configuration packets, clock period %0.3f ns", period_ns);
    load_data();

    // Release reset and let st_idle rise
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    j = open_case("reset", KIND_RESET, 0, 0);
    end_cycle[j] = cycle;
    released = 1'b1;
    $display("top-idle: cycle %0d: reset released", cycle);
    repeat (QUIET_CYCLES) @(negedge clk);

    // Send the tables back to back and with a gap before the last beat
    send_configuration("literal", 3, 0);
    send_configuration("literal-gap4", 3, 4);
    send_configuration("fse-ll-gap1", 4, 1);
    send_configuration("fse-ml-gap2", 5, 2);
    send_configuration("fse-of", 6, 0);

    // Send the dictionary and the index
    send_configuration("dictionary", 1, 0);
    send_configuration("index", 2, 0);
    send_configuration("dictionary-gap3", 1, 3);
    send_configuration("index-gap5", 2, 5);

    // Send one record, whose frame must come out
    send_record();
    finish_run();
  end

endmodule
