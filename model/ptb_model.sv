// Asolo-PTB reference model

`timescale 1ns/1ps

// The design under test, from the bench's defines (the design description's bench "defines"):
//   DUT_MODULE      top module: asolo_ptb (the default), asolo_ptb_b or asolo_ptb6
//   DUT_LANES       lane count, 4 (the default) to 6
//   DUT_STEPPING_B  1 for stepping B's function, 0 (the default) for stepping A's: in stepping B
//                   error-flagged fields pass the filter and STATUS[2] is STALL_SEEN
//   DUT_RECORD_FIX  1 for the record input fix of stepping C and asolo_ptb6, 0 (the default) for
//                   steppings A and B, whose restore loads the saved decode state
`ifndef DUT_MODULE
`define DUT_MODULE asolo_ptb
`endif
`ifndef DUT_LANES
`define DUT_LANES 4
`endif
`ifndef DUT_STEPPING_B
`define DUT_STEPPING_B 0
`endif
`ifndef DUT_RECORD_FIX
`define DUT_RECORD_FIX 0
`endif

package ptb_model_pkg;

  localparam int LANES = `DUT_LANES;
  localparam bit STEPPING_B = `DUT_STEPPING_B;
  localparam bit RECORD_FIX = `DUT_RECORD_FIX;
  localparam int PREDICATES = 8;
  localparam int PAGE_ROWS = 256;
  localparam int GROUP_ROWS = 64;
  localparam bit [31:0] AGE_LIMIT = 32'h4000_0000;

  localparam bit [1:0] KIND_ROW = 2'd0;
  localparam bit [1:0] KIND_HEADER = 2'd1;
  localparam bit [1:0] KIND_INDEX = 2'd2;
  localparam bit [1:0] KIND_END = 2'd3;

  typedef struct packed {
    bit [1:0]  kind;
    bit [63:0] data;
  } table_word_t;

  typedef table_word_t word_queue_t [$];

  // Stamp order
  function automatic bit stamp_before(bit [31:0] a, bit [31:0] b);
    bit signed [31:0] difference;
    difference = a - b;
    return difference < 0;
  endfunction

  function automatic bit row_before(bit [63:0] a, bit [63:0] b);
    if (a[63:32] == b[63:32])
      return a[30:28] < b[30:28];
    return stamp_before(a[63:32], b[63:32]);
  endfunction

  function automatic string word_text(table_word_t word);
    string names [4] = '{"row", "header", "index", "end"};
    return $sformatf("%s %016h", names[word.kind], word.data);
  endfunction

  function automatic string row_text(bit [63:0] row);
    string text;
    text = $sformatf("stamp %08h lane %0d field %0d", row[63:32], row[30:28], row[27:24]);
    if (row[31]) text = {text, " tail"};
    if (row[23]) text = {text, " ferr"};
    if (row[22]) text = {text, " cerr"};
    if (row[21]) text = {text, " cont"};
    return {text, $sformatf(" value %06h", row[20:0])};
  endfunction

  function automatic bit [15:0] descriptor(int length, bit msb_first = 0, bit crc_check = 0,
                                           bit last = 0, int target = 0);
    return {4'd0, 4'(target), last, crc_check, msb_first, 5'(length)};
  endfunction

  function automatic bit [7:0] crc_step(bit [7:0] crc, bit data);
    return {crc[6:0], 1'b0} ^ ((data ^ crc[7]) ? 8'h07 : 8'h00);
  endfunction

  // Lane configuration
  class ptb_lane_cfg;
    bit [1:0]  mode;
    bit [3:0]  data_ch;
    bit [3:0]  clock_ch;
    bit [3:0]  select_ch;
    bit        data_inv;
    bit        clock_inv;
    bit        select_inv;
    bit [3:0]  char_bits;
    bit [1:0]  parity;
    bit [15:0] bit_period;
    bit [15:0] desc [16];

    function new();
      mode = 0;
      data_ch = 0;
      clock_ch = 0;
      select_ch = 0;
      data_inv = 0;
      clock_inv = 0;
      select_inv = 0;
      char_bits = 7;
      parity = 0;
      bit_period = 16;
      foreach (desc[i]) desc[i] = descriptor(8);
    endfunction

    function ptb_lane_cfg copy();
      ptb_lane_cfg other;
      other = new();
      other.mode = mode;
      other.data_ch = data_ch;
      other.clock_ch = clock_ch;
      other.select_ch = select_ch;
      other.data_inv = data_inv;
      other.clock_inv = clock_inv;
      other.select_inv = select_inv;
      other.char_bits = char_bits;
      other.parity = parity;
      other.bit_period = bit_period;
      other.desc = desc;
      return other;
    endfunction

    function bit [31:0] cfg_word();
      return {9'd0, parity, char_bits, select_inv, clock_inv, data_inv, select_ch, clock_ch,
              data_ch, mode};
    endfunction

    function bit [63:0] layout_word(int w);
      return {desc[4*w+3], desc[4*w+2], desc[4*w+1], desc[4*w]};
    endfunction
  endclass

  // Predicate
  class ptb_predicate;
    bit        enable;
    bit        keep;
    bit        range;
    bit [5:0]  lanes;
    bit [15:0] fields;
    bit [20:0] a;
    bit [20:0] b;

    function new();
      enable = 0;
      keep = 0;
      range = 0;
      lanes = 0;
      fields = 0;
      a = 0;
      b = 0;
    endfunction

    function bit [31:0] ctrl_word();
      return {fields, 7'd0, lanes, range, keep, enable};
    endfunction

    function bit hits(int lane, int index, bit [20:0] value, bit piece);
      bit value_ok;
      if (!enable || !lanes[lane] || !fields[index])
        return 0;
      if (range)
        value_ok = (a <= value) && (value <= b);
      else
        value_ok = (value & a) == (b & a);
      return piece || value_ok;
    endfunction
  endclass

  // Field
  class ptb_field;
    bit [31:0] stamp;
    bit [31:0] end_stamp;
    int        lane;
    int        index;
    int        length;
    bit        msb_first;
    bit        crc_check;
    bit        ferr;
    bit        cerr;
    int        nbits;
    bit [20:0] received;
    bit        ghost;
    bit        keep_whole;
    bit        keep_piece;
    bit        flushed;
    int        beat;

    function new(bit [31:0] stamp_value, int lane_number, int desc_index, bit [15:0] desc_word);
      stamp = stamp_value;
      end_stamp = stamp_value;
      lane = lane_number;
      index = desc_index;
      length = desc_word[4:0] == 0 ? 1 : (desc_word[4:0] > 21 ? 21 : int'(desc_word[4:0]));
      msb_first = desc_word[5];
      crc_check = desc_word[6];
      ferr = 0;
      cerr = 0;
      nbits = 0;
      received = 0;
      ghost = 0;
      keep_whole = 0;
      keep_piece = 0;
      flushed = 0;
      beat = 0;
    endfunction

    // Partial values are right-aligned: an MSB-first field of n bits so far reads as an n-bit number.
    function bit [20:0] value_of(int count);
      bit [20:0] value;
      value = 0;
      for (int i = 0; i < count; i++)
        if (msb_first) value = {value[19:0], received[i]};
        else value[i] = received[i];
      return value;
    endfunction

    function bit [20:0] value();
      return ghost ? 21'd0 : value_of(nbits);
    endfunction

    function bit [63:0] row();
      return {stamp, 1'b0, 3'(lane), 4'(index), ferr, cerr, 1'b0, value()};
    endfunction

    function ptb_field copy();
      ptb_field other;
      other = new(stamp, lane, index, 16'd0);
      other.end_stamp = end_stamp;
      other.length = length;
      other.msb_first = msb_first;
      other.crc_check = crc_check;
      other.ferr = ferr;
      other.cerr = cerr;
      other.nbits = nbits;
      other.received = received;
      other.ghost = ghost;
      return other;
    endfunction
  endclass

  // Decode state of a lane as a save writes it. The UART sampling point is kept relative to the
  // next sample, as the lane's countdown is.
  class ptb_lane_state;
    ptb_field  open;
    bit        prev_data;
    bit        prev_clock;
    bit        candidate;
    bit        in_frame;
    longint    sample_in;
    int        data_left;
    bit        parity_due;
    bit        parity_sum;
    bit        parity_bit;
    int        next_desc;
    bit [7:0]  crc;
    bit        pulse;
    bit        pulse_bit;
  endclass

  // Lane decoder
  class ptb_lane_model;
    int            lane;
    ptb_lane_cfg   cfg;
    ptb_field      fields [$];
    ptb_field      open;
    string         error;

    bit            prev_data;
    bit            prev_clock;
    longint        count;
    bit            candidate;
    bit            in_frame;
    longint        sample_at;
    int            data_left;
    bit            parity_due;
    bit            parity_sum;
    bit            parity_bit;
    int            next_desc;
    bit [7:0]      crc;
    bit            pulse;
    bit            pulse_bit;
    int            emitted;
    int            bits_found;
    int            beat;
    bit [31:0]     next_stamp;

    function new(int lane_number, ptb_lane_cfg lane_cfg);
      lane = lane_number;
      cfg = lane_cfg;
      open = null;
      error = "";
      prev_data = 1;
      prev_clock = 1;
      count = 0;
      candidate = 0;
      in_frame = 0;
      sample_at = 0;
      data_left = 0;
      parity_due = 0;
      parity_sum = 0;
      parity_bit = 0;
      next_desc = 0;
      crc = 0;
      pulse = 0;
      pulse_bit = 0;
      emitted = 0;
      bits_found = 0;
      beat = 0;
      next_stamp = 0;
    endfunction

    function bit field_open();
      return open != null;
    endfunction

    function void open_field(bit [31:0] stamp);
      open = new(stamp, lane, next_desc, cfg.desc[next_desc]);
    endfunction

    function void emit(bit [31:0] stamp);
      open.end_stamp = stamp;
      open.beat = beat;
      fields.push_back(open);
      if (!open.ghost) begin
        emitted++;
        if (emitted > 1 && error == "")
          error = $sformatf("lane %0d emits two fields in the beat of stamp %08h", lane, stamp);
      end
      if (cfg.desc[open.index][7])
        next_desc = cfg.desc[open.index][11:8];
      else
        next_desc = (open.index + 1) % 16;
      open = null;
    endfunction

    // A lane finds at most one bit a beat; which of two it keeps is not specified
    function void take_bit(bit [31:0] stamp, bit value, bit hold);
      bits_found++;
      if (bits_found > 1 && error == "")
        error = $sformatf("lane %0d finds two bits in the beat of stamp %08h", lane, stamp);
      if (open == null)
        open_field(stamp);
      if (open.nbits < 21) begin
        open.received[open.nbits] = value;
        open.nbits++;
      end
      if (!open.crc_check)
        crc = crc_step(crc, value);
      if (open.nbits == open.length && !hold) begin
        if (open.crc_check) begin
          open.cerr = open.value() != {13'd0, crc};
          crc = 0;
        end
        emit(stamp);
      end
    endfunction

    function void start_frame(bit [31:0] stamp);
      in_frame = 1;
      crc = 0;
      next_desc = 0;
      open_field(stamp);
    endfunction

    // A CRC check field cut short is still compared with the CRC register
    function void check_crc();
      if (open.crc_check)
        open.cerr = open.value() != {13'd0, crc};
    endfunction

    function void end_frame(bit [31:0] stamp);
      if (open != null) begin
        if (open.nbits < open.length)
          open.ferr = 1;
        check_crc();
        emit(stamp);
      end
      in_frame = 0;
    endfunction

    // UART
    function void uart_sample(bit [31:0] stamp, bit line);
      if (!candidate && !in_frame) begin
        if (prev_data && !line) begin
          candidate = 1;
          next_desc = 0;
          crc = 0;
          open_field(stamp);
          sample_at = count + cfg.bit_period / 2;
        end
      end else if (candidate) begin
        if (count == sample_at) begin
          candidate = 0;
          if (line) begin
            open.ghost = 1;
            open.ferr = 1;
            emit(stamp);
          end else begin
            in_frame = 1;
            data_left = cfg.char_bits + 1;
            parity_due = cfg.parity == 1 || cfg.parity == 2;
            parity_sum = 0;
            sample_at = count + cfg.bit_period;
          end
        end
      end else if (count == sample_at) begin
        sample_at = count + cfg.bit_period;
        if (data_left > 0) begin
          data_left--;
          parity_sum ^= line;
          take_bit(stamp, line, data_left == 0);
        end else if (parity_due) begin
          parity_due = 0;
          parity_bit = line;
        end else begin
          if (!line || open.nbits < open.length)
            open.ferr = 1;
          check_crc();
          if (cfg.parity == 1)
            open.cerr |= parity_sum ^ parity_bit;
          else if (cfg.parity == 2)
            open.cerr |= !(parity_sum ^ parity_bit);
          emit(stamp);
          in_frame = 0;
        end
      end
    endfunction

    // SPI
    function void spi_sample(bit [31:0] stamp, bit data, bit clock, bit select);
      if (!in_frame) begin
        if (!select) begin
          start_frame(stamp);
          if (!prev_clock && clock)
            take_bit(stamp, data, 0);
        end
      end else if (select) begin
        end_frame(stamp);
      end else if (!prev_clock && clock) begin
        take_bit(stamp, data, 0);
      end
    endfunction

    // I2C: a bit is SDA at the first high sample of an SCL pulse that rose inside the frame,
    // taken at the pulse's falling edge
    function void i2c_sample(bit [31:0] stamp, bit sda, bit scl);
      bit start_event;
      bit stop_event;
      start_event = prev_clock && scl && prev_data && !sda;
      stop_event = prev_clock && scl && !prev_data && sda;
      if (!in_frame) begin
        if (start_event) begin
          start_frame(stamp);
          pulse = 0;
        end
      end else if (start_event) begin
        end_frame(stamp);
        start_frame(stamp);
        pulse = 0;
      end else if (stop_event) begin
        end_frame(stamp);
        pulse = 0;
      end else if (!prev_clock && scl) begin
        pulse = 1;
        pulse_bit = sda;
      end else if (prev_clock && !scl && pulse) begin
        pulse = 0;
        take_bit(stamp, pulse_bit, 0);
      end
    endfunction

    function void process_beat(bit [31:0] stamp, bit [127:0] beat_data);
      bit [15:0] sample;
      bit data, clock, select;
      bit aged;
      aged = 0;
      emitted = 0;
      bits_found = 0;
      if (cfg.mode == 0) begin
        count += 8;
        next_stamp = stamp + 8;
        beat++;
        return;
      end

      // end a field past the age limit
      if (open != null) aged = (stamp - open.stamp) >= AGE_LIMIT;
      if (aged) begin
        open.ferr = 1;
        check_crc();
        if (candidate) open.ghost = 1;
        emit(stamp);
        candidate = 0;
        in_frame = 0;
        pulse = 0;
        sample = beat_data[127:112];
        prev_data = sample[cfg.data_ch] ^ cfg.data_inv;
        prev_clock = sample[cfg.clock_ch] ^ cfg.clock_inv;
        count += 8;
        next_stamp = stamp + 8;
        beat++;
        return;
      end

      for (int k = 0; k < 8; k++) begin
        sample = beat_data[16*k +: 16];
        data = sample[cfg.data_ch] ^ cfg.data_inv;
        clock = sample[cfg.clock_ch] ^ cfg.clock_inv;
        select = sample[cfg.select_ch] ^ cfg.select_inv;
        case (cfg.mode)
          2'd1: uart_sample(stamp + k, data);
          2'd2: spi_sample(stamp + k, data, clock, select);
          default: i2c_sample(stamp + k, data, clock);
        endcase
        prev_data = data;
        prev_clock = clock;
        count++;
      end
      next_stamp = stamp + 8;
      beat++;
    endfunction

    function ptb_lane_state save();
      ptb_lane_state saved;
      saved = new();
      saved.open = open == null ? null : open.copy();
      saved.prev_data = prev_data;
      saved.prev_clock = prev_clock;
      saved.candidate = candidate;
      saved.in_frame = in_frame;
      saved.sample_in = sample_at - count;
      saved.data_left = data_left;
      saved.parity_due = parity_due;
      saved.parity_sum = parity_sum;
      saved.parity_bit = parity_bit;
      saved.next_desc = next_desc;
      saved.crc = crc;
      saved.pulse = pulse;
      saved.pulse_bit = pulse_bit;
      return saved;
    endfunction

    // Restore of steppings A and B: the saved state, or idle where the lane has no save
    function void restore(ptb_lane_state saved);
      if (saved == null) begin
        saved = new();
        saved.open = null;
        saved.prev_data = 1;
        saved.prev_clock = 1;
      end
      open = saved.open == null ? null : saved.open.copy();
      prev_data = saved.prev_data;
      prev_clock = saved.prev_clock;
      candidate = saved.candidate;
      in_frame = saved.in_frame;
      sample_at = count + saved.sample_in;
      data_left = saved.data_left;
      parity_due = saved.parity_due;
      parity_sum = saved.parity_sum;
      parity_bit = saved.parity_bit;
      next_desc = saved.next_desc;
      crc = saved.crc;
      pulse = saved.pulse;
      pulse_bit = saved.pulse_bit;
    endfunction

    // Oldest stamp a later field of this lane can take
    function bit [31:0] bound();
      return open != null ? open.stamp : next_stamp;
    endfunction

    // End of record by flush
    function void flush();
      if (open != null) begin
        open.flushed = 1;
        open.ferr = 1;
        open.cerr = 0;
        check_crc();
        if (candidate) open.ghost = 1;
        emit(next_stamp);
      end
      candidate = 0;
      in_frame = 0;
    endfunction
  endclass

  // Record
  class ptb_record_model;
    ptb_lane_cfg   cfg [LANES];
    ptb_lane_cfg   change_cfg [$];
    int            change_lane [$];
    int            change_beat [$];
    ptb_predicate  pred [PREDICATES];
    bit            default_keep;
    bit [31:0]     beat_stamp [$];
    bit [127:0]    beat_data [$];
    bit            all_open [$];
    bit            beat_first [$];
    bit            beat_last [$];
    bit [31:0]     bound_after [$];
    bit            off_after [$];
    int            written_after [$];
    ptb_lane_model lanes [LANES];
    ptb_field      merged [$];
    bit [63:0]     rows [$];
    table_word_t   expected [$];
    int            committed;
    int            ghosts;
    int            lanes_open_at_end;
    string         error;

    function new();
      foreach (cfg[i]) cfg[i] = new();
      foreach (pred[i]) pred[i] = new();
      default_keep = 1;
      committed = 0;
      ghosts = 0;
      lanes_open_at_end = 0;
      error = "";
    endfunction

    function void add_beat(bit [31:0] stamp, bit [127:0] data);
      beat_stamp.push_back(stamp);
      beat_data.push_back(data);
    endfunction

    // Segment flags of every beat, for records whose beats do not all lie inside segments
    function void set_segments(int firsts [$], int lasts [$]);
      beat_first.delete();
      beat_last.delete();
      foreach (beat_stamp[b]) begin
        beat_first.push_back(0);
        beat_last.push_back(0);
      end
      foreach (firsts[i]) beat_first[firsts[i]] = 1;
      foreach (lasts[i]) beat_last[lasts[i]] = 1;
    endfunction

    function bit restores();
      return !RECORD_FIX && beat_first.size() == beat_stamp.size() && beat_first.size() > 0;
    endfunction

    function void change_setup(int beat, int lane, ptb_lane_cfg lane_cfg);
      change_beat.push_back(beat);
      change_lane.push_back(lane);
      change_cfg.push_back(lane_cfg);
    endfunction

    // Decision of the predicates and FILTER.DEFAULT_KEEP alone
    function bit predicate_keep(ptb_field field, bit piece);
      for (int p = 0; p < PREDICATES; p++)
        if (pred[p].hits(field.lane, field.index, field.value(), piece))
          return pred[p].keep;
      return default_keep;
    endfunction

    // In stepping B either error flag of a whole field or tail passes it. Pieces carry no error
    // flags, so the predicates alone judge them.
    function bit judge(ptb_field field, bit piece);
      return predicate_keep(field, piece) || (STEPPING_B && !piece && (field.ferr || field.cerr));
    endfunction

    function void compute();
      int head [LANES];
      int best;
      ptb_lane_state saved [LANES];

      // decode every lane
      foreach (lanes[l]) lanes[l] = new(l, cfg[l]);
      foreach (saved[l]) saved[l] = null;
      all_open.delete();
      bound_after.delete();
      off_after.delete();
      written_after.delete();
      foreach (beat_stamp[b]) begin
        bit every;
        every = 1;

        // a set-up written between segments applies from the first beat of the next one
        foreach (change_beat[i])
          if (change_beat[i] == b) lanes[change_lane[i]].cfg = change_cfg[i];

        // steppings A and B load the last save at a first beat, or idle a lane not saved since
        // the flush
        if (restores() && beat_first[b])
          foreach (lanes[l]) lanes[l].restore(saved[l]);

        foreach (lanes[l]) begin
          lanes[l].process_beat(beat_stamp[b], beat_data[b]);
          if (lanes[l].cfg.mode != 0 && !lanes[l].field_open()) every = 0;
        end
        all_open.push_back(every);

        if (restores()) begin
          if (beat_last[b])
            foreach (lanes[l]) saved[l] = lanes[l].save();
          foreach (lanes[l]) begin
            bound_after.push_back(lanes[l].bound());
            off_after.push_back(lanes[l].cfg.mode == 0);
            written_after.push_back(lanes[l].fields.size());
          end
        end
      end
      lanes_open_at_end = 0;
      foreach (lanes[l]) begin
        if (lanes[l].field_open()) lanes_open_at_end++;
        lanes[l].flush();
        if (lanes[l].error != "" && error == "") error = lanes[l].error;
      end

      // judge every field
      ghosts = 0;
      for (int l = 0; l < LANES; l++) begin
        ptb_lane_model lane_model;
        lane_model = lanes[l];
        for (int i = 0; i < lane_model.fields.size(); i++) begin
          ptb_field field;
          field = lane_model.fields[i];
          field.keep_whole = judge(field, 0);
          field.keep_piece = judge(field, 1);
          if (field.ghost) ghosts++;
        end
      end

      // merge in stamp order, lower lane first on a tie
      merged.delete();
      foreach (head[l]) head[l] = 0;
      if (restores()) merge_by_beat();
      else forever begin
        best = -1;
        // queue reads are guarded by nested tests, because the simulator may not short-circuit
        foreach (lanes[l]) begin
          while (head[l] < lanes[l].fields.size()) begin
            if (!lanes[l].fields[head[l]].ghost) break;
            head[l]++;
          end
          if (head[l] < lanes[l].fields.size()) begin
            if (best < 0) best = l;
            else if (row_before(lanes[l].fields[head[l]].row(), lanes[best].fields[head[best]].row()))
              best = l;
          end
        end
        if (best < 0) break;
        merged.push_back(lanes[best].fields[head[best]]);
        head[best]++;
      end
      committed = merged.size();

      // kept rows and table words
      rows.delete();
      foreach (merged[i])
        if (merged[i].keep_whole) rows.push_back(merged[i].row());
      expected = table_words(rows, committed);
    endfunction

    // A restore can move a lane's bound back to an old field's stamp, so stamp order no longer
    // holds. Commit as the commit unit does after every beat: the oldest key of the lanes, a
    // head of the written fields or else the lane's bound, commits if it is a head.
    function void merge_by_beat();
      int head [LANES];
      int beats;
      beats = beat_stamp.size();
      foreach (head[l]) head[l] = 0;
      for (int b = 0; b <= beats; b++)
        forever begin
          int best;
          bit best_field;
          bit [63:0] best_key;
          best = -1;
          best_field = 0;
          best_key = 0;
          foreach (lanes[l]) begin
            int available;
            bit [63:0] key;
            bit field_key;
            available = b < beats ? written_after[b * LANES + l] : lanes[l].fields.size();
            while (head[l] < available) begin
              if (!lanes[l].fields[head[l]].ghost) break;
              head[l]++;
            end
            if (head[l] < available) begin
              key = lanes[l].fields[head[l]].row();
              field_key = 1;
            end else begin
              // a lane that is off, or flushed with nothing left, holds nothing back
              if (b == beats) continue;
              if (off_after[b * LANES + l]) continue;
              key = {bound_after[b * LANES + l], 1'b0, 3'(l), 28'd0};
              field_key = 0;
            end
            if (best < 0 || row_before(key, best_key)) begin
              best = l;
              best_key = key;
              best_field = field_key;
            end
          end
          if (best < 0 || !best_field) break;
          merged.push_back(lanes[best].fields[head[best]]);
          head[best]++;
        end
    endfunction

    // ROWS once the last beat has been processed and before the flush. A field left open holds
    // back every row after its start, so only the kept rows older than it count.
    function int rows_before_flush();
      ptb_field oldest;
      int count;
      oldest = null;
      foreach (lanes[l])
        foreach (lanes[l].fields[i])
          if (lanes[l].fields[i].flushed)
            if (oldest == null || row_before(lanes[l].fields[i].row(), oldest.row()))
              oldest = lanes[l].fields[i];
      count = 0;
      foreach (merged[i])
        if (merged[i].keep_whole && (oldest == null || row_before(merged[i].row(), oldest.row())))
          count++;
      return count;
    endfunction
  endclass

  // Pages, index entries and record end for a list of kept rows
  function automatic word_queue_t table_words(bit [63:0] rows [$], int committed);
    table_word_t words [$];
    int total;
    total = rows.size();
    for (int first = 0; first < total; first += PAGE_ROWS) begin
      int count;
      count = (total - first) < PAGE_ROWS ? total - first : PAGE_ROWS;
      words.push_back('{KIND_HEADER, {rows[first][63:32], 16'(first / PAGE_ROWS), 7'd0, 9'(count)}});
      for (int r = 0; r < count; r++) begin
        words.push_back('{KIND_ROW, rows[first + r]});
        if ((r + 1) % GROUP_ROWS == 0)
          words.push_back('{KIND_INDEX, {rows[first + r - 63][63:32], 32'(first + r - 63)}});
      end
    end
    words.push_back('{KIND_END, {32'(committed), 32'(total)}});
    return words;
  endfunction

  // Checks of an observed record against the model
  class ptb_checker;
    int pieces;
    int tails;
    int ghost_pieces;
    int kept;
    int committed;
    bit [63:0] rows [$];

    function new();
      pieces = 0;
      tails = 0;
      ghost_pieces = 0;
      kept = 0;
      committed = 0;
    endfunction

    // Page layout, index entries and record end, read from the words alone
    function string check_layout(table_word_t words [$]);
      int position;
      int page;
      rows.delete();
      position = 0;
      page = 0;
      while (position < words.size() && words[position].kind != KIND_END) begin
        table_word_t header;
        int count;
        int base;
        header = words[position];
        if (header.kind != KIND_HEADER)
          return $sformatf("word %0d: %s where a page header is due", position, word_text(header));
        count = header.data[8:0];
        base = rows.size();
        if (header.data[31:16] != 16'(page) || header.data[15:9] != 0 || count == 0 || count > PAGE_ROWS)
          return $sformatf("word %0d: header %s malformed for page %0d", position, word_text(header), page);
        position++;
        for (int r = 0; r < count; r++) begin
          if (position >= words.size() || words[position].kind != KIND_ROW)
            return $sformatf("word %0d: row %0d of page %0d missing", position, r, page);
          rows.push_back(words[position].data);
          if (r == 0 && words[position].data[63:32] != header.data[63:32])
            return $sformatf("word %0d: header stamp %08h differs from first row", position - 1,
                             header.data[63:32]);
          position++;
          if ((r + 1) % GROUP_ROWS == 0) begin
            bit [63:0] index;
            index = {rows[base + r - 63][63:32], 32'(base + r - 63)};
            if (position >= words.size() || words[position].kind != KIND_INDEX ||
                words[position].data != index)
              return $sformatf("word %0d: index entry %016h due after row %0d", position, index,
                               base + r);
            position++;
          end
        end
        if (count < PAGE_ROWS && (position >= words.size() || words[position].kind != KIND_END))
          return $sformatf("word %0d: short page %0d is not the last", position, page);
        page++;
      end
      if (position != words.size() - 1 || words[position].kind != KIND_END)
        return $sformatf("word %0d: record end missing or not last", position);
      kept = words[position].data[31:0];
      committed = words[position].data[63:32];
      if (kept != rows.size())
        return $sformatf("record end counts %0d rows, the pages hold %0d", kept, rows.size());
      return "";
    endfunction

    function string check_order();
      for (int i = 1; i < rows.size(); i++)
        if (row_before(rows[i], rows[i-1]))
          return $sformatf("row %0d (%s) is older than row %0d (%s)", i, row_text(rows[i]), i - 1,
                           row_text(rows[i-1]));
      return "";
    endfunction

    // Word for word
    function string check_exact(ptb_record_model model, table_word_t words [$]);
      int count;
      count = words.size() < model.expected.size() ? words.size() : model.expected.size();
      for (int i = 0; i < count; i++)
        if (words[i] != model.expected[i])
          return $sformatf("word %0d is %s, expected %s", i, word_text(words[i]),
                           word_text(model.expected[i]));
      if (words.size() != model.expected.size())
        return $sformatf("%0d words, expected %0d", words.size(), model.expected.size());
      return check_layout(words);
    endfunction

    // Pieces merged into their tails give the model's fields, lane by lane
    function string check_lane(ptb_record_model model, int lane);
      bit [63:0] queue [$];
      int position;
      foreach (rows[i])
        if (rows[i][30:28] == 3'(lane)) queue.push_back(rows[i]);
      position = 0;
      for (int n = 0; n < model.lanes[lane].fields.size(); n++) begin
        ptb_field field;
        int found;
        int last_bits;
        bit [31:0] last_stamp;
        field = model.lanes[lane].fields[n];
        found = 0;
        last_bits = 0;
        last_stamp = field.stamp;

        // pieces
        while (position < queue.size() && queue[position][21]) begin
          bit [63:0] row;
          int bits;
          row = queue[position];
          if (found == 0 && row[63:32] != field.stamp) break;
          if (found > 0 && stamp_before(field.end_stamp, row[63:32])) break;
          if (!field.keep_piece)
            return $sformatf("lane %0d: piece %s of a field the filter drops", lane, row_text(row));
          if (row[31] || row[23] || row[22] || row[27:24] != 4'(field.index) ||
              stamp_before(row[63:32], last_stamp))
            return $sformatf("lane %0d: piece %s does not fit field %s", lane, row_text(row),
                             row_text(field.row()));
          bits = -1;
          for (int k = last_bits; k <= field.nbits && bits < 0; k++)
            if (field.value_of(k) == row[20:0]) bits = k;
          if (field.ghost && row[20:0] == 0) bits = 0;
          if (bits < 0)
            return $sformatf("lane %0d: piece %s is no prefix of %s", lane, row_text(row),
                             row_text(field.row()));
          last_bits = bits;
          last_stamp = row[63:32];
          found++;
          position++;
        end
        pieces += found;

        // closing piece of a split candidate
        if (field.ghost) begin
          if (position < queue.size() && queue[position][31] &&
              stamp_before(field.stamp, queue[position][63:32]) &&
              !stamp_before(field.end_stamp, queue[position][63:32])) begin
            bit [63:0] row;
            row = queue[position];
            if (row[21] || !row[23] || row[22] || row[20:0] != 0 || row[27:24] != 4'(field.index))
              return $sformatf("lane %0d: closing piece %s malformed", lane, row_text(row));
            if (!field.keep_whole)
              return $sformatf("lane %0d: closing piece %s the filter drops", lane, row_text(row));
            ghost_pieces++;
            position++;
          end else if (found > 0 && field.keep_whole) begin
            return $sformatf("lane %0d: closing piece after %0d pieces at %08h missing", lane,
                             found, field.stamp);
          end
          continue;
        end

        // whole field or split tail
        if (field.keep_whole) begin
          bit [63:0] row;
          bit [63:0] want;
          if (position >= queue.size())
            return $sformatf("lane %0d: field %s missing", lane, row_text(field.row()));
          row = queue[position];
          want = field.row();
          if (row[31]) begin
            if (!stamp_before(last_stamp, row[63:32]) || stamp_before(field.end_stamp, row[63:32]))
              return $sformatf("lane %0d: split tail %s outside its field %s", lane, row_text(row),
                               row_text(want));
            if (found == 0 && field.keep_piece)
              return $sformatf("lane %0d: split tail %s without its pieces", lane, row_text(row));
            want[63:32] = row[63:32];
            want[31] = 1;
            tails++;
          end else if (found > 0) begin
            return $sformatf("lane %0d: %s follows pieces without the split tail flag", lane,
                             row_text(row));
          end
          if (row != want)
            return $sformatf("lane %0d: row %s, expected %s", lane, row_text(row), row_text(want));
          position++;
        end
      end
      if (position < queue.size())
        return $sformatf("lane %0d: unexpected row %s", lane, row_text(queue[position]));
      return "";
    endfunction

    // With the record input fix every split emits one piece, which the table shows unless the
    // filter drops it
    function bit every_piece_kept(ptb_record_model model);
      foreach (model.lanes[l])
        foreach (model.lanes[l].fields[i])
          if (!model.lanes[l].fields[i].keep_piece) return 0;
      return 1;
    endfunction

    // Rows that may hold split pieces
    function string check_split(ptb_record_model model, table_word_t words [$], int splits);
      string message;
      int lowest;
      message = check_layout(words);
      if (message != "") return message;
      message = check_order();
      if (message != "") return message;
      pieces = 0;
      tails = 0;
      ghost_pieces = 0;
      for (int l = 0; l < LANES; l++) begin
        message = check_lane(model, l);
        if (message != "") return message;
      end
      if (pieces > splits)
        return $sformatf("%0d pieces seen, SPLITS counts %0d", pieces, splits);
      if (RECORD_FIX && pieces != splits && every_piece_kept(model))
        return $sformatf("SPLITS counts %0d, %0d pieces committed", splits, pieces);
      lowest = model.committed + splits + ghost_pieces;
      if (committed < lowest || committed > lowest + model.ghosts)
        return $sformatf("record end counts %0d commits, expected %0d (%0d splits)", committed,
                         lowest, splits);
      return "";
    endfunction
  endclass

endpackage
