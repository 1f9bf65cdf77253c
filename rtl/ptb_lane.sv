// Decoder lane

module ptb_lane #(
  parameter int LANE = 0,
  parameter bit RECORD_FIX = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Beat
  input  logic         beat_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         beat_first,
  input  logic         beat_last,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  beat_stamp,
  input  logic [23:0]  bits,

  // Configuration, restore and save
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]  bit_period,
  input  logic         config_capture,
  input  logic         restore_valid,
  input  logic [2:0]   restore_lane,
  input  logic [2:0]   restore_word,
  input  logic [63:0]  restore_data,
  output logic [127:0] save_state,

  // Sequencer pulses
  input  logic         flush,
  input  logic         split,
  input  logic         record_restart,
  input  logic [31:0]  restart_stamp,

  // Fields and bound
  output logic         field_valid,
  output logic [63:0]  field_data,
  output logic [31:0]  bound_stamp,
  output logic         bound_open,
  output logic         bound_final,
  output logic [15:0]  write_count
);

  localparam logic [1:0] MODE_OFF = 2'd0;
  localparam logic [1:0] MODE_UART = 2'd1;
  localparam logic [1:0] MODE_SPI = 2'd2;
  localparam logic [1:0] MODE_I2C = 2'd3;

  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_FRAME = 3'd1;
  localparam logic [2:0] PHASE_DATA = 3'd2;
  localparam logic [2:0] PHASE_PARITY = 3'd3;
  localparam logic [2:0] PHASE_STOP = 3'd4;

  // Decode state, saved and restored as words 4 and 5. The 106 bits fill
  // word 4 from start_base up and word 5 up to pulse_valid at bit 105.
  // The start stamp is kept as a base and a sample offset, and the two are
  // added only on the way out, to keep that sum out of the state loop.
  typedef struct packed {
    logic        pulse_valid;
    logic        pulse_data;
    logic        prev_select;
    logic        prev_clock;
    logic        prev_data;
    logic        parity_error;
    logic        parity_sum;
    logic [2:0]  phase;
    logic [3:0]  char_index;
    logic [16:0] countdown;
    logic [7:0]  crc;
    logic        split_tail;
    logic        field_open;
    logic [3:0]  desc_index;
    logic [4:0]  bit_count;
    logic [20:0] value;
    logic [2:0]  start_offset;
    logic [31:0] start_base;
  } lane_state_t;

  typedef struct packed {
    logic [31:0] stamp_base;
    logic [2:0]  stamp_offset;
    logic        split_tail;
    logic [3:0]  index;
    logic        framing;
    logic        parity_error;
    logic        continuation;
    logic        crc_check;
    logic [7:0]  crc;
    logic [20:0] value;
  } emission_t;

  localparam int STATE_BITS = $bits(lane_state_t);

  localparam lane_state_t STATE_IDLE = '{
    prev_select: 1'b1,
    prev_clock: 1'b1,
    prev_data: 1'b1,
    default: '0
  };

  logic        lane_clk;
  logic        restore_hit;
  logic        state_restore;
  logic        work;
  logic        work_delayed;

  logic        transport_valid;
  logic [23:0] transport_bits;
  logic [31:0] transport_stamp;

  logic [1:0]   mode;
  logic         data_invert;
  logic         clock_invert;
  logic         select_invert;
  logic [3:0]   char_bits;
  logic [1:0]   parity_mode;
  logic [15:0]  period;
  logic [255:0] layout;

  lane_state_t state;
  lane_state_t state_next;
  logic [31:0] position;
  logic        final_bound;
  logic        bound_hold;
  logic        restart_pending;

  logic        emit_valid;
  emission_t   emission;
  logic        emit_next_valid;
  emission_t   emit_next;

  // Gate the lane clock
  assign restore_hit = restore_valid && (restore_lane == 3'(LANE));

  // Restore the decode state.
  // With the record input fix a restore leaves the decode state alone, so no state that a lane
  // advanced after its save is ever replaced. Without it the term is a kept wire, because stepping
  // C removes it from stepping A's layout by holding the pins where it enters the decode state's
  // logic.
  if (RECORD_FIX) begin : g_state_kept
    assign state_restore = 1'b0;
  end else begin : g_state_restored
    (* keep *) logic restore_term;
    assign restore_term = restore_hit;
    assign state_restore = restore_term;
  end

  assign work = beat_valid
             || transport_valid
             || restore_hit
             || config_capture
             || flush
             || split
             || record_restart
             || restart_pending
             || emit_valid;

  ptb_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (work || work_delayed),
    .test_enable(scan_en),
    .gated_clk  (lane_clk)
  );

  // Keep the clock one cycle past the work, so the output stage settles
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      work_delayed <= 1'b0;
    end else begin
      work_delayed <= work;
    end
  end

  // Transport the beat, inverted on arrival to keep the inversion out of the state loop
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      transport_valid <= 1'b0;
    end else begin
      transport_valid <= beat_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    transport_bits <= bits ^ {{8{select_invert}}, {8{clock_invert}}, {8{data_invert}}};
    transport_stamp <= beat_stamp;
  end

  // Copy the configuration and layout
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_OFF;
      data_invert <= 1'b0;
      clock_invert <= 1'b0;
      select_invert <= 1'b0;
      char_bits <= '0;
      parity_mode <= '0;
      period <= '0;
    end else if (config_capture) begin
      mode <= cfg[1:0];
      data_invert <= cfg[14];
      clock_invert <= cfg[15];
      select_invert <= cfg[16];
      char_bits <= cfg[20:17];
      parity_mode <= cfg[22:21];
      period <= bit_period;
    end
  end

  // Clock each layout word only in the cycle that restores it
  for (genvar word = 0; word < 4; word++) begin : g_layout
    logic layout_clk;

    ptb_clock_gate u_layout_gate (
      .clk        (clk),
      .enable     (restore_hit && (restore_word == 3'(word))),
      .test_enable(scan_en),
      .gated_clk  (layout_clk)
    );

    always_ff @(posedge layout_clk) begin
      layout[word*64 +: 64] <= restore_data;
    end
  end

  // ---------------------------------------------------------------------
  // Find the events of the beat

  logic [7:0] data;
  logic [7:0] clock;
  logic [7:0] select;
  logic [7:0] data_before;
  logic [7:0] clock_before;
  logic [7:0] select_before;
  logic [7:0] data_fall;
  logic [7:0] data_rise;
  logic [7:0] clock_rise;
  logic [7:0] clock_fall;
  logic [7:0] clock_high;
  logic [7:0] select_fall;
  logic       in_frame;

  assign data = transport_bits[7:0];
  assign clock = transport_bits[15:8];
  assign select = transport_bits[23:16];
  assign data_before = {data[6:0], state.prev_data};
  assign clock_before = {clock[6:0], state.prev_clock};
  assign select_before = {select[6:0], state.prev_select};

  assign data_fall = data_before & ~data;
  assign data_rise = data & ~data_before;
  assign clock_rise = clock & ~clock_before;
  assign clock_fall = clock_before & ~clock;
  assign clock_high = clock & clock_before;
  assign select_fall = select_before & ~select;
  assign in_frame = (state.phase != PHASE_IDLE);

  function automatic logic [2:0] first_index(input logic [7:0] mask);
    first_index = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (mask[k]) begin
        first_index = 3'(k);
      end
    end
  endfunction

  function automatic logic [7:0] any_below(input logic [7:0] mask);
    any_below[0] = 1'b0;
    for (int k = 1; k < 8; k++) begin
      any_below[k] = any_below[k-1] || mask[k-1];
    end
  endfunction

  function automatic logic [7:0] any_above(input logic [7:0] mask);
    any_above[7] = 1'b0;
    for (int k = 6; k >= 0; k--) begin
      any_above[k] = any_above[k+1] || mask[k+1];
    end
  endfunction

  function automatic logic [4:0] field_length(input logic [4:0] length);
    if (length == 5'd0) begin
      field_length = 5'd1;
    end else if (length > 5'd21) begin
      field_length = 5'd21;
    end else begin
      field_length = length;
    end
  endfunction

  function automatic logic [2:0] last_index(input logic [7:0] mask);
    last_index = 3'd0;
    for (int k = 0; k < 8; k++) begin
      if (mask[k]) begin
        last_index = 3'(k);
      end
    end
  endfunction

  // Frame events of SPI and I2C
  logic [7:0] i2c_start;
  logic [7:0] i2c_stop;
  logic [7:0] frame_mask;
  logic [7:0] open_mask;
  logic [7:0] close_mask;
  logic [7:0] event_mask;
  logic [7:0] pair_mask;
  logic [7:0] bit_mask;
  logic       frame_found;
  logic [2:0] frame_index;
  logic       frame_closes;
  logic [2:0] open_first;
  logic [2:0] open_last;
  logic       pair_found;
  logic [2:0] pair_index;
  logic       ends_open;
  logic       bit_found;
  logic [2:0] bit_index;
  logic       bit_first;
  logic       bit_late;
  logic       bit_in_pair;

  assign i2c_start = data_fall & clock_high;
  assign i2c_stop = data_rise & clock_high;

  always_comb begin
    if (mode == MODE_SPI) begin
      frame_mask = in_frame ? select : select_fall;
      open_mask = select_fall;
      close_mask = select;
    end else begin
      frame_mask = in_frame ? (i2c_start | i2c_stop) : i2c_start;
      open_mask = i2c_start;
      close_mask = i2c_start | i2c_stop;
    end
  end

  assign frame_found = (frame_mask != 8'd0);
  assign frame_index = first_index(frame_mask);
  assign frame_closes = in_frame;

  // A frame can open and end within one beat after its first event, because
  // an empty frame or the bus free time before a START takes only a few
  // samples. The pair is the first opening event and the event that ends it.
  assign event_mask = open_mask | close_mask;
  assign open_first = first_index(open_mask);
  assign open_last = last_index(open_mask);
  assign pair_mask = close_mask & any_below(open_mask);
  assign pair_found = (pair_mask != 8'd0);
  assign pair_index = first_index(pair_mask);
  assign ends_open = ((open_mask & ~any_above(event_mask)) != 8'd0);

  // I2C bits: an SCL pulse that rose inside the frame, with no START or STOP
  // while it was high, gives its bit at the falling edge
  logic [8:0] open_before;
  logic [8:0] pulse_before;
  logic [7:0] i2c_bits;
  logic [8:0] pulse_value;
  logic       pulse_valid_next;

  // Follow the frame and the SCL pulse through the beat
  always_comb begin
    open_before[0] = in_frame;
    pulse_before[0] = state.pulse_valid;
    for (int k = 0; k < 8; k++) begin
      if (i2c_start[k] || i2c_stop[k]) begin
        open_before[k+1] = i2c_start[k];
        pulse_before[k+1] = 1'b0;
      end else begin
        open_before[k+1] = open_before[k];
        pulse_before[k+1] = clock_rise[k] ? open_before[k] : pulse_before[k];
      end
    end
  end

  assign i2c_bits = clock_fall & pulse_before[7:0];

  function automatic logic [8:0] carry_value(
    input logic       first,
    input logic [7:0] rise,
    input logic [7:0] value
  );
    carry_value[0] = first;
    for (int k = 0; k < 8; k++) begin
      carry_value[k+1] = rise[k] ? value[k] : carry_value[k];
    end
  endfunction

  // Carry SDA from each rising edge of SCL
  assign pulse_value = carry_value(state.pulse_data, clock_rise, data);

  // Hand a pulse still high at the end of the beat to the next beat
  assign pulse_valid_next = clock[7] && pulse_before[8];

  always_comb begin
    if (mode == MODE_SPI) begin
      if (in_frame) begin
        bit_mask = clock_rise & ~any_below(select) & ~select;
      end else begin
        bit_mask = clock_rise & ~select & (any_below(select_fall) | select_fall);
      end
    end else begin
      bit_mask = i2c_bits;
    end
  end

  assign bit_found = (bit_mask != 8'd0);
  assign bit_index = first_index(bit_mask);
  assign bit_first = bit_found && (!frame_found || (bit_index < frame_index));
  assign bit_late = bit_found && !bit_first;
  assign bit_in_pair = bit_late && pair_found && (bit_index < pair_index);

  // Sampling point and start edge of UART
  logic        uart_point;
  logic [2:0]  uart_index;
  logic        uart_value;
  logic [7:0]  uart_after;
  logic [7:0]  uart_edges;
  logic        uart_edge_found;
  logic [2:0]  uart_edge_index;
  logic [13:0] half_high;
  logic [13:0] half_high_less;
  logic [13:0] period_high;
  logic [13:0] period_high_less;
  logic [3:0]  uart_check;
  logic        uart_check_in_beat;
  logic        uart_check_value;
  logic [16:0] uart_check_point;
  logic [16:0] uart_next_point;
  logic [16:0] uart_late_check;
  logic [7:0]  uart_retry_edges;
  logic        uart_retry_found;
  logic [2:0]  uart_retry_index;
  logic [16:0] uart_retry_check;

  // Add a sample index to a count of whole beats and a remainder, less one beat
  function automatic logic [16:0] point_after(
    input logic [2:0]  index,
    input logic [2:0]  low,
    input logic [13:0] high,
    input logic [13:0] high_less
  );
    logic [3:0] sum;
    sum = {1'b0, index} + {1'b0, low};
    point_after = {(sum[3] ? high : high_less), sum[2:0]};
  endfunction

  assign uart_point = in_frame && (state.countdown[16:3] == 14'd0);
  assign uart_index = state.countdown[2:0];
  assign uart_value = data[uart_index];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      uart_after[k] = (3'(k) > uart_index);
    end
  end

  assign uart_edges = in_frame ? (data_fall & uart_after) : data_fall;
  assign uart_edge_found = (uart_edges != 8'd0);
  assign uart_edge_index = first_index(uart_edges);

  // Prepare both beat counts of the half period and the period from the
  // configuration, so the late sample index only adds three bits and selects
  assign half_high = {2'd0, period[15:4]};
  assign half_high_less = half_high - 14'd1;
  assign period_high = {1'b0, period[15:3]};
  assign period_high_less = period_high - 14'd1;

  assign uart_check = {1'b0, uart_edge_index} + {1'b0, period[3:1]};
  assign uart_check_in_beat = !uart_check[3] && (period[15:4] == 12'd0);
  assign uart_check_value = data[uart_check[2:0]];
  assign uart_check_point = point_after(uart_check[2:0], period[2:0], period_high, period_high_less);
  assign uart_next_point = point_after(uart_index, period[2:0], period_high, period_high_less);

  assign uart_late_check = point_after(uart_edge_index, period[3:1], half_high, half_high_less);

  // Edges after a check that rejects in this beat; their own checks fall in a later beat
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      uart_retry_edges[k] = data_fall[k] && (3'(k) > uart_check[2:0]);
    end
  end

  assign uart_retry_found = (uart_retry_edges != 8'd0);
  assign uart_retry_index = first_index(uart_retry_edges);
  assign uart_retry_check = point_after(uart_retry_index, period[3:1], half_high, half_high_less);

  // ---------------------------------------------------------------------
  // Add one bit to the open field

  logic        engine_fresh;
  logic [2:0]  engine_index;
  logic        engine_bit;
  logic        engine_hold;
  logic [11:0] desc_current;
  logic [11:5] engine_desc;
  logic [4:0]  current_length;
  logic        first_single;
  logic        current_full;
  logic [3:0]  engine_desc_index;
  logic [4:0]  engine_count;
  logic [20:0] engine_value;
  logic [7:0]  engine_crc;
  logic [31:0] engine_base;
  logic [2:0]  engine_offset;
  logic        engine_tail;
  logic [20:0] engine_value_next;
  logic [4:0]  engine_count_next;
  logic [7:0]  engine_crc_next;
  logic        engine_emit;
  lane_state_t engine_state;
  emission_t   engine_emission;
  logic [2:0]  frame_offset;

  assign frame_offset = (mode == MODE_UART) ? uart_edge_index : open_last;

  // A bit after the first event belongs to a frame opened in this beat
  assign engine_fresh = (mode != MODE_UART) && bit_late;
  assign engine_index = (mode == MODE_UART) ? uart_index : bit_index;
  assign engine_hold = (mode == MODE_UART) && (state.char_index == char_bits);

  always_comb begin
    if (mode == MODE_UART) begin
      engine_bit = uart_value;
    end else if (mode == MODE_I2C) begin
      engine_bit = pulse_value[{1'b0, bit_index}];
    end else begin
      engine_bit = data[bit_index];
    end
  end

  assign desc_current = layout[state.desc_index*16 +: 12];
  assign engine_desc = engine_fresh ? layout[11:5] : desc_current[11:5];
  assign current_length = field_length(desc_current[4:0]);

  // Judge the end of the field from the state alone, so the bit only selects
  assign first_single = (layout[4:0] <= 5'd1);
  assign current_full = ((state.bit_count + 5'd1) >= current_length);

  assign engine_desc_index = engine_fresh ? 4'd0 : state.desc_index;
  assign engine_count = engine_fresh ? 5'd0 : state.bit_count;
  assign engine_value = engine_fresh ? 21'd0 : state.value;
  assign engine_crc = engine_fresh ? 8'd0 : state.crc;
  assign engine_tail = !engine_fresh && state.field_open && state.split_tail;

  always_comb begin
    if (engine_fresh) begin
      engine_base = transport_stamp;
      engine_offset = bit_in_pair ? open_first : open_last;
    end else if (state.field_open) begin
      engine_base = state.start_base;
      engine_offset = state.start_offset;
    end else begin
      engine_base = transport_stamp;
      engine_offset = engine_index;
    end
  end

  always_comb begin
    if (engine_desc[5]) begin
      engine_value_next = {engine_value[19:0], engine_bit};
    end else begin
      engine_value_next = engine_value | (21'(engine_bit) << engine_count);
    end
  end

  assign engine_count_next = engine_count + 5'd1;

  // Feed the CRC with every bit outside CRC fields
  always_comb begin
    if (engine_desc[6]) begin
      engine_crc_next = engine_crc;
    end else begin
      engine_crc_next = {engine_crc[6:0], 1'b0} ^ ((engine_bit ^ engine_crc[7]) ? 8'h07 : 8'h00);
    end
  end

  assign engine_emit = (engine_fresh ? first_single : current_full) && !engine_hold;

  always_comb begin
    engine_state = state;
    if (engine_fresh) begin
      engine_state.phase = PHASE_FRAME;
    end
    if (engine_emit) begin
      engine_state.field_open = 1'b0;
      engine_state.bit_count = '0;
      engine_state.value = '0;
      engine_state.split_tail = 1'b0;
      engine_state.crc = engine_desc[6] ? 8'd0 : engine_crc_next;
      if (engine_desc[7]) begin
        engine_state.desc_index = engine_desc[11:8];
      end else begin
        engine_state.desc_index = engine_desc_index + 4'd1;
      end
    end else begin
      engine_state.field_open = 1'b1;
      engine_state.bit_count = engine_count_next;
      engine_state.value = engine_value_next;
      engine_state.split_tail = engine_tail;
      engine_state.crc = engine_crc_next;
      engine_state.desc_index = engine_desc_index;
      engine_state.start_base = engine_base;
      engine_state.start_offset = engine_offset;
    end
  end

  // A field that its bit leaves open is short, so an event that closes it
  // right after that bit always sets the framing error flag
  always_comb begin
    engine_emission = '0;
    engine_emission.stamp_base = engine_base;
    engine_emission.stamp_offset = engine_offset;
    engine_emission.split_tail = engine_tail;
    engine_emission.index = engine_desc_index;
    engine_emission.crc_check = engine_desc[6];
    engine_emission.crc = engine_crc;
    engine_emission.value = engine_value_next;
    engine_emission.framing = !engine_emit;
  end

  // ---------------------------------------------------------------------
  // Update the decode state

  logic [31:0] age;
  logic        aged;
  lane_state_t fresh_state;
  lane_state_t closed_state;
  lane_state_t engine_moved;
  lane_state_t middle_state;
  emission_t   empty_field;
  lane_state_t candidate_state;

  // Compare the age against 2^30 plus the start offset, to avoid adding the offset first
  assign age = transport_stamp - state.start_base;
  assign aged = state.field_open
             && (age[31] || (age[30] && ((age[29:3] != 27'd0) || (age[2:0] >= state.start_offset))));

  function automatic emission_t close_field(
    input logic [31:0] start_base,
    input logic [2:0]  start_offset,
    input logic        split_tail,
    input logic [3:0]  desc_index,
    input logic [4:0]  bit_count,
    input logic [7:0]  crc,
    input logic [20:0] value,
    input logic [4:0]  length,
    input logic        crc_check
  );
    close_field = '0;
    close_field.stamp_base = start_base;
    close_field.stamp_offset = start_offset;
    close_field.split_tail = split_tail;
    close_field.index = desc_index;
    close_field.framing = (bit_count < length);
    close_field.crc_check = crc_check;
    close_field.crc = crc;
    close_field.value = value;
  endfunction

  always_comb begin
    closed_state = state;
    closed_state.phase = PHASE_IDLE;
    closed_state.field_open = 1'b0;
    closed_state.split_tail = 1'b0;
    closed_state.desc_index = '0;
    closed_state.bit_count = '0;
    closed_state.value = '0;
    closed_state.crc = '0;
    closed_state.pulse_valid = 1'b0;
    closed_state.prev_data = data[7];
    closed_state.prev_clock = clock[7];
    closed_state.prev_select = select[7];
  end

  always_comb begin
    fresh_state = closed_state;
    fresh_state.phase = PHASE_FRAME;
    fresh_state.field_open = 1'b1;
    fresh_state.start_base = transport_stamp;
    fresh_state.start_offset = frame_offset;
  end

  // Open a UART candidate at the edge, then check it if the check falls in this beat
  always_comb begin
    candidate_state = fresh_state;
    candidate_state.countdown = uart_late_check;
    if (uart_check_in_beat) begin
      if (!uart_check_value) begin
        candidate_state.phase = PHASE_DATA;
        candidate_state.char_index = '0;
        candidate_state.parity_sum = 1'b0;
        candidate_state.parity_error = 1'b0;
        candidate_state.countdown = uart_check_point;
      end else if (uart_retry_found) begin
        candidate_state.start_offset = uart_retry_index;
        candidate_state.countdown = uart_retry_check;
      end else begin
        candidate_state = closed_state;
      end
    end
  end

  // Close a frame opened and ended in the beat before any bit
  always_comb begin
    empty_field = '0;
    empty_field.stamp_base = transport_stamp;
    empty_field.stamp_offset = open_first;
    empty_field.framing = 1'b1;
    empty_field.crc_check = layout[6];
  end

  always_comb begin
    engine_moved = engine_state;
    engine_moved.prev_data = data[7];
    engine_moved.prev_clock = clock[7];
    engine_moved.prev_select = select[7];
  end

  always_comb begin
    middle_state = state;
    middle_state.prev_data = data[7];
    middle_state.prev_clock = clock[7];
    middle_state.prev_select = select[7];
    if (bit_found) begin
      middle_state = engine_moved;
    end
  end

  always_comb begin
    state_next = state;
    emit_next_valid = 1'b0;
    emit_next = close_field(state.start_base, state.start_offset, state.split_tail,
                            state.desc_index, state.bit_count, state.crc, state.value,
                            current_length, desc_current[6]);

    if (state_restore) begin
      if (restore_word == 3'd0) begin
        state_next = STATE_IDLE;
      end else if (restore_word == 3'd4) begin
        state_next[63:0] = restore_data;
      end else if (restore_word == 3'd5) begin
        state_next[STATE_BITS-1:64] = restore_data[STATE_BITS-65:0];
      end
    end else if (transport_valid) begin
      state_next.prev_data = data[7];
      state_next.prev_clock = clock[7];
      state_next.prev_select = select[7];

      if (mode == MODE_OFF) begin
        state_next.phase = PHASE_IDLE;
      end else if (aged) begin
        // End a field open too long and ignore the rest of the beat
        emit_next_valid = 1'b1;
        emit_next.framing = 1'b1;
        state_next = closed_state;
      end else if (mode == MODE_UART) begin
        if (!in_frame) begin
          if (uart_edge_found) begin
            state_next = candidate_state;
          end
        end else if (!uart_point) begin
          state_next.countdown = state.countdown - 17'd8;
        end else begin
          state_next.countdown = uart_next_point;
          case (state.phase)
            PHASE_FRAME: begin
              if (uart_value) begin
                // Reject the candidate, closing a split one with an empty piece
                emit_next_valid = state.split_tail;
                emit_next.framing = 1'b1;
                emit_next.crc_check = 1'b0;
                state_next = closed_state;
              end else begin
                state_next.phase = PHASE_DATA;
                state_next.char_index = '0;
                state_next.parity_sum = 1'b0;
                state_next.parity_error = 1'b0;
              end
            end
            PHASE_DATA: begin
              state_next = engine_moved;
              state_next.countdown = uart_next_point;
              state_next.char_index = state.char_index + 4'd1;
              state_next.parity_sum = state.parity_sum ^ uart_value;
              emit_next_valid = engine_emit;
              emit_next = engine_emission;
              if (engine_hold) begin
                if (parity_mode[0] ^ parity_mode[1]) begin
                  state_next.phase = PHASE_PARITY;
                end else begin
                  state_next.phase = PHASE_STOP;
                end
              end
            end
            PHASE_PARITY: begin
              state_next.phase = PHASE_STOP;
              state_next.parity_error = state.parity_sum ^ uart_value ^ parity_mode[1];
            end
            default: begin
              // Stop bit: end the character's last field
              emit_next_valid = state.field_open;
              emit_next.framing = !uart_value || (state.bit_count < current_length);
              emit_next.parity_error = state.parity_error;
              state_next = closed_state;
            end
          endcase

          // Look for the next start edge after a character that ended here
          if ((state.phase != PHASE_DATA) && (state.phase != PHASE_PARITY)
              && !((state.phase == PHASE_FRAME) && !uart_value)
              && uart_edge_found) begin
            state_next = candidate_state;
          end
        end
      end else begin
        // SPI and I2C: the bit and the frame events in sample order
        state_next = middle_state;
        if (frame_found) begin
          if (!ends_open) begin
            state_next = closed_state;
          end else if (bit_late && !bit_in_pair) begin
            state_next = engine_moved;
          end else begin
            state_next = fresh_state;
          end
        end

        // Emit the first field to end in the beat. Only a beat outside the
        // one-field rule can end a second one, and that field is dropped,
        // while the state still follows every event of the beat.
        if (bit_first && (engine_emit || frame_found)) begin
          emit_next_valid = 1'b1;
          emit_next = engine_emission;
        end else if (frame_found && frame_closes && state.field_open) begin
          emit_next_valid = 1'b1;
        end else if (pair_found) begin
          emit_next_valid = 1'b1;
          emit_next = bit_in_pair ? engine_emission : empty_field;
        end else if (bit_late) begin
          emit_next_valid = engine_emit;
          emit_next = engine_emission;
        end
        if (mode == MODE_I2C) begin
          state_next.pulse_valid = pulse_valid_next;
          state_next.pulse_data = pulse_value[8];
        end
      end
    end else if (flush) begin
      // End the open field; an unsplit UART candidate ends silently
      if ((mode == MODE_UART) && (state.phase == PHASE_FRAME)) begin
        emit_next_valid = state.split_tail;
        emit_next.crc_check = 1'b0;
      end else begin
        emit_next_valid = state.field_open;
      end
      emit_next.framing = 1'b1;
      state_next = STATE_IDLE;
    end else if (split) begin
      // Emit the value so far and restamp the open field
      if (state.field_open) begin
        emit_next_valid = 1'b1;
        emit_next.split_tail = 1'b0;
        emit_next.framing = 1'b0;
        emit_next.crc_check = 1'b0;
        emit_next.continuation = 1'b1;
        state_next.start_base = position;
        state_next.start_offset = 3'd0;
        state_next.split_tail = 1'b1;
      end
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      state <= state_next;
    end
  end

  assign save_state = {{(128 - STATE_BITS){1'b0}}, state};

  // Track the position, the final bound and the restore hold.
  // The restart applies one cycle after its pulse, because the record input
  // reloads stamp_next at the pulse. The bound stamp is held from restore
  // word 0 to the first beat, so the idle state between word 0 and the state
  // words never shows a younger bound.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      final_bound <= 1'b0;
      bound_hold <= 1'b0;
      restart_pending <= 1'b0;
    end else begin
      restart_pending <= record_restart;
      if (restart_pending) begin
        position <= restart_stamp;
      end else if (transport_valid) begin
        position <= transport_stamp + 32'd8;
      end
      if (flush) begin
        final_bound <= 1'b1;
      end else if (restart_pending) begin
        final_bound <= 1'b0;
      end
      if (restore_hit && (restore_word == 3'd0)) begin
        bound_hold <= 1'b1;
      end else if (transport_valid || flush || split || restart_pending) begin
        bound_hold <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Emit the field and report the bound

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_valid <= 1'b0;
    end else begin
      emit_valid <= emit_next_valid && (mode != MODE_OFF);
    end
  end

  always_ff @(posedge lane_clk) begin
    emission <= emit_next;
  end

  logic crc_error;

  assign crc_error = emission.parity_error
                  || (emission.crc_check
                      && !emission.continuation
                      && (emission.value != {13'd0, emission.crc}));

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      field_valid <= 1'b0;
      write_count <= '0;
      bound_stamp <= '0;
      bound_open <= 1'b0;
      bound_final <= 1'b1;
    end else begin
      field_valid <= emit_valid;
      if (emit_valid) begin
        write_count <= write_count + 16'd1;
      end
      bound_final <= final_bound || (mode == MODE_OFF);
      if (!bound_hold) begin
        bound_stamp <= state.field_open ? (state.start_base + 32'(state.start_offset)) : position;
        bound_open <= state.field_open;
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    if (emit_valid) begin
      field_data <= {
        emission.stamp_base + 32'(emission.stamp_offset),
        emission.split_tail,
        3'(LANE),
        emission.index,
        emission.framing,
        crc_error,
        emission.continuation,
        emission.value
      };
    end
  end

endmodule
