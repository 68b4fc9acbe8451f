// Output merger

module lzc_merger #(
  parameter int SLOTS = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             order_valid,
  input  logic [1:0]       order_lane,
  output logic             order_pop,

  input  logic [3:0]       rout_valid,
  input  logic [3:0][63:0] rout_data,
  input  logic [3:0]       rout_last,
  input  logic [3:0][2:0]  rout_bytes,
  input  logic [3:0]       rout_head_valid,
  input  logic [3:0][6:0]  rout_head_beats,
  input  logic [3:0]       rout_head_tag,
  output logic [3:0]       rout_credit,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [127:0]     out_data,
  output logic [15:0]      out_keep,
  output logic             out_last,

  output logic             frame_sent,
  output logic [1:0]       sent_lane,
  output logic [9:0]       sent_length,
  output logic             idle
);

  localparam int SLOT_WIDTH = $clog2(SLOTS);

  logic [3:0]             beat_valid;
  logic [3:0][63:0]       beat_data;
  logic [3:0]             beat_last;
  logic [3:0][2:0]        beat_bytes;
  logic [3:0]             head_valid;
  logic [3:0][6:0]        head_beats;
  logic [3:0]             head_tag;
  logic [3:0]             credited_tag;

  logic                   crediting;
  logic [1:0]             credit_lane;
  logic [6:0]             credits_left;
  logic                   start_frame;
  logic                   give_credit;

  logic [SLOTS-1:0]       slot_used;
  logic [SLOTS-1:0]       slot_filled;
  logic [SLOTS-1:0][1:0]  slot_lane;
  logic [SLOTS-1:0][63:0] slot_data;
  logic [SLOTS-1:0]       slot_last;
  logic [SLOTS-1:0][2:0]  slot_bytes;
  logic [SLOT_WIDTH-1:0]  read_slot;
  logic [SLOT_WIDTH-1:0]  alloc_slot;
  logic [SLOT_WIDTH:0]    slots_taken;
  logic [3:0][SLOTS-1:0]  fill_slot;
  logic [SLOTS-1:0]       slot_write;
  logic [SLOTS-1:0][67:0] slot_input;

  logic                   frame_start;
  logic                   low_valid;
  logic [63:0]            low_data;
  logic                   head_ready;
  logic                   pop_beat;
  logic [7:0]             head_keep;
  logic [63:0]            head_data;

  // Register the lane outputs beside the merger
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
      head_valid <= '0;
      head_tag <= '0;
    end else begin
      beat_valid <= rout_valid;
      head_valid <= rout_head_valid;
      head_tag <= rout_head_tag;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= rout_data;
    beat_last <= rout_last;
    beat_bytes <= rout_bytes;
    head_beats <= rout_head_beats;
  end

  // Start a frame once its lane shows a new head
  assign start_frame = ~crediting & order_valid & head_valid[order_lane]
                     & (head_tag[order_lane] != credited_tag[order_lane]);
  assign order_pop = start_frame;
  assign give_credit = crediting & ~slots_taken[SLOT_WIDTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crediting <= 1'b0;
      credit_lane <= '0;
      credits_left <= '0;
      credited_tag <= '0;
      rout_credit <= '0;
    end else begin
      rout_credit <= '0;
      if (start_frame) begin
        crediting <= 1'b1;
        credit_lane <= order_lane;
        credits_left <= head_beats[order_lane];
        credited_tag[order_lane] <= head_tag[order_lane];
      end
      if (give_credit) begin
        rout_credit[credit_lane] <= 1'b1;
        credits_left <= credits_left - 7'd1;
        if (credits_left == 7'd1)
          crediting <= 1'b0;
      end
    end
  end

  // Find the oldest empty slot that each lane's next beat belongs to
  // Slots are taken in credit order, and a lane returns its beats in its own credit order, so a beat goes to
  // the first slot of its lane that is still empty. Beats of different lanes may arrive in any order.
  for (genvar lane = 0; lane < 4; lane++) begin : g_fill
    logic [SLOTS-1:0] fill;

    always_comb begin
      logic found;
      found = 1'b0;
      fill = '0;
      for (int offset = 0; offset < SLOTS; offset++) begin
        logic [SLOT_WIDTH-1:0] slot;
        slot = read_slot + SLOT_WIDTH'(offset);
        if (!found && slot_used[slot] && !slot_filled[slot] && slot_lane[slot] == 2'(lane)) begin
          found = 1'b1;
          fill[slot] = beat_valid[lane];
        end
      end
    end

    assign fill_slot[lane] = fill;
  end

  // Pack pairs of beats, starting every frame in a new output beat
  assign head_ready = slot_used[read_slot] & slot_filled[read_slot];
  assign head_data = slot_data[read_slot];
  assign out_valid = head_ready & (low_valid | slot_last[read_slot]);
  assign pop_beat = head_ready & (~out_valid | out_ready);

  always_comb begin
    head_keep = '0;
    for (int byte_index = 0; byte_index < 8; byte_index++)
      head_keep[byte_index] = (3'(byte_index) <= slot_bytes[read_slot]);
  end

  always_comb begin
    if (low_valid) begin
      out_data = {head_data, low_data};
      out_keep = {head_keep, 8'hff};
    end else begin
      out_data = {64'd0, head_data};
      out_keep = {8'h00, head_keep};
    end
  end

  assign out_last = slot_last[read_slot];

  // Take the lane and record length of each frame from its header beat, for the lane's queued bytes
  always_ff @(posedge clk) begin
    if (!rst_n)
      frame_start <= 1'b1;
    else if (pop_beat)
      frame_start <= slot_last[read_slot];
  end

  always_ff @(posedge clk) begin
    if (pop_beat && frame_start) begin
      sent_lane <= slot_lane[read_slot];
      sent_length <= head_data[17:8];
    end
  end

  // Keep the slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_used <= '0;
      slot_filled <= '0;
      read_slot <= '0;
      alloc_slot <= '0;
      slots_taken <= '0;
      low_valid <= 1'b0;
      frame_sent <= 1'b0;
    end else begin
      frame_sent <= out_valid & out_ready & out_last;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_write[slot])
          slot_filled[slot] <= 1'b1;
      end
      if (give_credit) begin
        slot_used[alloc_slot] <= 1'b1;
        slot_filled[alloc_slot] <= 1'b0;
        alloc_slot <= alloc_slot + 1'b1;
      end
      if (pop_beat) begin
        slot_used[read_slot] <= 1'b0;
        read_slot <= read_slot + 1'b1;
        low_valid <= ~out_valid;
      end
      slots_taken <= slots_taken + (SLOT_WIDTH + 1)'(give_credit) - (SLOT_WIDTH + 1)'(pop_beat);
    end
  end

  // Select each slot's arriving beat by its one-hot fill
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    assign slot_write[slot] = fill_slot[0][slot] | fill_slot[1][slot] | fill_slot[2][slot] | fill_slot[3][slot];
    assign slot_input[slot] = ({68{fill_slot[0][slot]}} & {beat_last[0], beat_bytes[0], beat_data[0]})
                            | ({68{fill_slot[1][slot]}} & {beat_last[1], beat_bytes[1], beat_data[1]})
                            | ({68{fill_slot[2][slot]}} & {beat_last[2], beat_bytes[2], beat_data[2]})
                            | ({68{fill_slot[3][slot]}} & {beat_last[3], beat_bytes[3], beat_data[3]});
  end

  always_ff @(posedge clk) begin
    if (give_credit)
      slot_lane[alloc_slot] <= credit_lane;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_write[slot])
        {slot_last[slot], slot_bytes[slot], slot_data[slot]} <= slot_input[slot];
    end
    if (pop_beat && !out_valid)
      low_data <= head_data;
  end

  assign idle = ~crediting & (slots_taken == '0) & ~low_valid;

endmodule
