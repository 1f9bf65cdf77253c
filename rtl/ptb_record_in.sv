// Record input

module ptb_record_in #(
  parameter int LANES = 6,
  parameter bit RECORD_FIX = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Record port
  input  logic                  rec_valid,
  output logic                  rec_ready,
  input  logic                  rec_first,
  input  logic                  rec_last,
  input  logic [127:0]          rec_data,

  // Control
  input  logic                  enable,
  input  logic                  stop,
  input  logic                  hold,
  input  logic                  room,
  input  logic [LANES*32-1:0]   lane_cfg,
  input  logic                  stamp_load,
  input  logic [31:0]           stamp_value,
  input  logic                  record_restart,
  input  logic                  split_seen,
  output logic [31:0]           stamp_next,

  // Restore handshake and status
  output logic                  seg_start_req,
  input  logic                  seg_start_ack,
  input  logic                  config_capture,
  output logic                  stall_full,
  output logic                  stall_16,
  output logic [1:0]            segment_starts,
  output logic                  issued_last,
  output logic                  idle,

  // Beat to the lanes
  output logic                  beat_valid,
  output logic                  beat_first,
  output logic                  beat_last,
  output logic [31:0]           beat_stamp,
  output logic [LANES*24-1:0]   lane_bits
);

  localparam int BEAT_BITS = 162;

  logic                  port_valid;
  logic [129:0]          port_flags_data;
  logic [BEAT_BITS-1:0]  port_beat;
  logic                  slot0_valid;
  logic                  slot1_valid;
  logic [BEAT_BITS-1:0]  slot0_beat;
  logic [BEAT_BITS-1:0]  slot1_beat;
  logic                  slot0_next_valid;
  logic                  slot1_next_valid;
  logic [BEAT_BITS-1:0]  slot0_next_beat;
  logic [BEAT_BITS-1:0]  slot1_next_beat;
  logic [1:0]            held_next;

  logic                  head_valid;
  logic [BEAT_BITS-1:0]  head_beat;
  logic                  head_first;
  logic                  head_last;
  logic                  head_restored;
  logic                  head_captured;
  logic                  issue;

  logic [31:0]           restart_value;
  logic [31:0]           port_stamp;
  logic [31:0]           port_stamp_after;
  logic                  room_refused;
  logic [4:0]            stall_count;
  logic [LANES*12-1:0]   channel_select;
  logic [LANES*24-1:0]   lane_bits_next;

  // Capture the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= rec_valid && rec_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_flags_data <= {rec_last, rec_first, rec_data};
  end

  // Stamp the beat in the port register.
  // Each beat carries its own stamp from here on, so a STAMP write moves only
  // the beats taken after it, however many writes meet the held beats.
  assign port_beat = {port_stamp, port_flags_data};
  assign port_stamp_after = port_stamp + {28'd0, port_valid, 3'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_stamp <= '0;
      restart_value <= '0;
    end else begin
      if (stamp_load) begin
        port_stamp <= stamp_value;
      end else if (record_restart) begin
        port_stamp <= restart_value;
      end else begin
        port_stamp <= port_stamp_after;
      end
      if (stamp_load) begin
        restart_value <= stamp_value;
      end
    end
  end

  // Give the stamp of the next beat to be taken
  assign stamp_next = port_stamp_after;

  // Pick the oldest beat held
  assign head_valid = slot0_valid || port_valid;
  assign head_beat = slot0_valid ? slot0_beat : port_beat;
  assign head_first = head_beat[128];
  assign head_last = head_beat[129];

  // Issue the head beat.
  // ENABLE gates only the port, so beats already taken still reach the lanes.
  assign issue = head_valid
              && !hold
              && room
              && (!head_first || head_restored);

  // Move the skid buffer
  always_comb begin
    slot0_next_valid = slot0_valid;
    slot0_next_beat = slot0_beat;
    slot1_next_valid = slot1_valid;
    slot1_next_beat = slot1_beat;
    if (issue) begin
      if (slot1_valid) begin
        slot0_next_beat = slot1_beat;
        slot1_next_valid = port_valid;
        slot1_next_beat = port_beat;
      end else if (slot0_valid) begin
        slot0_next_valid = port_valid;
        slot0_next_beat = port_beat;
      end else begin
        slot0_next_valid = 1'b0;
      end
    end else if (port_valid) begin
      if (!slot0_valid) begin
        slot0_next_valid = 1'b1;
        slot0_next_beat = port_beat;
      end else begin
        slot1_next_valid = 1'b1;
        slot1_next_beat = port_beat;
      end
    end
  end

  assign held_next = {1'b0, slot0_next_valid} + {1'b0, slot1_next_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot0_valid <= 1'b0;
      slot1_valid <= 1'b0;
    end else begin
      slot0_valid <= slot0_next_valid;
      slot1_valid <= slot1_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    slot0_beat <= slot0_next_beat;
    slot1_beat <= slot1_next_beat;
  end

  // Offer room for two beats past the one that may arrive now.
  // The port beat is not counted: it is already in held_next.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_ready <= 1'b0;
    end else begin
      rec_ready <= enable
                && !stop
                && !hold
                && room
                && ((held_next + {1'b0, rec_ready}) <= 2'd1);
    end
  end

  // Restore handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_restored <= 1'b0;
      head_captured <= 1'b0;
      seg_start_req <= 1'b0;
    end else begin
      if (issue) begin
        head_restored <= 1'b0;
      end else if (seg_start_ack) begin
        head_restored <= 1'b1;
      end
      if (issue) begin
        head_captured <= 1'b0;
      end else if (config_capture) begin
        head_captured <= 1'b1;
      end
      seg_start_req <= head_valid
                    && head_first
                    && !head_restored
                    && !seg_start_ack
                    && !issue;
    end
  end

  // Copy the channel selects
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_select <= '0;
    end else if (config_capture) begin
      for (int lane = 0; lane < LANES; lane++) begin
        channel_select[lane*12 +: 12] <= lane_cfg[lane*32+2 +: 12];
      end
    end
  end

  // Count the segment starts that set-up writes must not overtake.
  // A held beat with rec_first whose restore has not begun yet still takes
  // LANE_CFG, LANE_BIT and its layout at that restore.
  always_comb begin
    if (slot0_valid) begin
      segment_starts = {1'b0, slot0_beat[128] && !head_captured}
                     + {1'b0, slot1_valid && slot1_beat[128]}
                     + {1'b0, port_valid && port_beat[128]};
    end else begin
      segment_starts = {1'b0, port_valid && port_beat[128] && !head_captured};
    end
  end

  // Select each lane's channels
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int sample = 0; sample < 8; sample++) begin
        for (int role = 0; role < 3; role++) begin
          lane_bits_next[lane*24 + role*8 + sample] =
            head_beat[sample*16 + int'(channel_select[lane*12 + role*4 +: 4])];
        end
      end
    end
  end

  // Register the beat for the wire to the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      issued_last <= 1'b0;
    end else begin
      beat_valid <= issue;
      issued_last <= issue && head_last;
    end
  end

  always_ff @(posedge clk) begin
    beat_first <= head_first;
    beat_last <= head_last;
    beat_stamp <= head_beat[161:130];
    lane_bits <= lane_bits_next;
  end

  // Note a port held shut for want of room alone
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room_refused <= 1'b0;
    end else begin
      room_refused <= enable && !stop && !hold && !room;
    end
  end

  // Count stall cycles.
  // A beat held in the unit or waiting at a port shut by room_refused stalls.
  // A split restarts the count, so every split waits for 16 further stalled cycles.
  // The count lags the issue by two registers, so with the record input fix a
  // beat issued now holds the split back; a split that met the beat at the lane
  // would emit nothing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_full <= 1'b0;
      stall_count <= '0;
      stall_16 <= 1'b0;
    end else begin
      stall_full <= (head_valid && !room) || (rec_valid && !rec_ready && room_refused);
      if (!stall_full || split_seen) begin
        stall_count <= '0;
      end else if (stall_count != 5'd16) begin
        stall_count <= stall_count + 5'd1;
      end
      stall_16 <= stall_full && !split_seen && (stall_count >= 5'd15) && !(RECORD_FIX && issue);
    end
  end

  // Report an empty unit.
  // A ready port may take a beat at this edge, so it counts as holding one.
  // rec_ready may still rise at this edge unless the unit is stopped, so only
  // a stopped unit counts as empty.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= !slot0_next_valid
           && !slot1_next_valid
           && !rec_ready
           && !issue
           && stop;
    end
  end

endmodule
