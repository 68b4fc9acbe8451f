// Record distributor

module lzc_distributor #(
  parameter int ORDER_DEPTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [127:0]     in_data,
  input  logic [15:0]      in_keep,
  input  logic             in_last,
  input  logic [3:0]       in_user,

  output logic [3:0]       rin_valid,
  output logic [63:0]      rin_data,
  output logic             rin_last,
  output logic [2:0]       rin_bytes,
  output logic [2:0]       rin_kind,
  input  logic [3:0]       rin_credit,
  input  logic [3:0]       lane_idle,

  output logic             cfg_index_valid,
  output logic [12:0]      cfg_index_addr,
  output logic [38:0]      cfg_index_data,
  output logic             cfg_dict_valid,
  output logic [9:0]       cfg_dict_addr,
  output logic [255:0]     cfg_dict_data,

  output logic             order_valid,
  output logic [1:0]       order_lane,
  input  logic             order_pop,
  input  logic             frame_sent,
  input  logic [1:0]       sent_lane,
  input  logic [9:0]       sent_length,

  output logic             idle,
  output logic             error
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_RECORD,
    STATE_DISCARD,
    STATE_BARRIER,
    STATE_CONFIG,
    STATE_STATUS
  } state_t;

  localparam logic [3:0]  KIND_RECORD     = 4'd0;
  localparam logic [3:0]  KIND_DICTIONARY = 4'd1;
  localparam logic [3:0]  KIND_INDEX      = 4'd2;
  localparam logic [3:0]  KIND_LITERAL    = 4'd3;
  localparam logic [13:0] BEATS_MAX       = 14'h3fff;

  state_t       state;
  logic [3:0]   packet_kind;
  logic [13:0]  beat_count;
  logic         second_half;
  logic [1:0]   target_lane;
  logic [9:0]   record_length;
  logic [3:0]   credit_pulse;
  logic [3:0][1:0]  credits;
  logic [3:0][15:0] queued_bytes;
  logic [3:0]   settle_count;
  logic         dict_loaded;
  logic         index_loaded;
  logic [127:0] dict_low_half;

  logic         order_full;
  logic         order_empty;

  logic [3:0]   eligible;
  logic [3:0]   fewest;
  logic [1:0]   chosen_lane;
  logic         dispatch;

  logic [4:0]   keep_count;
  logic [4:0]   beat_bytes;
  logic         record_end;
  logic         record_cut;
  logic         emit_record;
  logic         record_done;
  logic [2:0]   emit_bytes;
  logic [63:0]  emit_data;
  logic [9:0]   finished_length;
  logic         finished;
  logic [1:0]   finished_lane;
  logic [9:0]   finished_bytes;

  logic [13:0]  expected_beats;
  logic         table_packet;
  logic         table_emit;
  logic         table_stop;
  logic         length_correct;

  // Count the beats of the last record beat
  always_comb begin
    keep_count = '0;
    for (int byte_index = 0; byte_index < 16; byte_index++)
      keep_count = keep_count + 5'(in_keep[byte_index]);
  end

  assign beat_bytes = (in_last && keep_count != '0) ? keep_count : 5'd16;
  assign record_end = in_last | (beat_count == 14'd31);
  assign record_cut = ~in_last & (beat_count == 14'd31);

  // Choose the lane with a credit and the fewest queued bytes
  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      eligible[lane] = (credits[lane] != 2'd0);
    for (int lane = 0; lane < 4; lane++) begin
      fewest[lane] = eligible[lane];
      for (int other = 0; other < 4; other++) begin
        if (other < lane && eligible[other] && queued_bytes[other] <= queued_bytes[lane])
          fewest[lane] = 1'b0;
        if (other > lane && eligible[other] && queued_bytes[other] < queued_bytes[lane])
          fewest[lane] = 1'b0;
      end
    end
    chosen_lane = '0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (fewest[lane])
        chosen_lane = 2'(lane);
    end
  end

  // Hold dispatch while the last record's length is still being added to its lane
  assign dispatch = (state == STATE_IDLE) & in_valid & (in_user == KIND_RECORD) & (|eligible) & ~order_full
                  & ~finished;

  // Split record beats into two rin beats
  always_comb begin
    emit_record = 1'b0;
    record_done = 1'b0;
    emit_bytes = 3'd7;
    emit_data = second_half ? in_data[127:64] : in_data[63:0];
    if (state == STATE_RECORD && in_valid) begin
      emit_record = 1'b1;
      if (second_half && record_end) begin
        record_done = 1'b1;
        emit_bytes = 3'(beat_bytes - 5'd9);
      end
      if (!second_half && record_end && beat_bytes <= 5'd8) begin
        record_done = 1'b1;
        emit_bytes = 3'(beat_bytes - 5'd1);
      end
    end
  end

  assign finished_length = record_length + 10'(emit_bytes) + 10'd1;

  // Decode configuration packets
  always_comb begin
    case (packet_kind)
      KIND_DICTIONARY: expected_beats = 14'd2048;
      KIND_INDEX:      expected_beats = 14'd8192;
      KIND_LITERAL:    expected_beats = 14'd256;
      default:         expected_beats = 14'd64;
    endcase
  end

  // A table packet that is too long gets one extra entry marked last, so the lane counts a wrong length and
  // leaves the table not loaded. Beats after that one are dropped.
  assign table_packet = (packet_kind >= KIND_LITERAL);
  assign table_emit = (state == STATE_CONFIG) & in_valid & table_packet & (beat_count <= expected_beats);
  assign table_stop = in_last | (beat_count == expected_beats);
  assign length_correct = (beat_count == expected_beats - 14'd1);

  assign cfg_index_valid = (state == STATE_CONFIG) & in_valid & (packet_kind == KIND_INDEX)
                         & (beat_count < expected_beats);
  assign cfg_index_addr = beat_count[12:0];
  assign cfg_index_data = in_data[38:0];
  assign cfg_dict_valid = (state == STATE_CONFIG) & in_valid & (packet_kind == KIND_DICTIONARY)
                        & (beat_count < expected_beats) & beat_count[0];
  assign cfg_dict_addr = beat_count[10:1];
  assign cfg_dict_data = {in_data, dict_low_half};

  // Accept beats
  always_comb begin
    case (state)
      STATE_RECORD:  in_ready = second_half | record_done;
      STATE_DISCARD: in_ready = 1'b1;
      STATE_CONFIG:  in_ready = 1'b1;
      default:       in_ready = 1'b0;
    endcase
  end

  // Step the packet state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      packet_kind <= '0;
      beat_count <= '0;
      second_half <= 1'b0;
      target_lane <= '0;
      record_length <= '0;
      settle_count <= '0;
      dict_loaded <= 1'b0;
      index_loaded <= 1'b0;
      error <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          beat_count <= '0;
          second_half <= 1'b0;
          record_length <= '0;
          settle_count <= '0;
          packet_kind <= in_user;
          if (dispatch) begin
            target_lane <= chosen_lane;
            state <= STATE_RECORD;
          end else if (in_valid && in_user != KIND_RECORD && in_user <= 4'd6) begin
            state <= STATE_BARRIER;
          end else if (in_valid && in_user > 4'd6) begin
            error <= 1'b1;
            state <= STATE_DISCARD;
          end
        end

        STATE_RECORD: begin
          if (emit_record) begin
            second_half <= ~second_half & ~record_done;
            record_length <= record_length + 10'(emit_bytes) + 10'd1;
            if (in_ready)
              beat_count <= beat_count + 14'd1;
          end
          if (record_done) begin
            if (record_cut) begin
              error <= 1'b1;
              state <= STATE_DISCARD;
            end else begin
              state <= STATE_IDLE;
            end
          end
        end

        STATE_DISCARD: begin
          if (in_valid && in_last)
            state <= STATE_IDLE;
        end

        // Let the lanes' status catch up with the last record before trusting it
        STATE_BARRIER: begin
          if (settle_count != 4'd15)
            settle_count <= settle_count + 4'd1;
          else if (&lane_idle)
            state <= STATE_CONFIG;
        end

        STATE_CONFIG: begin
          if (in_valid) begin
            if (beat_count != BEATS_MAX)
              beat_count <= beat_count + 14'd1;
            if (in_last) begin
              if (!length_correct)
                error <= 1'b1;
              if (packet_kind == KIND_DICTIONARY)
                dict_loaded <= length_correct;
              if (packet_kind == KIND_INDEX)
                index_loaded <= length_correct;
              if (table_packet)
                state <= STATE_IDLE;
              else
                state <= STATE_STATUS;
            end
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Hold the first half of a dictionary line
  always_ff @(posedge clk) begin
    if (state == STATE_CONFIG && in_valid && !beat_count[0])
      dict_low_half <= in_data;
  end

  // Drive rin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rin_valid <= '0;
    end else begin
      rin_valid <= '0;
      if (emit_record)
        rin_valid[target_lane] <= 1'b1;
      if (table_emit || state == STATE_STATUS)
        rin_valid <= 4'hf;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_record) begin
      rin_data <= emit_data;
      rin_last <= record_done;
      rin_bytes <= emit_bytes;
      rin_kind <= (record_done && record_cut) ? 3'd1 : 3'd0;
    end else if (table_emit) begin
      rin_data <= in_data[63:0];
      rin_last <= table_stop;
      rin_bytes <= 3'd7;
      rin_kind <= 3'(packet_kind - 4'd1);
    end else if (state == STATE_STATUS) begin
      rin_data <= {63'd0, dict_loaded & index_loaded};
      rin_last <= 1'b1;
      rin_bytes <= 3'd7;
      rin_kind <= 3'd6;
    end
  end

  // Register the finished record before the queue update
  always_ff @(posedge clk) begin
    if (!rst_n)
      finished <= 1'b0;
    else
      finished <= record_done;
  end

  always_ff @(posedge clk) begin
    if (record_done) begin
      finished_lane <= target_lane;
      finished_bytes <= finished_length;
    end
  end

  // Count record credits and queued bytes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pulse <= '0;
      credits <= '0;
      queued_bytes <= '0;
    end else begin
      credit_pulse <= rin_credit;
      for (int lane = 0; lane < 4; lane++) begin
        credits[lane] <= credits[lane] + 2'(credit_pulse[lane])
                       - 2'(dispatch && chosen_lane == 2'(lane));
        queued_bytes[lane] <= queued_bytes[lane]
                            + ((finished && finished_lane == 2'(lane)) ? 16'(finished_bytes) : 16'd0)
                            - ((frame_sent && sent_lane == 2'(lane)) ? 16'(sent_length) : 16'd0);
      end
    end
  end

  // Keep the record order for the merger
  lzc_order_fifo #(
    .DEPTH (ORDER_DEPTH)
  ) u_order_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (finished),
    .push_lane (finished_lane),
    .pop       (order_pop),
    .head_lane (order_lane),
    .full      (order_full),
    .empty     (order_empty)
  );

  assign order_valid = ~order_empty;

  assign idle = (state == STATE_IDLE) & ~in_valid & order_empty & ~finished & ~(|rin_valid);

endmodule
