// Asolo-PTB testbench

`timescale 1ns/1ps

// The design under test comes from the bench's defines, as the model describes them:
// DUT_MODULE, DUT_LANES, DUT_STEPPING_B and DUT_RECORD_FIX.
`ifndef DUT_MODULE
`define DUT_MODULE asolo_ptb
`endif

package ptb_stimulus_pkg;
  import ptb_model_pkg::*;

  function automatic void stimulus_fail(string message);
    $display("BENCH FAIL stimulus: %s", message);
    $fatal(1, "%s", message);
  endfunction

  // Waveforms, lane set-ups and record shapes
  class ptb_stimulus;
    bit [15:0] wave [$];

    function void wave_reset(int samples, bit [15:0] idle);
      wave.delete();
      for (int i = 0; i < samples; i++) wave.push_back(idle);
    endfunction

    function void put(int channel, int from, int to, bit level);
      for (int i = from; i < to && i < wave.size(); i++)
        if (i >= 0) wave[i][channel] = level;
    endfunction

    function bit [15:0] idle_levels(ptb_record_model m);
      bit [15:0] idle;
      idle = '0;
      foreach (m.cfg[l]) begin
        ptb_lane_cfg c;
        c = m.cfg[l];
        case (c.mode)
          2'd1: idle[c.data_ch] = !c.data_inv;
          2'd2: begin
            idle[c.select_ch] = !c.select_inv;
            idle[c.clock_ch] = c.clock_inv;
            idle[c.data_ch] = c.data_inv;
          end
          2'd3: begin
            idle[c.clock_ch] = !c.clock_inv;
            idle[c.data_ch] = !c.data_inv;
          end
          default: ;
        endcase
      end
      return idle;
    endfunction

    // Channels a lane of a mode reads: UART data; SPI select, clock and data; I2C SCL and SDA
    function int channels_of(int mode);
      return mode == 1 ? 1 : mode == 3 ? 2 : 3;
    endfunction

    // First channel of each lane, for lanes that take the given modes. Lane l starts at channel
    // 3l where every lane fits in three channels (up to five lanes), else the lanes are packed in
    // lane order.
    function void lane_bases(int modes [LANES], ref int bases [LANES]);
      int next;
      next = 0;
      for (int l = 0; l < LANES; l++) begin
        bases[l] = 3 * LANES <= 16 ? 3 * l : next;
        next += channels_of(modes[l]);
      end
      if (next > 16) stimulus_fail($sformatf("the lanes need %0d channels", next));
    endfunction

    // Channels no lane reads
    function bit [15:0] unused_channels(ptb_record_model m);
      bit [15:0] unused;
      unused = 16'hffff;
      foreach (m.cfg[l]) begin
        ptb_lane_cfg c;
        c = m.cfg[l];
        case (c.mode)
          2'd1: unused[c.data_ch] = 0;
          2'd2: begin
            unused[c.select_ch] = 0;
            unused[c.clock_ch] = 0;
            unused[c.data_ch] = 0;
          end
          2'd3: begin
            unused[c.clock_ch] = 0;
            unused[c.data_ch] = 0;
          end
          default: ;
        endcase
      end
      return unused;
    endfunction

    // Every lane, as a LANES or PRED_CTRL.LANES mask
    function bit [5:0] all_lanes();
      return 6'((1 << LANES) - 1);
    endfunction

    // Load the waveform into the model as beats
    function void load_beats(ptb_record_model m, bit [31:0] first_stamp, int jump_beat = -1,
                                       bit [31:0] jump_stamp = 0);
      bit [31:0] stamp;
      stamp = first_stamp;
      while (wave.size() % 8 != 0) wave.push_back(wave[wave.size() - 1]);
      for (int b = 0; b < wave.size() / 8; b++) begin
        bit [127:0] data;
        if (b == jump_beat) stamp = jump_stamp;
        for (int k = 0; k < 8; k++) data[16*k +: 16] = wave[8*b + k];
        m.add_beat(stamp, data);
        stamp += 8;
      end
    endfunction

    function void push_bits(ref bit bits [$], input bit [20:0] value, input int count,
                                      input bit msb_first);
      for (int i = 0; i < count; i++)
        bits.push_back(msb_first ? value[count - 1 - i] : value[i]);
    endfunction

    // UART character; returns the sample after the stop bit
    function int uart_char(ptb_lane_cfg c, int start, bit [15:0] value, bit bad_parity = 0,
                                     bit bad_stop = 0);
      int t;
      int period;
      bit parity;
      period = c.bit_period;
      t = start;
      put(c.data_ch, t, t + period, c.data_inv);
      t += period;
      parity = c.parity == 2;
      for (int i = 0; i <= c.char_bits; i++) begin
        put(c.data_ch, t, t + period, value[i] ^ c.data_inv);
        parity ^= value[i];
        t += period;
      end
      if (c.parity == 1 || c.parity == 2) begin
        put(c.data_ch, t, t + period, (parity ^ bad_parity) ^ c.data_inv);
        t += period;
      end
      put(c.data_ch, t, t + period, !bad_stop ^ c.data_inv);
      return t + period;
    endfunction

    function int uart_length(ptb_lane_cfg c);
      return c.bit_period * (c.char_bits + 3 + ((c.parity == 1 || c.parity == 2) ? 1 : 0));
    endfunction

    // SPI frame; returns the first sample with select inactive
    function int spi_frame(ptb_lane_cfg c, int start, int half, bit bits [$]);
      int t;
      t = start + 2;
      foreach (bits[i]) begin
        put(c.data_ch, t, t + 2 * half, bits[i] ^ c.data_inv);
        put(c.clock_ch, t + half, t + 2 * half, !c.clock_inv);
        t += 2 * half;
      end
      put(c.data_ch, t, t + 2, c.data_inv);
      put(c.select_ch, start, t + 2, c.select_inv);
      return t + 2;
    endfunction

    // I2C frame from its START, ended by a STOP or by a repeated START; returns that sample
    function int i2c_frame(ptb_lane_cfg c, int start, int half, bit bits [$], bit restart = 0);
      int t;
      put(c.clock_ch, start, start + half, !c.clock_inv);
      put(c.data_ch, start, start + half + 1, c.data_inv);
      if (bits.size() == 0) begin
        put(c.data_ch, start, start + 4, c.data_inv);
        put(c.clock_ch, start, start + 6, !c.clock_inv);
        return start + 4;
      end
      t = start + half;
      foreach (bits[i]) begin
        put(c.clock_ch, t, t + half, c.clock_inv);
        put(c.clock_ch, t + half, t + 2 * half, !c.clock_inv);
        put(c.data_ch, t + 1, t + 2 * half + 1, bits[i] ^ c.data_inv);
        t += 2 * half;
      end

      // the closing pulse: SCL low, SDA set, SCL high, then SDA moves while SCL is high
      put(c.clock_ch, t, t + half, c.clock_inv);
      put(c.clock_ch, t + half, t + half + 3, !c.clock_inv);
      put(c.data_ch, t + 1, t + half + 2, restart ^ c.data_inv);
      put(c.data_ch, t + half + 2, t + half + 3, !restart ^ c.data_inv);
      return t + half + 2;
    endfunction

    // Lane set-ups
    function void set_uart(ptb_record_model m, int lane, int channel, int period,
                                     int char_bits = 7, int parity = 0, bit invert = 0);
      ptb_lane_cfg c;
      c = m.cfg[lane];
      c.mode = 1;
      c.data_ch = 4'(channel);
      c.clock_ch = 4'(channel);
      c.select_ch = 4'(channel);
      c.data_inv = invert;
      c.bit_period = 16'(period);
      c.char_bits = 4'(char_bits);
      c.parity = 2'(parity);
      c.desc[0] = descriptor(char_bits + 1, 0, 0, 1, 0);
    endfunction

    function void set_spi(ptb_record_model m, int lane, int select, int clock, int data,
                                    bit select_inv = 0, bit clock_inv = 0);
      ptb_lane_cfg c;
      c = m.cfg[lane];
      c.mode = 2;
      c.select_ch = 4'(select);
      c.clock_ch = 4'(clock);
      c.data_ch = 4'(data);
      c.select_inv = select_inv;
      c.clock_inv = clock_inv;
      c.desc[0] = descriptor(8, 1, 0, 1, 0);
    endfunction

    function void set_i2c(ptb_record_model m, int lane, int scl, int sda);
      ptb_lane_cfg c;
      c = m.cfg[lane];
      c.mode = 3;
      c.clock_ch = 4'(scl);
      c.data_ch = 4'(sda);
      c.select_ch = 4'(scl);
      c.desc[0] = descriptor(8, 1);
      c.desc[1] = descriptor(1);
      c.desc[2] = descriptor(8, 1);
      c.desc[3] = descriptor(1, 0, 0, 1, 2);
    endfunction

    function void set_spi_crc(ptb_record_model m, int lane, bit msb_first);
      m.cfg[lane].desc[0] = descriptor(8, msb_first);
      m.cfg[lane].desc[1] = descriptor(8, msb_first);
      m.cfg[lane].desc[2] = descriptor(8, msb_first, 1, 1, 0);
    endfunction

    // Traffic generators over a window of samples
    function int uart_traffic(ptb_lane_cfg c, int from, int to, int gap, int glitch_pct = 0,
                                        int error_pct = 0);
      int t;
      int chars;
      t = from + $urandom_range(gap);
      chars = 0;
      while (t + uart_length(c) <= to) begin
        if ($urandom_range(99) < glitch_pct) begin
          put(c.data_ch, t, t + 1 + $urandom_range(c.bit_period / 2 - 2), c.data_inv);
          t += c.bit_period + 2;
        end
        t = uart_char(c, t, 16'($urandom), $urandom_range(99) < error_pct,
                      $urandom_range(99) < error_pct);
        chars++;
        t += 1 + $urandom_range(gap);
      end
      return chars;
    endfunction

    function bit [7:0] crc_of(bit bits [$]);
      bit [7:0] crc;
      crc = 0;
      foreach (bits[i]) crc = crc_step(crc, bits[i]);
      return crc;
    endfunction

    function int spi_traffic(ptb_lane_cfg c, int from, int to, int half, bit crc_layout,
                                       int gap, int error_pct = 0, bit abort = 0);
      int t;
      int frames;
      t = from + 8 + $urandom_range(gap);
      frames = 0;
      while (1) begin
        bit bits [$];
        int groups;
        groups = 1 + $urandom_range(2);
        for (int g = 0; g < groups; g++) begin
          if (crc_layout) begin
            bit payload [$];
            bit [7:0] crc;
            push_bits(payload, 21'($urandom_range(255)), 8, c.desc[0][5]);
            push_bits(payload, 21'($urandom_range(255)), 8, c.desc[1][5]);
            crc = crc_of(payload);
            if ($urandom_range(99) < error_pct) crc ^= 8'(1 << $urandom_range(7));
            foreach (payload[i]) bits.push_back(payload[i]);
            push_bits(bits, {13'd0, crc}, 8, c.desc[2][5]);
          end else begin
            push_bits(bits, 21'($urandom), 8, 0);
          end
        end
        if (abort && $urandom_range(99) < 30)
          repeat ($urandom_range(bits.size() - 1)) void'(bits.pop_back());
        if (abort && $urandom_range(99) < 5)
          bits.delete();
        if (t + 2 * half * bits.size() + 12 > to) break;
        t = spi_frame(c, t, half, bits);
        frames++;
        t += 8 + $urandom_range(gap);
      end
      return frames;
    endfunction

    function int i2c_traffic(ptb_lane_cfg c, int from, int to, int half, int gap,
                             bit abort = 0, bit tight = 0);
      int t;
      int frames;
      bit restart;
      t = from + 4 + $urandom_range(gap);
      frames = 0;
      restart = 0;
      while (1) begin
        bit bits [$];
        int bytes;
        bytes = $urandom_range(3);
        push_bits(bits, 21'($urandom_range(255)), 8, 1);
        bits.push_back(0);
        for (int i = 0; i < bytes; i++) begin
          push_bits(bits, 21'($urandom_range(255)), 8, 1);
          bits.push_back($urandom_range(99) < 20);
        end
        if (abort && $urandom_range(99) < 25)
          repeat ($urandom_range(bits.size() - 1)) void'(bits.pop_back());
        if (abort && $urandom_range(99) < 10) bits.delete();
        if (t + 2 * half * (bits.size() + 3) + 8 > to) break;
        restart = bits.size() > 0 && $urandom_range(99) < 25 &&
                  t + 2 * half * (bits.size() + 3) + 2 * half * 42 < to;
        t = i2c_frame(c, t, half, bits, restart);
        frames++;
        // a START in the beat of the STOP only where asked for
        if (!restart) t += tight && $urandom_range(99) < 30 ? 4 + $urandom_range(3) :
                           8 + $urandom_range(gap);
      end
      return frames;
    endfunction

    // Segment ends at beats where every active lane holds an open field
    function void pick_segments(ptb_record_model m, int wanted, ref int ends [$]);
      int beats;
      int spacing;
      ends.delete();
      beats = m.beat_stamp.size();
      spacing = beats / (wanted + 1);
      for (int s = 1; s <= wanted; s++) begin
        int chosen;
        chosen = s * spacing + spacing / 2;
        for (int b = s * spacing; b < beats - 1 && b < (s + 1) * spacing; b++)
          if (m.all_open[b]) begin
            chosen = b;
            break;
          end
        if (chosen < beats - 1) ends.push_back(chosen);
      end
      ends.push_back(beats - 1);
    endfunction

    // Cut the record after the last beat that leaves every lane inside a field
    function void cut_open(ptb_record_model m);
      int last;
      last = -1;
      for (int b = m.beat_stamp.size() - 1; b > m.beat_stamp.size() / 2 && last < 0; b--)
        if (m.all_open[b]) last = b;
      if (last < 0) stimulus_fail("stimulus: no beat leaves every lane inside a field");
      while (m.beat_stamp.size() > last + 1) begin
        void'(m.beat_stamp.pop_back());
        void'(m.beat_data.pop_back());
      end
      m.compute();
    endfunction

    function ptb_record_model new_record();
      ptb_record_model m;
      m = new();
      return m;
    endfunction

    function void one_segment(ptb_record_model m, ref int ends [$]);
      ends.delete();
      ends.push_back(m.beat_stamp.size() - 1);
    endfunction

    // Mixed traffic on every lane: UART, SPI with CRC bytes, I2C, UART with parity, and at five
    // and six lanes I2C with a two-field layout and UART with odd parity
    function void mixed_lanes(ptb_record_model m);
      set_uart(m, 0, 0, 16);
      set_spi(m, 1, 1, 2, 3, 0, 1);
      set_spi_crc(m, 1, 1);
      set_i2c(m, 2, 4, 5);
      set_uart(m, 3, 6, 24, 6, 1, 1);
      m.cfg[3].desc[0] = descriptor(4, 1);
      m.cfg[3].desc[1] = descriptor(3, 1, 0, 1, 0);
      if (LANES > 4) begin
        set_i2c(m, 4, 7, 8);
        m.cfg[4].desc[0] = descriptor(5, 1);
        m.cfg[4].desc[1] = descriptor(4);
        m.cfg[4].desc[2] = descriptor(1, 0, 0, 1, 0);
      end
      if (LANES > 5) set_uart(m, 5, 9, 20, 7, 2);
    endfunction

    // Traffic for a lane of mixed_lanes, by its mode
    function void mixed_lane_traffic(ptb_lane_cfg c, int from, int to, int gap);
      case (c.mode)
        2'd1: void'(uart_traffic(c, from, to, gap, 5, 5));
        2'd2: void'(spi_traffic(c, from, to, 4, 1, gap, 10));
        2'd3: void'(i2c_traffic(c, from, to, 6, gap));
        default: ;
      endcase
    endfunction

    function void mixed_traffic(ptb_record_model m, int samples, int gap, bit noise = 0);
      bit [15:0] unused;
      wave_reset(samples, idle_levels(m));
      void'(uart_traffic(m.cfg[0], 16, samples, gap, 5, 5));
      void'(spi_traffic(m.cfg[1], 16, samples, 4, 1, gap, 10));
      void'(i2c_traffic(m.cfg[2], 16, samples, 6, gap));
      void'(uart_traffic(m.cfg[3], 16, samples, gap, 0, 5));
      for (int l = 4; l < LANES; l++) mixed_lane_traffic(m.cfg[l], 16, samples, gap);
      // noise on the channels that no lane reads
      unused = unused_channels(m);
      if (noise)
        for (int i = 0; i < samples; i++)
          wave[i] = (wave[i] & ~unused) | ((16'($urandom) << 7) & unused);
    endfunction

    // SPI lanes on one select and one clock, one bit field a beat each
    function void common_clock_spi(ptb_record_model m, int beats, ref bit values [$]);
      for (int l = 0; l < LANES; l++) begin
        set_spi(m, l, 0, 1, 2 + l);
        m.cfg[l].desc[0] = descriptor(1, 0, 0, 1, 0);
      end
      wave_reset(8 * beats, idle_levels(m));
      put(0, 8, 8 * beats - 8, 0);
      for (int j = 0; 8 + 8 * j + 8 <= 8 * beats - 8; j++) begin
        put(1, 12 + 8 * j, 16 + 8 * j, 1);
        for (int l = 0; l < LANES; l++)
          if (LANES * j + l < values.size())
            put(2 + l, 8 + 8 * j, 16 + 8 * j, values[LANES * j + l]);
      end
    endfunction

    function void drop_ones(ptb_record_model m);
      m.pred[0].enable = 1;
      m.pred[0].keep = 0;
      m.pred[0].lanes = 6'h3f;
      m.pred[0].fields = 16'hffff;
      m.pred[0].a = 1;
      m.pred[0].b = 1;
    endfunction

    // Every bus mode, error and predicate
    // UART parities and layouts with I2C, or SPI CRC fields both ways with UART and I2C
    function void modes_lanes(ptb_record_model m, int variant);
      if (variant == 0) begin
        set_uart(m, 0, 0, 16);
        set_uart(m, 1, 1, 20, 7, 1);
        m.cfg[1].desc[0] = descriptor(5, 1);
        m.cfg[1].desc[1] = descriptor(3, 1, 0, 1, 0);
        set_uart(m, 2, 2, 12, 11, 2, 1);
        m.cfg[2].desc[0] = descriptor(4);
        m.cfg[2].desc[1] = descriptor(4);
        m.cfg[2].desc[2] = descriptor(4, 0, 0, 1, 0);
      end else begin
        set_spi(m, 0, 3, 4, 5);
        set_spi_crc(m, 0, 1);
        set_spi(m, 1, 6, 7, 8, 1, 1);
        set_spi_crc(m, 1, 0);
        set_uart(m, 2, 2, 9, 4, 0);
        m.cfg[2].desc[0] = descriptor(3, 1);
        m.cfg[2].desc[1] = descriptor(4, 1, 0, 1, 0);
      end
      set_i2c(m, 3, 9, 10);

      // lanes 4 and 5: SPI with CRC bytes LSB first and UART with odd parity and two fields, or
      // I2C with a CRC byte and UART with even parity
      if (variant == 0) begin
        if (LANES > 4) begin
          set_spi(m, 4, 11, 12, 13, 1, 0);
          set_spi_crc(m, 4, 0);
        end
        if (LANES > 5) begin
          set_uart(m, 5, 14, 14, 9, 2, 1);
          m.cfg[5].desc[0] = descriptor(6);
          m.cfg[5].desc[1] = descriptor(4, 1, 0, 1, 0);
        end
      end else begin
        if (LANES > 4) begin
          set_i2c(m, 4, 11, 12);
          m.cfg[4].desc[2] = descriptor(8, 1, 1);
        end
        if (LANES > 5) set_uart(m, 5, 13, 18, 7, 1);
      end
    endfunction

    function void modes_traffic(ptb_record_model m, int samples);
      wave_reset(samples, idle_levels(m));
      for (int l = 0; l < LANES; l++)
        case (m.cfg[l].mode)
          2'd1: void'(uart_traffic(m.cfg[l], 16, samples, 40, 15, 20));
          2'd2: void'(spi_traffic(m.cfg[l], 16, samples, 4 + l, 1, 30, 30, 1));
          default: void'(i2c_traffic(m.cfg[l], 16, samples, 5, 30, 1, 1));
        endcase
    endfunction

    function void random_predicates(ptb_record_model m, int top_field = 3);
      foreach (m.pred[p]) begin
        m.pred[p].enable = $urandom_range(99) < 80;
        m.pred[p].keep = $urandom_range(1);
        m.pred[p].range = $urandom_range(1);
        m.pred[p].lanes = 6'($urandom) | 6'(1 << $urandom_range(5));
        m.pred[p].fields = 16'($urandom) | 16'(1 << $urandom_range(top_field));
        if (m.pred[p].range) begin
          m.pred[p].a = 21'($urandom_range(200));
          m.pred[p].b = m.pred[p].a + 21'($urandom_range(120));
        end else begin
          m.pred[p].a = 21'($urandom_range(255)) & 21'($urandom_range(255));
          m.pred[p].b = 21'($urandom_range(255));
        end
      end
      m.default_keep = $urandom_range(1);
    endfunction

    // Slow UART beside a fast SPI lane
    function void split_lanes(ptb_record_model m, int period, int char_bits);
      set_uart(m, 0, 0, period, char_bits);
      set_spi(m, 1, 1, 2, 3);
      m.cfg[1].desc[0] = descriptor(1, 0, 0, 1, 0);
    endfunction

    function void fast_spi(ptb_record_model m, int samples);
      put(1, 8, samples - 8, 0);
      for (int t = 8; t + 8 <= samples - 8; t += 8) begin
        put(2, t + 4, t + 8, 1);
        put(3, t, t + 8, $urandom_range(1));
      end
    endfunction

    // Splits the ratio rule predicts: a field of the slow lane lasting more than about 270 fields
    // of the fast lane
    function void split_range(ptb_record_model m, output int low, output int high, input int slow = 0,
                              input int fast = 1);
      low = 0;
      high = 0;
      for (int i = 0; i < m.lanes[slow].fields.size(); i++) begin
        ptb_field f;
        int others;
        f = m.lanes[slow].fields[i];
        others = 0;
        for (int j = 0; j < m.lanes[fast].fields.size(); j++) begin
          ptb_field g;
          g = m.lanes[fast].fields[j];
          if (stamp_before(f.stamp, g.end_stamp) && !stamp_before(f.end_stamp, g.end_stamp))
            others++;
        end
        if (others > 320) low += 1 + (others - 320) / 256;
        if (others > 220) high += 2 + (others - 220) / 256;
      end
    endfunction

    // UART bytes split by a fast SPI lane, judged by value
    function void filter_bytes(ptb_record_model m, bit spi_on, bit [7:0] values [$]);
      int t;
      split_lanes(m, 500, 7);
      if (!spi_on) m.cfg[1].mode = 0;
      wave_reset(8 * 2400, idle_levels(m));
      if (spi_on) fast_spi(m, 8 * 2400);
      t = 300;
      foreach (values[i]) t = uart_char(m.cfg[0], t, {8'd0, values[i]}) + 400;
    endfunction

    function void keep_55(ptb_record_model m);
      m.pred[0].enable = 1;
      m.pred[0].keep = 1;
      m.pred[0].lanes = 6'b000001;
      m.pred[0].fields = 16'h0001;
      m.pred[0].a = 21'h1fffff;
      m.pred[0].b = 21'h55;
      m.default_keep = 0;
    endfunction

    // Merge observed pieces into their tails
    function void merge_pieces(bit [63:0] rows [$], ref bit [63:0] merged [$]);
      bit [31:0] first [LANES];
      bit        open [LANES];
      merged.delete();
      foreach (open[l]) open[l] = 0;
      foreach (rows[i]) begin
        int lane;
        lane = rows[i][30:28];
        if (rows[i][21]) begin
          if (!open[lane]) first[lane] = rows[i][63:32];
          open[lane] = 1;
        end else begin
          bit [63:0] row;
          row = rows[i];
          if (row[31] && open[lane]) row[63:32] = first[lane];
          row[31] = 0;
          open[lane] = 0;
          merged.push_back(row);
        end
      end
    endfunction

    // Frame bits that follow the lane's layout from descriptor 0, with CRC fields filled in
    function void layout_bits(ptb_lane_cfg c, int fields, int bit_limit, int error_pct,
                              ref bit bits [$]);
      bit [7:0] crc;
      int index;
      crc = 0;
      index = 0;
      bits.delete();
      for (int n = 0; n < fields && bits.size() < bit_limit; n++) begin
        bit [15:0] word;
        int length;
        bit [20:0] value;
        word = c.desc[index];
        length = word[4:0] == 0 ? 1 : (word[4:0] > 21 ? 21 : int'(word[4:0]));
        if (word[6]) begin
          value = {13'd0, crc};
          if ($urandom_range(99) < error_pct) value ^= 21'(1 << $urandom_range(length - 1));
          push_bits(bits, value, length, word[5]);
          crc = 0;
        end else begin
          value = 21'($urandom);
          for (int i = 0; i < length; i++) begin
            bit b;
            b = word[5] ? value[length - 1 - i] : value[i];
            bits.push_back(b);
            crc = crc_step(crc, b);
          end
        end
        index = word[7] ? int'(word[11:8]) : (index + 1) % 16;
      end
      while (bits.size() > bit_limit) void'(bits.pop_back());
    endfunction

    // UART characters cut by the layout; a glitch is followed by a start edge right after its check
    function int uart_layout_traffic(ptb_lane_cfg c, int from, int to, int gap, int glitch_pct,
                                     int error_pct);
      int t;
      int chars;
      t = from + $urandom_range(gap);
      chars = 0;
      while (t + uart_length(c) + c.bit_period + 4 <= to) begin
        bit bits [$];
        bit [15:0] value;
        if ($urandom_range(99) < glitch_pct) begin
          put(c.data_ch, t, t + 1 + $urandom_range(c.bit_period / 2 - 1), c.data_inv);
          t += c.bit_period / 2 + 1 + $urandom_range(3);
        end
        layout_bits(c, 16, c.char_bits + 1, error_pct, bits);
        value = 0;
        foreach (bits[i]) value[i] = bits[i];
        t = uart_char(c, t, value, $urandom_range(99) < error_pct, $urandom_range(99) < error_pct);
        chars++;
        t += 1 + $urandom_range(gap);
      end
      return chars;
    endfunction

    // SPI frames of whole fields
    function int spi_layout_traffic(ptb_lane_cfg c, int from, int to, int half, int gap,
                                    int error_pct);
      int t;
      int frames;
      t = from + 8 + $urandom_range(gap);
      frames = 0;
      while (1) begin
        bit bits [$];
        layout_bits(c, 1 + $urandom_range(7), 200, error_pct, bits);
        if (t + 2 * half * bits.size() + 12 > to) break;
        t = spi_frame(c, t, half, bits);
        frames++;
        t += 8 + $urandom_range(gap);
      end
      return frames;
    endfunction

    // I2C frames of whole fields, with repeated STARTs and STARTs in the beat of the STOP
    function int i2c_layout_traffic(ptb_lane_cfg c, int from, int to, int half, int gap,
                                    int error_pct, int most_fields = 8);
      int t;
      int frames;
      bit restart;
      t = from + 4 + $urandom_range(gap);
      frames = 0;
      while (1) begin
        bit bits [$];
        layout_bits(c, 1 + $urandom_range(most_fields - 1), 200, error_pct, bits);
        if (t + 2 * half * (bits.size() + 3) + 8 > to) break;
        restart = $urandom_range(99) < 25 && t + 2 * half * (bits.size() + 3) + 2 * half * 42 < to;
        t = i2c_frame(c, t, half, bits, restart);
        frames++;
        if (!restart) t += $urandom_range(99) < 30 ? 4 + $urandom_range(3) : 8 + $urandom_range(gap);
      end
      return frames;
    endfunction

    // Move every lane's set-up, channels included, over by turn lanes
    function void rotate_lanes(ptb_record_model m, int turn);
      ptb_lane_cfg moved [LANES];
      foreach (moved[l]) moved[l] = m.cfg[(l + turn) % LANES];
      foreach (moved[l]) m.cfg[l] = moved[l];
    endfunction

    // Move every lane's channels down by shift, wrapping at 16
    function void shift_channels(ptb_record_model m, int shift);
      foreach (m.cfg[l]) begin
        m.cfg[l].data_ch = 4'(m.cfg[l].data_ch - shift);
        m.cfg[l].clock_ch = 4'(m.cfg[l].clock_ch - shift);
        m.cfg[l].select_ch = 4'(m.cfg[l].select_ch - shift);
      end
    endfunction

    // I2C frames chained by repeated STARTs, with the START pulse at every offset in the beat
    function void i2c_restart_chain(ptb_lane_cfg c, int from, int to);
      int t;
      int frames;
      t = from + $urandom_range(7);
      frames = 0;
      while (t + 160 < to) begin
        bit bits [$];
        bit restart;
        repeat (1 + $urandom_range(9)) bits.push_back($urandom_range(1));
        frames++;
        restart = frames % 6 != 0 && t + 320 < to;
        t = i2c_frame(c, t, 4 + $urandom_range(1), bits, restart);
        if (!restart) t += 8 + $urandom_range(7);
      end
    endfunction

    // SPI frames cut inside a field, select rising in or after the beat of the last bit
    function void spi_cut_chain(ptb_lane_cfg c, int from, int to);
      int t;
      t = from + $urandom_range(7);
      while (t + 12 * 10 + 24 < to) begin
        bit bits [$];
        repeat (1 + $urandom_range(11)) bits.push_back($urandom_range(1));
        t = spi_frame(c, t, 4, bits) + 8 + $urandom_range(7);
      end
    endfunction

    // Each lane in turn: I2C restart chains, cut SPI frames, UART at 8 to 15 samples with glitches
    function void edge_lanes(ptb_record_model m, int turn, int samples);
      int modes [LANES];
      int bases [LANES];
      for (int l = 0; l < LANES; l++) modes[l] = (l + turn) % 3 == 0 ? 3 : (l + turn) % 3 == 1 ? 2 : 1;
      lane_bases(modes, bases);
      for (int l = 0; l < LANES; l++) begin
        int base;
        base = bases[l];
        case ((l + turn) % 3)
          0: set_i2c(m, l, base + 1, base);
          1: begin
            set_spi(m, l, base + 2, base + 1, base, turn % 2, l % 2);
            m.cfg[l].desc[0] = descriptor(5, l % 2);
            m.cfg[l].desc[1] = descriptor(3, 0, 0, 1, 0);
          end
          default: set_uart(m, l, base, 8 + (2 * turn + l) % 8, 7, turn % 3);
        endcase
      end
      wave_reset(samples, idle_levels(m));
      for (int l = 0; l < LANES; l++)
        case (m.cfg[l].mode)
          2'd1: void'(uart_layout_traffic(m.cfg[l], 16, samples, 12, 50, 10));
          2'd2: spi_cut_chain(m.cfg[l], 16, samples);
          default: i2c_restart_chain(m.cfg[l], 16, samples);
        endcase
    endfunction

    // One sample of an I2C bus, and a run of equal samples from a cursor
    function void i2c_level(ptb_lane_cfg c, int t, bit scl, bit sda);
      put(c.clock_ch, t, t + 1, scl ^ c.clock_inv);
      put(c.data_ch, t, t + 1, sda ^ c.data_inv);
    endfunction

    function void i2c_hold(ptb_lane_cfg c, ref int t, input int samples, input bit scl,
                           input bit sda);
      for (int i = 0; i < samples; i++) i2c_level(c, t + i, scl, sda);
      t += samples;
    endfunction

    // A bit is taken at the sample after these, which must have SCL low
    function void i2c_pulse(ptb_lane_cfg c, ref int t, input int low, input int high);
      bit value;
      value = $urandom_range(1);
      i2c_hold(c, t, low, 0, value);
      i2c_hold(c, t, high, 1, value);
    endfunction

    // STOP or repeated START at the last sample written
    function void i2c_close(ptb_lane_cfg c, ref int t, input int low, input int high,
                            input bit restart);
      i2c_hold(c, t, low, 0, restart);
      i2c_hold(c, t, high, 1, restart);
      i2c_hold(c, t, 1, 1, !restart);
    endfunction

    // Bits of four samples low and four high, then a STOP
    function void i2c_finish(ptb_lane_cfg c, ref int t);
      repeat (1 + $urandom_range(1)) i2c_pulse(c, t, 4, 4);
      i2c_close(c, t, 4, 1 + $urandom_range(2), 0);
    endfunction

    // A frame of two bits whose last bit is taken at sample last_bit
    function void i2c_lead(ptb_lane_cfg c, int last_bit, ref int t);
      t = last_bit - 17;
      i2c_hold(c, t, 1, 1, 0);
      i2c_pulse(c, t, 4, 4);
      i2c_pulse(c, t, 4, 4);
    endfunction

    // I2C frame events and bits in one beat at every offset, eight beats an episode. The orders
    // in the beat are START, bit and STOP or repeated START, then START, repeated START and bit,
    // then STOP, START and bit, then bit, STOP and START, and last bit and repeated START.
    function int i2c_beat_pairs(ptb_lane_cfg c, int from, int to);
      int beat;
      int episodes;
      int t;
      beat = (from + 31) / 8 * 8;
      episodes = 0;
      for (int s = 0; s <= 2; s++)
        for (int b = s + 3; b <= 5; b++)
          for (int e = b + 2; e <= 7; e++)
            for (int restart = 0; restart < 2; restart++) begin
              t = beat + s;
              i2c_hold(c, t, 1, 1, 0);
              i2c_pulse(c, t, b - s - 2, 1);
              i2c_close(c, t, e - b - 1, 1, restart);
              if (restart) i2c_finish(c, t);
              beat += 64;
              episodes++;
            end
      for (int s = 0; s <= 1; s++)
        for (int e = s + 3; e <= 4; e++)
          for (int b = e + 3; b <= 7; b++) begin
            t = beat + s;
            i2c_hold(c, t, 1, 1, 0);
            i2c_close(c, t, e - s - 2, 1, 1);
            i2c_pulse(c, t, b - e - 2, 1);
            i2c_finish(c, t);
            beat += 64;
            episodes++;
          end
      for (int e = 0; e <= 3; e++)
        for (int f = e + 1; f <= 4; f++)
          for (int b = f + 3; b <= 7; b++) begin
            int last_bit;
            last_bit = beat + (b - 8 < e - 2 ? b - 8 : e - 2);
            i2c_lead(c, last_bit, t);
            i2c_close(c, t, beat + e - last_bit - 1, 1, 0);
            i2c_hold(c, t, f - e - 1, 1, 1);
            i2c_hold(c, t, 1, 1, 0);
            i2c_pulse(c, t, b - f - 2, 1);
            i2c_finish(c, t);
            beat += 64;
            episodes++;
          end
      for (int b = 0; b <= 5; b++)
        for (int e = b + 2; e <= 7; e++)
          for (int f = e; f <= 7; f++) begin
            i2c_lead(c, beat + b, t);
            // f equal to e marks a repeated START at e
            i2c_close(c, t, e - b - 1, 1, f == e);
            if (f > e) begin
              i2c_hold(c, t, f - e - 1, 1, 1);
              i2c_hold(c, t, 1, 1, 0);
            end
            i2c_finish(c, t);
            beat += 64;
            episodes++;
          end
      if (beat > to) stimulus_fail($sformatf("I2C beat pairs need %0d samples", beat));
      return episodes;
    endfunction

    // SPI clock edge at sample t, data valid around it
    function void spi_edge(ptb_lane_cfg c, int t);
      put(c.clock_ch, t, t + 2, !c.clock_inv);
      put(c.data_ch, t - 1, t + 1, $urandom_range(1) ^ c.data_inv);
    endfunction

    // SPI select edges and clock edges in one beat, every order and offset: frames that open
    // and end in one beat with the edge before, inside or after them, then longer frames whose
    // first and last beats each hold a clock edge at every offset
    function int spi_beat_pairs(ptb_lane_cfg c, int from, int to);
      int beat;
      int episodes;
      beat = (from + 23) / 8 * 8;
      episodes = 0;
      for (int a = 0; a <= 6; a++)
        for (int r = a + 1; r <= 7; r++)
          for (int p = 0; p <= 7; p++) begin
            put(c.select_ch, beat + a, beat + r, c.select_inv);
            spi_edge(c, beat + p);
            beat += 16;
            episodes++;
          end
      for (int i = 0; i < 64; i++) begin
        int a;
        int p;
        int r;
        int q;
        int t;
        a = i / 8;
        p = i % 8;
        r = i % 8;
        q = (i / 8 + 3 * (i % 8)) % 8;
        put(c.select_ch, beat + a, beat + 32 + r, c.select_inv);
        spi_edge(c, beat + p);
        for (t = beat + p + 8 + $urandom_range(3); t <= beat + 24 + q; t += 8 + $urandom_range(3))
          spi_edge(c, t);
        spi_edge(c, beat + 32 + q);
        beat += 48;
        episodes++;
      end
      if (beat > to) stimulus_fail($sformatf("SPI beat pairs need %0d samples", beat));
      return episodes;
    endfunction

    // Two SPI lanes and two I2C lanes with every bit and frame event order in one beat
    function void pair_lanes(ptb_record_model m, int turn);
      int modes [LANES];
      int bases [LANES];
      for (int l = 0; l < LANES; l++) modes[l] = (l + turn) % 2 == 0 ? 2 : 3;
      lane_bases(modes, bases);
      for (int l = 0; l < LANES; l++) begin
        int base;
        base = bases[l];
        if ((l + turn) % 2 == 0) begin
          set_spi(m, l, base + 2, base + 1, base, l / 2, turn);
          m.cfg[l].desc[0] = descriptor(1 + l / 2, l % 2);
          m.cfg[l].desc[1] = descriptor(3, 0, 0, 1, 0);
        end else begin
          set_i2c(m, l, base + 1, base);
          m.cfg[l].clock_inv = l / 2;
          m.cfg[l].desc[0] = descriptor(2 + l / 2, 1);
          m.cfg[l].desc[1] = descriptor(1, 0, 0, 1, 0);
        end
      end
    endfunction

    function void pair_traffic(ptb_record_model m, int samples);
      wave_reset(samples, idle_levels(m));
      for (int l = 0; l < LANES; l++)
        if (m.cfg[l].mode == 2) void'(spi_beat_pairs(m.cfg[l], 8, samples));
        else void'(i2c_beat_pairs(m.cfg[l], 8, samples));
    endfunction

    // UART glitches of 1 to 3 samples from every offset in a beat, each followed by a start edge
    // 1 to 3 samples after the check that rejects it. Where it fits, the glitch of the second
    // start edge bounces once before the check.
    function int uart_retry_traffic(ptb_lane_cfg c, int from, int to);
      int beat;
      int chars;
      beat = (from + 15) / 8 * 8;
      chars = 0;
      for (int e = 0; e < 8; e++)
        for (int glitch = 1; glitch <= 3; glitch++)
          for (int after = 1; after <= 3; after++) begin
            bit bits [$];
            bit [15:0] value;
            int t;
            put(c.data_ch, beat + e, beat + e + glitch, c.data_inv);
            if (after == 2 && glitch + 2 <= c.bit_period / 2)
              put(c.data_ch, beat + e + glitch + 1, beat + e + glitch + 2, c.data_inv);
            layout_bits(c, 16, c.char_bits + 1, 10, bits);
            value = 0;
            foreach (bits[i]) value[i] = bits[i];
            t = uart_char(c, beat + e + c.bit_period / 2 + after, value, $urandom_range(99) < 10,
                          $urandom_range(99) < 10);
            beat = (t + 8 + 7) / 8 * 8;
            chars++;
          end
      if (beat > to) stimulus_fail($sformatf("UART retries need %0d samples", beat));
      return chars;
    endfunction

    // Four UART lanes, each at its own bit period of 8 to 15 samples
    function void retry_lanes(ptb_record_model m, int turn);
      for (int l = 0; l < LANES; l++) begin
        set_uart(m, l, 3 * l, 8 + (turn + l) % 8, 4 + (turn + 3 * l) % 5, (turn + 2 * l) % 3,
                 (turn + l) % 2);
        m.cfg[l].desc[0] = descriptor(3, l % 2);
        m.cfg[l].desc[1] = descriptor(8, turn % 2, 0, 1, 0);
      end
    endfunction

    // Every lane takes every mode in turn with layouts over all sixteen descriptors: UART of
    // sixteen one-bit fields or a loop to descriptor 9 with a CRC byte, SPI through descriptors 4
    // to 15 and back to 3, I2C looping to 7 and wrapping after 15
    function void long_layout_lanes(ptb_record_model m, int turn);
      int modes [LANES];
      int bases [LANES];
      for (int l = 0; l < LANES; l++) modes[l] = (l + turn) % 4 == 0 ? 1 : (l + turn) % 4 == 2 ? 3 : 2;
      lane_bases(modes, bases);
      for (int l = 0; l < LANES; l++) begin
        int base;
        ptb_lane_cfg c;
        base = bases[l];
        case ((l + turn) % 4)
          0: begin
            set_uart(m, l, base, 8 + (3 * l + turn) % 8, 15, (l + turn) % 3, turn % 2);
            c = m.cfg[l];
            if (turn < 2) begin
              foreach (c.desc[d]) c.desc[d] = descriptor(1);
            end else begin
              c.desc[0] = descriptor(2);
              c.desc[1] = descriptor(2, 1, 0, 1, 9);
              c.desc[9] = descriptor(1);
              c.desc[10] = descriptor(3, 1);
              c.desc[11] = descriptor(8, turn % 2, 1, 1, 4);
            end
          end
          1: begin
            set_spi(m, l, base + 2, base + 1, base, turn % 2, l % 2);
            c = m.cfg[l];
            c.desc[0] = descriptor(5);
            c.desc[1] = descriptor(3, 1);
            c.desc[2] = descriptor(8, 1, 1);
            c.desc[3] = descriptor(2);
            c.desc[4] = descriptor(21, 1);
            c.desc[5] = descriptor(0);
            c.desc[6] = descriptor(27);
            c.desc[7] = descriptor(8, 0, 1);
            c.desc[8] = descriptor(13, 1);
            c.desc[9] = descriptor(4);
            c.desc[10] = descriptor(17);
            c.desc[11] = descriptor(8, 1, 1);
            c.desc[12] = descriptor(6, 1);
            c.desc[13] = descriptor(1);
            c.desc[14] = descriptor(9, 1);
            c.desc[15] = descriptor(8, 0, 1, 1, 3);
          end
          2: begin
            set_i2c(m, l, base + 1, base);
            c = m.cfg[l];
            c.clock_inv = turn % 2;
            c.desc[2] = descriptor(8, 1, 0, 1, 7);
            c.desc[7] = descriptor(1);
            c.desc[8] = descriptor(8, 1, 1);
            c.desc[9] = descriptor(1);
            c.desc[10] = descriptor(4);
            c.desc[11] = descriptor(4, 1);
            c.desc[12] = descriptor(1, 0, 0, 1, 14);
            c.desc[14] = descriptor(8, 1);
            c.desc[15] = descriptor(1);
          end
          default: begin
            set_spi(m, l, base + 2, base + 1, base, (l + turn) % 2, turn % 2);
            c = m.cfg[l];
            foreach (c.desc[d]) c.desc[d] = descriptor(1 + (d + turn) % 4, d % 3 == 1);
            c.desc[7] = descriptor(8, 1, 1);
            c.desc[15] = descriptor(8, 0, 1);
          end
        endcase
      end
    endfunction

    function void long_layout_traffic(ptb_record_model m, int samples);
      wave_reset(samples, idle_levels(m));
      for (int l = 0; l < LANES; l++)
        case (m.cfg[l].mode)
          2'd1: void'(uart_layout_traffic(m.cfg[l], 16, samples, 24, 20, 15));
          2'd2: void'(spi_long_traffic(m.cfg[l], 16, samples, 4 + l % 2, 24, 15));
          default: void'(i2c_layout_traffic(m.cfg[l], 16, samples, 4 + l % 2, 24, 15, 16));
        endcase
    endfunction

    // SPI frames of up to twenty fields, so the layout wraps
    function int spi_long_traffic(ptb_lane_cfg c, int from, int to, int half, int gap,
                                  int error_pct);
      int t;
      int frames;
      t = from + 8 + $urandom_range(gap);
      frames = 0;
      while (1) begin
        bit bits [$];
        layout_bits(c, 4 + $urandom_range(16), 400, error_pct, bits);
        if (t + 2 * half * bits.size() + 12 > to) break;
        t = spi_frame(c, t, half, bits);
        frames++;
        t += 8 + $urandom_range(gap);
      end
      return frames;
    endfunction

    // Every lane takes every mode in turn: UART with a CRC byte, wide SPI, I2C with CRC, SPI 12 bits
    function void rotation_lanes(ptb_record_model m, int turn);
      int modes [LANES];
      int bases [LANES];
      for (int l = 0; l < LANES; l++) modes[l] = (l + turn) % 4 == 0 ? 1 : (l + turn) % 4 == 2 ? 3 : 2;
      lane_bases(modes, bases);
      for (int l = 0; l < LANES; l++) begin
        int base;
        int kind;
        base = bases[l];
        kind = (l + turn) % 4;
        case (kind)
          0: begin
            set_uart(m, l, base, 8 + (l + 2 * turn) % 8, 15, (l + turn) % 3, (l + turn) % 2);
            m.cfg[l].desc[0] = descriptor(8);
            m.cfg[l].desc[1] = descriptor(8, turn % 2, 1, 1, 0);
          end
          1: begin
            set_spi(m, l, base + 2, base + 1, base, turn % 2, (l + turn) % 2);
            m.cfg[l].data_inv = turn >= 2;
            m.cfg[l].desc[0] = descriptor(21, 1);
            m.cfg[l].desc[1] = descriptor(27);
            m.cfg[l].desc[2] = descriptor(8, 1, 1);
            m.cfg[l].desc[3] = descriptor(0, 0, 0, 1, 1);
          end
          2: begin
            set_i2c(m, l, base + 1, base);
            m.cfg[l].clock_inv = turn % 2;
            m.cfg[l].data_inv = turn >= 2;
            m.cfg[l].desc[2] = descriptor(8, 1, 1);
          end
          default: begin
            set_spi(m, l, base + 2, base + 1, base, (l + turn) % 2, turn % 2);
            m.cfg[l].desc[0] = descriptor(12);
            m.cfg[l].desc[1] = descriptor(16, 1);
            m.cfg[l].desc[2] = descriptor(8, 0, 1, 1, 1);
          end
        endcase
      end
    endfunction

    function void rotation_traffic(ptb_record_model m, int samples);
      wave_reset(samples, idle_levels(m));
      for (int l = 0; l < LANES; l++)
        case (m.cfg[l].mode)
          2'd1: void'(uart_layout_traffic(m.cfg[l], 16, samples, 24, 25, 15));
          2'd2: void'(spi_layout_traffic(m.cfg[l], 16, samples, 4 + l % 3, 24, 15));
          default: void'(i2c_layout_traffic(m.cfg[l], 16, samples, 4 + l % 2, 24, 15));
        endcase
    endfunction

    // Four SPI lanes on one select and clock, four fields of 21 bits a frame, with the value's
    // class (f + 2l + frame) % 8 in bits [shift+2:shift]. The fields after the first use
    // descriptors first to first + 2.
    function void class_frames(ptb_record_model m, int shift, int first = 1);
      int t;
      for (int l = 0; l < LANES; l++) begin
        set_spi(m, l, 0, 1, 2 + l);
        m.cfg[l].desc[0] = descriptor(21, l % 2, 0, first != 1, first);
        for (int f = 1; f < 4; f++)
          m.cfg[l].desc[first + f - 1] = descriptor(21, (f + l) % 2, 0, f == 3, 0);
      end
      wave_reset(4 * (4 * 21 * 8 + 24) + 32, idle_levels(m));
      t = 16;
      for (int r = 0; r < 4; r++) begin
        int next;
        for (int l = 0; l < LANES; l++) begin
          bit bits [$];
          for (int f = 0; f < 4; f++) begin
            bit [20:0] value;
            value = 21'($urandom);
            value[shift +: 3] = 3'(f + 2 * l + r);
            push_bits(bits, value, 21, m.cfg[l].desc[f][5]);
          end
          next = spi_frame(m.cfg[l], t, 4, bits);
        end
        t = next + 16;
      end
    endfunction

    // Predicate p decides exactly the values of class p; selects hold a single 0
    function void class_predicates(ptb_record_model m, int step, int shift, int first = 1);
      foreach (m.pred[p]) begin
        int index;
        index = (step + p) % 4;
        if (index > 0) index += first - 1;
        m.pred[p].enable = !(step % 3 == 0 && p == (step / 3) % 8);
        m.pred[p].keep = $urandom_range(1);
        m.pred[p].range = 0;
        m.pred[p].lanes = ~6'(1 << ((step + p) % 6));
        m.pred[p].fields = ~16'(1 << index);
        m.pred[p].a = 21'(7) << shift;
        m.pred[p].b = 21'(p) << shift;
      end
      m.default_keep = $urandom_range(1);
    endfunction

    // Each predicate selects a few field indices from 4 to 15 and one or two value bits, so most
    // fields pass by default
    function void field_predicates(ptb_record_model m, int turn);
      foreach (m.pred[p]) begin
        m.pred[p].enable = 1;
        m.pred[p].keep = p % 2;
        m.pred[p].range = p == 7;
        m.pred[p].lanes = all_lanes() & ~6'(1 << ((p + turn) % LANES));
        m.pred[p].fields = 16'(1 << (4 + (3 * p + turn) % 12)) | 16'(1 << (4 + (5 * p + 2 * turn) % 12));
        m.pred[p].a = 21'(1 << $urandom_range(3)) | 21'(1 << $urandom_range(3));
        m.pred[p].b = 21'($urandom_range(15));
      end
      m.pred[7].a = 21'd2;
      m.pred[7].b = 21'd9;
      m.default_keep = 1;
    endfunction

    // Ranges with bounds on decoded values, one above or below them in turn
    function void bound_predicates(ptb_record_model m);
      bit [20:0] values [$];
      for (int l = 0; l < LANES; l++)
        foreach (m.lanes[l].fields[i]) values.push_back(m.lanes[l].fields[i].value());
      foreach (m.pred[p]) begin
        bit [20:0] low;
        bit [20:0] high;
        low = values[$urandom_range(values.size() - 1)];
        high = values[$urandom_range(values.size() - 1)];
        if (low > high) begin
          bit [20:0] swap;
          swap = low;
          low = high;
          high = swap;
        end
        if (p % 4 == 1 && low != 0) low--;
        if (p % 4 == 2 && high != 21'h1fffff) high++;
        if (p % 4 == 3 && low != high) low++;
        m.pred[p].enable = 1;
        m.pred[p].keep = p % 2;
        m.pred[p].range = 1;
        m.pred[p].lanes = 6'h3f & ~6'(1 << (p % 6));
        m.pred[p].fields = ~16'(1 << (p % 4));
        m.pred[p].a = low;
        m.pred[p].b = high;
      end
      m.default_keep = 0;
    endfunction

    // One-bit SPI fields on every lane with the same cadence, shifted by a chosen offset a lane.
    // Six lanes take a select and a clock each and share four data channels.
    function void offset_lanes(ptb_record_model m, int mode_mask);
      for (int l = 0; l < LANES; l++) begin
        if (3 * LANES <= 16) set_spi(m, l, 3 * l + 2, 3 * l + 1, 3 * l);
        else set_spi(m, l, 2 * l, 2 * l + 1, 2 * LANES + l % (16 - 2 * LANES));
        m.cfg[l].desc[0] = descriptor(1, 0, 0, 1, 0);
        if (!mode_mask[l]) m.cfg[l].mode = 0;
      end
    endfunction

    // Returns the last beat of each chunk, in the idle time after it
    function void offset_traffic(ptb_record_model m, int offsets [$], int bits_a_frame,
                                 ref int ends [$]);
      int chunks;
      int t;
      int span;
      chunks = offsets.size() / LANES;
      span = 64 + 10 * bits_a_frame + 80;
      wave_reset(chunks * span + 64, idle_levels(m));
      ends.delete();
      for (int k = 1; k < chunks; k++) ends.push_back((64 + k * span - 40) / 8 - 1);
      ends.push_back(wave.size() / 8 - 1);
      t = 64;
      for (int k = 0; k < chunks; k++) begin
        int half;
        half = 4 + k % 2;
        for (int l = 0; l < LANES; l++) begin
          bit bits [$];
          if (m.cfg[l].mode == 0) continue;
          for (int i = 0; i < bits_a_frame; i++) bits.push_back($urandom_range(1));
          void'(spi_frame(m.cfg[l], t + offsets[LANES * k + l], half, bits));
        end
        t += span;
      end
    endfunction

    // Framing and CRC errors on every lane
    function void error_lanes(ptb_record_model m);
      set_uart(m, 0, 0, 16, 7, 1);
      m.cfg[0].desc[0] = descriptor(5);
      m.cfg[0].desc[1] = descriptor(3, 0, 0, 1, 0);
      set_spi(m, 1, 1, 2, 3);
      set_spi_crc(m, 1, 1);
      set_i2c(m, 2, 4, 5);
      set_uart(m, 3, 6, 12, 15, 2);
      m.cfg[3].desc[0] = descriptor(8);
      m.cfg[3].desc[1] = descriptor(8, 1, 1, 1, 0);
      if (LANES > 4) begin
        set_spi(m, 4, 7, 8, 9, 1, 0);
        set_spi_crc(m, 4, 0);
      end
      if (LANES > 5) set_i2c(m, 5, 10, 11);
    endfunction

    function void error_traffic(ptb_record_model m, int samples);
      wave_reset(samples, idle_levels(m));
      void'(uart_traffic(m.cfg[0], 16, samples, 40, 10, 25));
      void'(spi_traffic(m.cfg[1], 16, samples - 80, 4, 1, 30, 30));
      void'(i2c_traffic(m.cfg[2], 16, samples, 5, 30, 1));
      void'(uart_layout_traffic(m.cfg[3], 16, samples, 24, 20, 25));
      if (LANES > 4) void'(spi_traffic(m.cfg[4], 16, samples - 80, 5, 1, 30, 30, 1));
      if (LANES > 5) void'(i2c_traffic(m.cfg[5], 16, samples - 80, 6, 30, 1));

      // open an SPI frame that only the flush ends
      put(1, samples - 2, samples, 0);
    endfunction

    // Odd values kept, the rest dropped on lanes 0 and 1 and left to the default on the others
    function void error_predicates(ptb_record_model m);
      m.pred[0].enable = 1;
      m.pred[0].keep = 1;
      m.pred[0].lanes = all_lanes();
      m.pred[0].fields = 16'hffff;
      m.pred[0].a = 1;
      m.pred[0].b = 1;
      m.pred[1].enable = 1;
      m.pred[1].keep = 0;
      m.pred[1].lanes = 6'b000011;
      m.pred[1].fields = 16'hffff;
      m.pred[1].a = 0;
      m.pred[1].b = 0;
      m.default_keep = 0;
    endfunction

    // Slow UART bytes with parity errors and bad stop bits beside the fast SPI lane
    function void error_split_bytes(ptb_record_model m);
      int t;
      split_lanes(m, 500, 7);
      m.cfg[0].parity = 1;
      wave_reset(8 * 3800, idle_levels(m));
      fast_spi(m, 8 * 3800);
      t = 300;
      t = uart_char(m.cfg[0], t, 16'h55) + 400;
      t = uart_char(m.cfg[0], t, 16'h54) + 400;
      t = uart_char(m.cfg[0], t, 16'h54, 0, 1) + 400;
      t = uart_char(m.cfg[0], t, 16'h33, 1, 0) + 400;
      void'(uart_char(m.cfg[0], t, 16'h0f, 1, 1));
    endfunction

    // Ones kept on the fast SPI lane, its zeros dropped by default
    function void keep_spi_ones(ptb_record_model m);
      m.pred[1].enable = 1;
      m.pred[1].keep = 1;
      m.pred[1].lanes = 6'b000010;
      m.pred[1].fields = 16'hffff;
      m.pred[1].a = 1;
      m.pred[1].b = 1;
      m.default_keep = 0;
    endfunction

    // One-bit SPI fields on channels 1 to 3, one a beat, in one frame over samples [from, to)
    function void fast_spi_range(int from, int to);
      put(1, from, to, 0);
      for (int t = from; t + 8 <= to; t += 8) begin
        put(2, t + 4, t + 8, 1);
        put(3, t, t + 8, $urandom_range(1));
      end
    endfunction

    // A full reorder buffer on lane fast: a 500-sample UART character on lane slow (channel 0)
    // beside one-bit SPI fields a beat on lane fast (channels 1 to 3) up to beat 660, a pause to
    // beat 1100 in which the fast lane's backlog drains, then fast fields again to beat 2200. The
    // other lanes carry I2C, UART, SPI and I2C frames about every 300 samples.
    function void full_lane_record(ptb_record_model m, int slow, int fast);
      int channel;
      int other;
      set_uart(m, slow, 0, 500, 7);
      set_spi(m, fast, 1, 2, 3);
      m.cfg[fast].desc[0] = descriptor(1, 0, 0, 1, 0);
      channel = 4;
      other = 0;
      for (int l = 0; l < LANES; l++) begin
        if (l == slow || l == fast) continue;
        case (other % 3)
          0: begin
            set_i2c(m, l, channel, channel + 1);
            channel += 2;
          end
          1: begin
            set_uart(m, l, channel, 16, 7, 1);
            channel += 1;
          end
          default: begin
            set_spi(m, l, channel, channel + 1, channel + 2);
            channel += 3;
          end
        endcase
        other++;
      end
      wave_reset(8 * 2200, idle_levels(m));
      fast_spi_range(8, 8 * 660);
      fast_spi_range(8 * 1100, 8 * 2200 - 8);
      void'(uart_char(m.cfg[slow], 200, 16'($urandom_range(255))));
      for (int l = 0; l < LANES; l++) begin
        if (l == slow || l == fast) continue;
        case (m.cfg[l].mode)
          2'd1: void'(uart_traffic(m.cfg[l], 16, 8 * 2200, 300));
          2'd2: void'(spi_traffic(m.cfg[l], 16, 8 * 2200, 4, 0, 300));
          default: void'(i2c_traffic(m.cfg[l], 16, 8 * 2200, 5, 300));
        endcase
      end
    endfunction

    function void drop_lane_0(ptb_record_model m);
      m.pred[0].enable = 1;
      m.pred[0].keep = 0;
      m.pred[0].lanes = 6'b000001;
      m.pred[0].fields = 16'hffff;
      m.pred[0].a = 0;
      m.pred[0].b = 0;
    endfunction
  endclass

endpackage

module ptb_tb;
  import ptb_model_pkg::*;
  import ptb_stimulus_pkg::*;

  // Register map
  localparam bit [9:0] REG_ID = 10'h000;
  localparam bit [9:0] REG_CTRL = 10'h001;
  localparam bit [9:0] REG_STATUS = 10'h002;
  localparam bit [9:0] REG_STAMP = 10'h003;
  localparam bit [9:0] REG_SPLITS = 10'h004;
  localparam bit [9:0] REG_ROWS = 10'h005;
  localparam bit [9:0] REG_FILTER = 10'h006;
  localparam bit [9:0] REG_LANE_CFG = 10'h008;
  localparam bit [9:0] REG_LANE_BIT = 10'h010;
  localparam bit [9:0] REG_PRED = 10'h020;
  localparam bit [9:0] REG_DESC_ADDR = 10'h040;
  localparam bit [9:0] REG_DESC_WLO = 10'h041;
  localparam bit [9:0] REG_DESC_WHI = 10'h042;
  localparam bit [9:0] REG_DESC_CMD = 10'h043;
  localparam bit [9:0] REG_DESC_RLO = 10'h044;
  localparam bit [9:0] REG_DESC_RHI = 10'h045;
  localparam bit [31:0] ID_VALUE = {24'h5054_42, 4'(LANES > 4), 2'b00, RECORD_FIX, 1'b1};

  // Clocks
  real   period_ns;
  string test_name;
  logic  clk;
  logic  reg_clk;
  longint cycle = 0;

  initial begin
    period_ns = 7.2727;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 0;
    forever #10.0 reg_clk = ~reg_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Design
  logic          rst_n = 0;
  logic          rst_reg_n = 0;
  logic          rec_valid = 0;
  logic          rec_ready;
  logic          rec_first = 0;
  logic          rec_last = 0;
  logic [127:0]  rec_data = '0;
  logic          tbl_valid;
  logic          tbl_ready = 0;
  logic [1:0]    tbl_kind;
  logic [63:0]   tbl_data;
  logic          reg_req = 0;
  logic          reg_we = 0;
  logic [9:0]    reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic [7:0]    scan_out;

  `DUT_MODULE dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .rec_valid (rec_valid),
    .rec_ready (rec_ready),
    .rec_first (rec_first),
    .rec_last  (rec_last),
    .rec_data  (rec_data),
    .tbl_valid (tbl_valid),
    .tbl_ready (tbl_ready),
    .tbl_kind  (tbl_kind),
    .tbl_data  (tbl_data),
    .reg_clk   (reg_clk),
    .rst_reg_n (rst_reg_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  function automatic void fail(string message);
    $display("BENCH FAIL %s: %s", test_name, message);
    $fatal(1, "%s", message);
  endfunction

  // Watchdog
  initial begin
    #4ms;
    fail("watchdog expired");
  end

  // Record input driver
  typedef struct {
    bit [127:0] data;
    bit         first;
    bit         last;
  } beat_t;

  beat_t  send_queue [$];
  longint accept_cycle [$];
  bit     accept_first [$];
  bit     accept_last [$];
  int     valid_pct = 100;
  bit     rec_pending = 0;
  bit     judging = 0;


  always @(negedge clk) begin
    if (rec_pending && send_queue.size() > 0) begin
      accept_cycle.push_back(cycle);
      accept_first.push_back(send_queue[0].first);
      accept_last.push_back(send_queue[0].last);
      void'(send_queue.pop_front());
      rec_valid = 0;
    end
    rec_pending = 0;
    if (rst_n !== 1'b1) begin
      rec_valid = 0;
    end else if (send_queue.size() > 0 &&
                 (rec_valid || valid_pct >= 100 || $urandom_range(99) < valid_pct)) begin
      rec_valid = 1;
      rec_data = send_queue[0].data;
      rec_first = send_queue[0].first;
      rec_last = send_queue[0].last;
    end else begin
      rec_valid = 0;
    end
    if (judging && $isunknown(rec_ready))
      fail("rec_ready unknown after reset");
    rec_pending = rec_valid && rec_ready === 1'b1;
  end

  // Cycles in a row that a beat has waited at the record input, and the longest wait
  int held_cycles = 0;
  int held_most = 0;

  always @(posedge clk) begin
    if (rec_valid === 1'b1 && rec_ready === 1'b0) held_cycles <= held_cycles + 1;
    else held_cycles <= 0;
    if (held_cycles > held_most) held_most <= held_cycles;
  end

  // Record input progress
  // With the table output always ready, the longest waits of normal traffic are a save and a
  // restore (84 cycles at six lanes), a split after 16 stalled cycles and its gap, or two pages
  // of 261 words to drain. A beat held for 2,000 cycles outside a flush means a hang.
  localparam int PROGRESS_LIMIT = 2000;
  bit    progress_armed = 0;
  string progress_label = "";

  // Table output monitor
  table_word_t observed [$];
  longint      observed_cycle [$];
  int          ready_pct = 100;
  // with ready_low_run set, tbl_ready is low for 1 to ready_low_run cycles, then high for 1 to 3
  int          ready_low_run = 0;
  int          ready_left = 0;
  bit          ready_state = 0;
  // with ready_pct at 0, tbl_ready lets one word out for each grant
  int          tbl_grants = 0;
  bit          tbl_pending = 0;
  bit          tbl_stalled = 0;
  table_word_t held_word = '0;

  always @(negedge clk) begin
    if (tbl_pending) begin
      observed.push_back(held_word);
      observed_cycle.push_back(cycle);
    end
    tbl_pending = 0;
    if (!judging) begin
      tbl_stalled = 0;
      tbl_ready = ready_pct > 0;
    end else begin
      if ($isunknown(tbl_valid))
        fail("tbl_valid unknown after reset");
      if (tbl_stalled && (tbl_valid !== 1'b1 || {tbl_kind, tbl_data} !== held_word))
        fail($sformatf("table word %s changed before it was taken", word_text(held_word)));
      if (ready_low_run > 0) begin
        if (ready_left == 0) begin
          ready_state = !ready_state;
          ready_left = ready_state ? 1 + $urandom_range(2) : 1 + $urandom_range(ready_low_run - 1);
        end
        ready_left--;
        tbl_ready = ready_state;
      end else if (ready_pct <= 0) begin
        tbl_ready = tbl_grants > 0 && tbl_valid === 1'b1;
        if (tbl_ready) tbl_grants--;
      end else begin
        tbl_ready = ready_pct >= 100 ? 1'b1 : $urandom_range(99) < ready_pct;
      end
      tbl_stalled = 0;
      if (tbl_valid) begin
        if ($isunknown({tbl_kind, tbl_data}))
          fail("table word unknown while tbl_valid is 1");
        held_word = {tbl_kind, tbl_data};
        tbl_pending = tbl_ready;
        tbl_stalled = !tbl_ready;
      end
    end
  end

  // Register port
  // Register accesses run in one process, so the access sequence is compiled once
  typedef struct {
    bit        write;
    bit [9:0]  address;
    bit [31:0] value;
  } reg_request_t;

  reg_request_t reg_requests [$];
  int           reg_issued = 0;
  int           reg_served = 0;
  bit [31:0]    reg_result = 0;

  initial forever begin
    reg_request_t request;
    int waited;
    wait (reg_requests.size() > 0);
    request = reg_requests[0];
    @(negedge reg_clk);
    reg_we = request.write;
    reg_addr = request.address;
    reg_wdata = request.value;
    reg_req = 1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > 5000) fail($sformatf("no acknowledge for register %03h", request.address));
    end while (reg_ack !== 1'b1);
    reg_result = reg_rdata;
    if ($isunknown(reg_rdata) && !request.write)
      fail($sformatf("register %03h reads unknown", request.address));
    reg_req = 0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > 5000) fail($sformatf("acknowledge of register %03h stays high", request.address));
    end while (reg_ack !== 1'b0);
    void'(reg_requests.pop_front());
    reg_served++;
  end

  task automatic reg_access(input bit write, input bit [9:0] address, input bit [31:0] value,
                            output bit [31:0] read_value);
    int ticket;
    reg_requests.push_back('{write, address, value});
    reg_issued++;
    ticket = reg_issued;
    // one wait on reg_served that every call shares: a wait on an expression of the call's own
    // ticket is an event of its own, and the simulator evaluates every such event in every step
    while (reg_served < ticket) @(reg_served);
    read_value = reg_result;
  endtask

  task automatic raise_request(bit write, bit [9:0] address, bit [31:0] value);
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = value;
    reg_req = 1;
  endtask

  task automatic finish_request(output bit [31:0] read_value);
    int waited;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      waited++;
      if (waited > 5000) fail("no acknowledge after the reset");
    end
    read_value = reg_rdata;
    reg_req = 0;
    while (reg_ack !== 1'b0) @(negedge reg_clk);
  endtask

  task automatic reg_write(bit [9:0] address, bit [31:0] value);
    bit [31:0] unused;
    reg_access(1, address, value, unused);
  endtask

  task automatic reg_read(input bit [9:0] address, output bit [31:0] value);
    reg_access(0, address, 0, value);
  endtask

  task automatic reg_expect(bit [9:0] address, bit [31:0] value, string what);
    bit [31:0] read_value;
    reg_read(address, read_value);
    if (read_value !== value)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, read_value, value));
  endtask

  task automatic desc_write(int address, bit [63:0] value);
    reg_write(REG_DESC_ADDR, address);
    reg_write(REG_DESC_WLO, value[31:0]);
    reg_write(REG_DESC_WHI, value[63:32]);
    reg_write(REG_DESC_CMD, 1);
  endtask

  task automatic desc_read(input int address, output bit [63:0] value);
    bit [31:0] low;
    bit [31:0] high;
    reg_write(REG_DESC_ADDR, address);
    reg_write(REG_DESC_CMD, 0);
    reg_read(REG_DESC_RLO, low);
    reg_read(REG_DESC_RHI, high);
    value = {high, low};
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Progress watchdog
  initial forever begin
    bit [31:0] status;
    wait (progress_armed && held_cycles >= PROGRESS_LIMIT);
    reg_read(REG_STATUS, status);
    if (progress_armed && !status[0])
      fail($sformatf("%s: record input hangs, beat %0d offered and not taken for %0d cycles, STATUS %08h (no flush)",
                     progress_label, accept_cycle.size() - record_accept_base, held_cycles, status));
    wait (held_cycles < PROGRESS_LIMIT);
  end

  ptb_stimulus stim = new();

  // Resets
  bit [31:0] stamp_written = 0;

  // With keep_beat set, the beat at the record input is offered again after the reset
  task automatic core_reset(int cycles, bit keep_beat = 0);
    judging = 0;
    #(period_ns * 0.37);
    rst_n = 0;
    if (keep_beat) begin
      while (send_queue.size() > 1) void'(send_queue.pop_back());
    end else begin
      send_queue.delete();
    end
    repeat (cycles) @(negedge clk);
    rst_n = 1;
    stamp_written = 0;
    repeat (2) @(negedge clk);
    observed.delete();
    observed_cycle.delete();
    judging = 1;
  endtask

  // Configuration
  task automatic configure(ptb_record_model m, bit layouts = 1);
    for (int l = 0; l < LANES; l++) begin
      reg_write(REG_LANE_CFG + 10'(l), m.cfg[l].cfg_word());
      reg_write(REG_LANE_BIT + 10'(l), {16'd0, m.cfg[l].bit_period});
      if (layouts)
        for (int w = 0; w < 4; w++) desc_write(8 * l + w, m.cfg[l].layout_word(w));
    end
    for (int p = 0; p < PREDICATES; p++) begin
      reg_write(REG_PRED + 10'(4 * p), m.pred[p].ctrl_word());
      reg_write(REG_PRED + 10'(4 * p + 1), {11'd0, m.pred[p].a});
      reg_write(REG_PRED + 10'(4 * p + 2), {11'd0, m.pred[p].b});
    end
    reg_write(REG_FILTER, {31'd0, m.default_keep});

    // read the lane registers back
    for (int l = 0; l < LANES; l++) begin
      reg_expect(REG_LANE_CFG + 10'(l), m.cfg[l].cfg_word() & 32'h007f_ffff, "LANE_CFG");
      reg_expect(REG_LANE_BIT + 10'(l), {16'd0, m.cfg[l].bit_period}, "LANE_BIT");
    end
  endtask

  // Stream beats [from, to] with their segment flags
  task automatic send_beats(ptb_record_model m, int from, int to, int ends [$]);
    for (int b = from; b <= to; b++) begin
      beat_t beat;
      beat.data = m.beat_data[b];
      beat.first = b == 0;
      beat.last = 0;
      foreach (ends[i]) begin
        if (ends[i] == b) beat.last = 1;
        if (ends[i] + 1 == b) beat.first = 1;
      end
      send_queue.push_back(beat);
    end
  endtask

  // Stream beats [from, to] with the model's own segment flags
  task automatic send_flagged(ptb_record_model m, int from, int to);
    for (int b = from; b <= to; b++) begin
      beat_t beat;
      beat.data = m.beat_data[b];
      beat.first = m.beat_first[b];
      beat.last = m.beat_last[b];
      send_queue.push_back(beat);
    end
  endtask

  task automatic wait_sent(int limit);
    int waited;
    waited = 0;
    while (send_queue.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("record input hangs with %0d beats left", send_queue.size()));
    end
  endtask

  task automatic flush_record(int limit);
    bit [31:0] value;
    int polls;
    reg_write(REG_CTRL, 32'h3);
    polls = 0;
    do begin
      reg_read(REG_CTRL, value);
      polls++;
      if (polls > limit) fail("CTRL.FLUSH stays 1");
    end while (value[1]);
  endtask

  task automatic wait_record_end(int base, int limit, output int last);
    int waited;
    waited = 0;
    last = -1;
    while (last < 0) begin
      for (int i = base; i < observed.size(); i++)
        if (observed[i].kind == KIND_END) begin
          last = i;
          break;
        end
      if (last < 0) begin
        @(negedge clk);
        waited++;
        if (waited > limit) fail("record end word never leaves");
      end
    end
  endtask

  // One record: stream, flush, compare
  int          record_count;
  int          record_base;
  int          record_accept_base;
  int          total_splits;
  ptb_checker  last_check;
  table_word_t record_words [$];

  task automatic start_record(ptb_record_model m, bit write_config);
    m.compute();
    if (m.error != "") fail({"stimulus: ", m.error});
    if (write_config) configure(m);
    reg_write(REG_SPLITS, 0);
    reg_write(REG_CTRL, 1);
    record_base = observed.size();
    record_accept_base = accept_cycle.size();
  endtask

  // Print the rows of both sides for the failure report
  function automatic void dump_rows(ptb_record_model m);
    int shown;
    shown = 0;
    $display("expected rows:");
    foreach (m.rows[i])
      if (i < 12) $display("  %s", row_text(m.rows[i]));
    $display("observed rows:");
    foreach (record_words[i])
      if (record_words[i].kind == KIND_ROW && shown < 12) begin
        $display("  %s", row_text(record_words[i].data));
        shown++;
      end
  endfunction

  function automatic string fields_by_lane(ptb_record_model m);
    string text;
    text = "";
    foreach (m.lanes[l]) text = {text, l == 0 ? "" : " ", $sformatf("%0d", m.lanes[l].fields.size())};
    return text;
  endfunction

  function automatic string how_checked(int splits);
    string text;
    text = "word for word";
    if (splits != 0) text = "against the invariants";
    return text;
  endfunction

  task automatic finish_record(ptb_record_model m, string label, bit allow_splits);
    int last;
    bit [31:0] splits;
    string message;
    wait_sent(400000);
    flush_record(20000);
    wait_record_end(record_base, 400000, last);
    reg_read(REG_SPLITS, splits);
    record_words.delete();
    for (int i = record_base; i <= last; i++) record_words.push_back(observed[i]);
    last_check = new();
    if (splits == 0)
      message = last_check.check_exact(m, record_words);
    else if (!allow_splits)
      message = $sformatf("%0d splits where the buffers never fill", splits);
    else
      message = last_check.check_split(m, record_words, splits);
    if (message != "") begin
      dump_rows(m);
      fail({label, ": ", message});
    end
    total_splits += splits;
    record_count++;
    $display("%s: %0d beats, %0d fields (%s by lane), %0d rows, %0d splits, %0d words checked %s",
             label, m.beat_stamp.size(), m.committed, fields_by_lane(m), last_check.rows.size(),
             splits, record_words.size(), how_checked(splits));
  endtask

  // Whole records run in one process, for the same reason
  ptb_record_model job_model;
  int              job_ends [$];
  string           job_label;
  bit              job_allow_splits = 0;
  bit              job_config = 0;
  bit              job_pending = 0;

  initial forever begin
    wait (job_pending);
    start_record(job_model, job_config);
    send_beats(job_model, 0, job_model.beat_stamp.size() - 1, job_ends);
    finish_record(job_model, job_label, job_allow_splits);
    job_pending = 0;
  end

  task automatic run_record(ptb_record_model m, int ends [$], string label, bit allow_splits = 0,
                            bit write_config = 1);
    job_model = m;
    job_ends = ends;
    job_label = label;
    job_allow_splits = allow_splits;
    job_config = write_config;
    job_pending = 1;
    wait (!job_pending);
  endtask

  // Workload
  task automatic test_workload();
    ptb_record_model m;
    int ends [$];
    int lengths [4] = '{500, 1500, 700, 900};
    int total;
    int longest;
    int first_index;
    int last_index;
    int seen;
    real pct;
    m = stim.new_record();
    stim.mixed_lanes(m);
    total = 0;
    foreach (lengths[s]) total += lengths[s];
    stim.mixed_traffic(m, 8 * total, 120, 1);
    stim.load_beats(m, stamp_written);
    ends.delete();
    total = 0;
    foreach (lengths[s]) begin
      total += lengths[s];
      ends.push_back(total - 1);
    end
    run_record(m, ends, "workload record");

    // beats of the longest segment after its restore
    longest = 1;
    first_index = -1;
    last_index = -1;
    seen = 0;
    for (int i = record_accept_base; i < accept_cycle.size(); i++) begin
      if (accept_first[i]) seen++;
      if (seen == longest + 1 && accept_first[i]) first_index = i + 1;
      if (seen == longest + 1 && accept_last[i]) last_index = i;
    end
    if (first_index < 0 || last_index <= first_index) fail("longest segment not found");

    // skip the beats taken into the skid buffer before the restore stalled the input
    for (int i = first_index; i < last_index; i++) begin
      if (accept_cycle[i + 1] - accept_cycle[i] > 1) begin
        first_index = i + 1;
        break;
      end
    end
    pct = 100.0 * (last_index - first_index + 1) /
          real'(accept_cycle[last_index] - accept_cycle[first_index] + 1);
    $display("longest segment: %0d beats in %0d cycles", last_index - first_index + 1,
             accept_cycle[last_index] - accept_cycle[first_index] + 1);
    $display("FIGURE beat_rate_pct %0.2f", pct);
  endtask

  // Page header times of one record
  function automatic longint header_cycle(int page);
    for (int i = record_base; i < observed.size(); i++)
      if (observed[i].kind == KIND_HEADER && observed[i].data[31:16] == 16'(page))
        return observed_cycle[i];
    return -1;
  endfunction

  // Burst commit rate from two records that differ in 128 dropped fields
  task automatic test_burst();
    longint span [2];
    real pct;
    int per_lane;
    // Fields a lane: 328 at four lanes, and at more lanes enough that every lane still holds 32
    // fields when the third page closes, after 1,152 commits
    per_lane = (1312 + LANES - 1) / LANES;
    if (per_lane < 1152 / LANES + 40) per_lane = 1152 / LANES + 40;
    for (int r = 0; r < 2; r++) begin
      ptb_record_model m;
      int ends [$];
      bit values [$];
      longint released;
      int dropped;
      m = stim.new_record();
      dropped = r == 0 ? 256 : 384;
      // kept fields lead the dropped block, so the commit unit waits for a free page either way
      for (int n = 0; n < 1280; n++) values.push_back(n >= 576 && n < 576 + dropped);
      stim.common_clock_spi(m, per_lane + 2, values);
      stim.drop_ones(m);
      stim.load_beats(m, stamp_written);
      stim.one_segment(m, ends);
      ready_pct = 0;
      start_record(m, 1);
      send_beats(m, 0, m.beat_stamp.size() - 1, ends);
      wait_sent(20000);
      wait_cycles(1500);
      if (observed.size() != record_base) fail("table words left while tbl_ready was 0");
      ready_pct = 100;
      released = cycle;
      wait_cycles(2000);
      span[r] = header_cycle(2) - released;
      if (header_cycle(2) < 0) fail("third page never leaves");
      $display("burst record %0d: page 2 header %0d cycles after release, %0d fields dropped", r,
               span[r], dropped);
      finish_record(m, $sformatf("burst record %0d", r), 0);
    end
    if (span[1] <= span[0]) fail("dropping 128 more fields did not delay the page");
    pct = 100.0 * 128.0 / real'(span[1] - span[0]);
    $display("128 commits in %0d cycles", span[1] - span[0]);
    $display("FIGURE commit_burst_pct %0.2f", pct);
  endtask

  // Rows of one stamp from every lane, which the word-for-word check has found in lane order
  function automatic void report_ties(ptb_record_model m);
    int groups;
    int run;
    groups = 0;
    run = 1;
    for (int i = 1; i < last_check.rows.size(); i++) begin
      if (last_check.rows[i][63:32] == last_check.rows[i - 1][63:32]) begin
        if (last_check.rows[i][30:28] <= last_check.rows[i - 1][30:28])
          fail($sformatf("row %s follows %s of the same stamp", row_text(last_check.rows[i]),
                         row_text(last_check.rows[i - 1])));
        run++;
      end else begin
        run = 1;
      end
      if (run == LANES) groups++;
    end
    $display("%0d stamps shared by all %0d lanes, each committed in lane order", groups, LANES);
    if (groups < 100) fail("stimulus: too few stamps shared by every lane");
  endfunction

  // Sustained commit rate: rows between page headers at the drain bound
  task automatic test_sustained();
    ptb_record_model m;
    int ends [$];
    bit values [$];
    longint first;
    longint last;
    real pct;
    m = stim.new_record();
    for (int n = 0; n < 1800; n++) values.push_back($urandom_range(1));
    // 1,816 fields, a field a beat on every lane
    stim.common_clock_spi(m, 2 + (1816 + LANES - 1) / LANES, values);
    stim.load_beats(m, stamp_written);
    stim.pick_segments(m, 0, ends);
    ready_pct = 100;
    run_record(m, ends, "sustained record");
    report_ties(m);
    first = header_cycle(2);
    last = header_cycle(5);
    if (first < 0 || last < 0) fail("pages 2 to 5 missing");
    pct = 100.0 * 768.0 / real'(last - first);
    $display("768 commits in %0d cycles", last - first);
    $display("FIGURE commit_sustained_pct %0.2f", pct);
  endtask

  // Random traffic may end two fields of a lane in one beat, which the spacing rules forbid. Such a
  // record is drawn again, up to seven times.
  function automatic bit draw_again(ptb_record_model m, ref int tries);
    m.compute();
    if (m.error != "") $display("stimulus drawn again: %s", m.error);
    tries++;
    return m.error != "" && tries < 8;
  endfunction

  task automatic test_modes();
    ptb_record_model m;
    int ends [$];
    int samples;
    int tries;
    samples = 8 * 900;

    // all kept
    tries = 0;
    do begin
      m = stim.new_record();
      stim.modes_lanes(m, 0);
      stim.modes_traffic(m, samples);
      stim.load_beats(m, stamp_written);
    end while (draw_again(m, tries));
    stim.pick_segments(m, 2, ends);
    run_record(m, ends, "modes, UART and I2C, every field kept");

    // fixed predicates on the same traffic
    begin
      ptb_record_model f;
      f = stim.new_record();
      stim.modes_lanes(f, 0);
      foreach (m.beat_stamp[b]) f.add_beat(m.beat_stamp[b], m.beat_data[b]);
      f.pred[0].enable = 1; f.pred[0].keep = 0; f.pred[0].lanes = 6'b001000;
      f.pred[0].fields = 16'h000a; f.pred[0].a = 21'h1; f.pred[0].b = 21'h0;
      f.pred[1].enable = 1; f.pred[1].keep = 1; f.pred[1].range = 1; f.pred[1].lanes = 6'b000001;
      f.pred[1].fields = 16'h0001; f.pred[1].a = 21'h10; f.pred[1].b = 21'h7f;
      f.pred[2].enable = 1; f.pred[2].keep = 0; f.pred[2].lanes = 6'b000111;
      f.pred[2].fields = 16'hffff; f.pred[2].a = 21'h0f; f.pred[2].b = 21'h05;
      f.pred[3].enable = 1; f.pred[3].keep = 1; f.pred[3].range = 1; f.pred[3].lanes = 6'b001000;
      f.pred[3].fields = 16'h0001; f.pred[3].a = 21'h40; f.pred[3].b = 21'hbf;
      f.pred[4].enable = 1; f.pred[4].keep = 0; f.pred[4].lanes = 6'b001000;
      f.pred[4].fields = 16'h0005; f.pred[4].a = 21'h80; f.pred[4].b = 21'h80;
      f.pred[5].enable = 0; f.pred[5].keep = 1; f.pred[5].lanes = 6'h3f; f.pred[5].fields = 16'hffff;
      f.pred[6].enable = 1; f.pred[6].keep = 1; f.pred[6].lanes = 6'b000010;
      f.pred[6].fields = 16'h0003; f.pred[6].a = 21'h3; f.pred[6].b = 21'h1;
      f.pred[7].enable = 1; f.pred[7].keep = 0; f.pred[7].range = 1; f.pred[7].lanes = 6'b110110;
      f.pred[7].fields = 16'h0007; f.pred[7].a = 21'h0; f.pred[7].b = 21'h1f;
      f.default_keep = 0;
      run_record(f, ends, "modes, UART and I2C, fixed predicates");
    end

    // SPI CRC fields both ways, then random predicates on both lane sets
    for (int r = 0; r < 3; r++) begin
      tries = 0;
      do begin
        m = stim.new_record();
        stim.modes_lanes(m, r == 1 ? 0 : 1);
        if (r > 0) stim.random_predicates(m);
        stim.modes_traffic(m, samples);
        stim.load_beats(m, stamp_written);
      end while (draw_again(m, tries));
      stim.pick_segments(m, 1, ends);
      if (r == 0) run_record(m, ends, "modes, SPI, UART and I2C, every field kept");
      else run_record(m, ends, $sformatf("modes, lane set %0d, random predicates", 2 - r));
    end

    // every mode on every lane, CRC fields in all three modes, values up to 21 bits
    for (int turn = 0; turn < LANES; turn++) begin
      tries = 0;
      do begin
        m = stim.new_record();
        stim.rotation_lanes(m, turn);
        stim.rotation_traffic(m, samples);
        stim.load_beats(m, stamp_written);
      end while (draw_again(m, tries));
      stim.pick_segments(m, 2, ends);
      run_record(m, ends, $sformatf("modes rotated by %0d lanes", turn));
      report_crc_fields(m);
    end

    // the first lane sets moved to other lanes, aborted frames included
    for (int turn = 1; turn < LANES; turn++)
      for (int variant = 0; variant < 2; variant++) begin
        tries = 0;
        do begin
          m = stim.new_record();
          stim.modes_lanes(m, variant);
          stim.rotate_lanes(m, turn);
          // Move the channels as well on the first turn, so lane 2's UART set reads channel 15.
          if (turn == 1) stim.shift_channels(m, 3);
          stim.modes_traffic(m, samples);
          stim.load_beats(m, stamp_written);
        end while (draw_again(m, tries));
        stim.pick_segments(m, 1, ends);
        run_record(m, ends, $sformatf("modes, lane set %0d moved by %0d lanes%s", variant, turn,
                                      turn == 1 ? " and 3 channels" : ""));
      end

    // repeated STARTs, cut SPI frames and short UART bits at every offset in the beat
    for (int turn = 0; turn < LANES; turn++) begin
      tries = 0;
      do begin
        m = stim.new_record();
        stim.edge_lanes(m, turn, 8 * 500);
        stim.load_beats(m, stamp_written);
      end while (draw_again(m, tries));
      stim.pick_segments(m, 1, ends);
      run_record(m, ends, $sformatf("beat edges, lane roles moved by %0d", turn));
    end

    // a bit and a frame event in one beat, both orders, every offset, SPI and I2C on every lane
    for (int turn = 0; turn < 2; turn++) begin
      tries = 0;
      do begin
        m = stim.new_record();
        stim.pair_lanes(m, turn);
        stim.pair_traffic(m, 8 * 1000);
        stim.load_beats(m, stamp_written);
      end while (draw_again(m, tries));
      stim.pick_segments(m, 2, ends);
      run_record(m, ends, $sformatf("bits and frame events in one beat, SPI on %s lanes",
                                    turn == 0 ? "even" : "odd"));
    end

    // layouts over all sixteen descriptors, every mode on every lane, predicates on every field
    for (int turn = 0; turn < LANES; turn++) begin
      tries = 0;
      do begin
        m = stim.new_record();
        stim.long_layout_lanes(m, turn);
        stim.field_predicates(m, turn);
        stim.long_layout_traffic(m, samples);
        stim.load_beats(m, stamp_written);
      end while (draw_again(m, tries));
      stim.pick_segments(m, 2, ends);
      run_record(m, ends, $sformatf("descriptors 0 to 15, modes rotated by %0d lanes", turn));
      report_fields(m);
    end
  endtask

  // Show which field indices each lane decoded
  function automatic void report_fields(ptb_record_model m);
    string text;
    text = "  field indices by lane:";
    for (int l = 0; l < LANES; l++) begin
      bit [15:0] seen;
      seen = 0;
      foreach (m.lanes[l].fields[i]) seen[m.lanes[l].fields[i].index] = 1;
      text = {text, $sformatf(" %04h", seen)};
    end
    $display("%s", text);
  endfunction

  // Show how many CRC check fields each lane decoded, and how many failed
  function automatic void report_crc_fields(ptb_record_model m);
    string text;
    text = "  CRC fields good/bad by lane:";
    for (int l = 0; l < LANES; l++) begin
      int good;
      int bad;
      good = 0;
      bad = 0;
      foreach (m.lanes[l].fields[i])
        if (m.lanes[l].fields[i].crc_check) begin
          if (m.lanes[l].fields[i].cerr) bad++;
          else good++;
        end
      text = {text, $sformatf(" %0d/%0d", good, bad)};
      if (good == 0) fail($sformatf("stimulus: lane %0d decoded no good CRC field", l));
    end
    $display("%s", text);
  endfunction

  // Save and restore mid-field, back-to-back records, reset between records
  // Restore length
  // A restore reads one word a cycle, four layout words a lane and two state words for a lane
  // marked saved, so a segment after a save holds the input 2 x LANES cycles longer than one
  // after a flush or a core reset. The fixed latency around the reads is not specified, so only
  // the difference is checked. The first beat of each measured segment must meet an idle input,
  // so the save before it has ended, and no register access may fall in the restore.
  int restore_clear_stall = -1;

  function automatic int restore_stall(int first);
    if (first + 4 >= accept_cycle.size() || !accept_first[first])
      fail($sformatf("restore length: no four beats after beat %0d", first - record_accept_base));
    return int'(accept_cycle[first + 4] - accept_cycle[first]) - 4;
  endfunction

  task automatic test_restore_length();
    ptb_record_model m;
    int ends [$];
    int firsts [$];
    int stalls [$];
    int from;
    m = stim.new_record();
    stim.mixed_lanes(m);
    stim.mixed_traffic(m, 8 * 360, 12);
    stim.load_beats(m, stamp_written);
    ends = '{119, 239, 359};
    start_record(m, 1);

    // send each segment to an idle input
    from = 0;
    foreach (ends[s]) begin
      firsts.push_back(accept_cycle.size());
      send_beats(m, from, ends[s], ends);
      wait_sent(20000);
      wait_cycles(100);
      from = ends[s] + 1;
    end
    finish_record(m, "restore length record", 0);

    // compare the holds of the first segment and the saved ones
    foreach (firsts[s]) stalls.push_back(restore_stall(firsts[s]));
    $display("restore length: input held %0d cycles after the flush, %0d and %0d after saves",
             stalls[0], stalls[1], stalls[2]);
    for (int s = 1; s < stalls.size(); s++) begin
      if (stalls[s] - stalls[0] != 2 * LANES)
        fail($sformatf("restore length: segment %0d holds the input %0d cycles after a save, %s %0d",
                       s, stalls[s], "expected 2 x LANES more than after the flush,", stalls[0]));
    end
    restore_clear_stall = stalls[0];
  endtask

  task automatic test_segments();
    ptb_record_model m;
    int ends [$];
    int stall;
    for (int r = 0; r < 2; r++) begin
      m = stim.new_record();
      stim.mixed_lanes(m);
      stim.mixed_traffic(m, 8 * 1100, 12);
      stim.load_beats(m, stamp_written);
      m.compute();
      stim.cut_open(m);
      stim.pick_segments(m, 6, ends);
      if (ends.size() < 5 || m.lanes_open_at_end != LANES)
        fail("stimulus: too few segment ends inside fields");
      run_record(m, ends, $sformatf("segments record %0d, %0d segments, ends inside a field",
                                    r, ends.size()));
    end

    test_restore_length();

    // a saved record abandoned by a core reset
    m = stim.new_record();
    stim.mixed_lanes(m);
    stim.mixed_traffic(m, 8 * 600, 12);
    stim.load_beats(m, stamp_written);
    m.compute();
    stim.cut_open(m);
    stim.one_segment(m, ends);
    start_record(m, 1);
    send_beats(m, 0, m.beat_stamp.size() - 1, ends);
    wait_sent(100000);
    wait_cycles(200);
    $display("core reset after a saved segment with every lane inside a field");
    core_reset(8);

    // the next record starts every lane idle
    m = stim.new_record();
    stim.mixed_lanes(m);
    stim.mixed_traffic(m, 8 * 700, 12);
    stim.load_beats(m, stamp_written);
    stim.pick_segments(m, 3, ends);
    run_record(m, ends, "record after reset");

    // the core reset clears the saved-state marks
    stall = restore_stall(record_accept_base);
    $display("restore length: input held %0d cycles after the core reset", stall);
    if (stall != restore_clear_stall)
      fail($sformatf("restore length: %0d cycles after the core reset, %0d after a flush", stall,
                     restore_clear_stall));

    setup_between_segments();
    setup_during_segment();
    setup_during_segment_every_lane();
    test_outside_beats();
    test_stale_restore();
    test_unsaved_segments();
    test_outside_hang();
  endtask

  // Lane set-ups rewritten between segments while the changed buses idle
  task automatic setup_between_segments();
    ptb_record_model m;
    ptb_lane_cfg later [LANES];
    ptb_lane_cfg first_cfg;
    int ends [$];
    int samples;
    int boundary;
    int third;
    int fourth;
    samples = 8 * 1200;
    boundary = 8 * 450;
    third = 8 * 800;
    fourth = 8 * 1000;
    m = stim.new_record();
    stim.mixed_lanes(m);
    foreach (later[l]) later[l] = m.cfg[l].copy();
    later[0].bit_period = 11;
    later[1].clock_inv = 0;
    later[1].select_inv = 1;
    later[2].desc[0] = descriptor(7, 1);
    later[2].desc[1] = descriptor(2);
    later[2].desc[2] = descriptor(8, 1, 1);
    later[2].desc[3] = descriptor(1, 0, 0, 1, 2);
    later[3].char_bits = 7;
    later[3].parity = 2;
    if (LANES > 4) begin
      later[4].desc[0] = descriptor(3, 0);
      later[4].desc[1] = descriptor(6, 1);
      later[4].desc[2] = descriptor(1, 0, 0, 1, 1);
    end
    if (LANES > 5) begin
      later[5].bit_period = 13;
      later[5].char_bits = 9;
      later[5].parity = 0;
      later[5].desc[0] = descriptor(5, 1);
      later[5].desc[1] = descriptor(5, 0, 0, 1, 0);
    end
    first_cfg = m.cfg[1].copy();

    // first set-up, the second from the boundary, lane 1 back to the first for the last segment
    stim.wave_reset(samples, stim.idle_levels(m));
    void'(stim.uart_traffic(m.cfg[0], 16, boundary - 40, 12, 5, 5));
    void'(stim.spi_traffic(m.cfg[1], 16, boundary - 40, 4, 1, 12, 10));
    void'(stim.i2c_traffic(m.cfg[2], 16, boundary - 40, 6, 12));
    void'(stim.uart_traffic(m.cfg[3], 16, boundary - 40, 12, 0, 5));
    for (int l = 4; l < LANES; l++) stim.mixed_lane_traffic(m.cfg[l], 16, boundary - 40, 12);
    stim.put(later[1].clock_ch, boundary, fourth, later[1].clock_inv);
    stim.put(later[1].select_ch, boundary, fourth, !later[1].select_inv);
    void'(stim.uart_traffic(later[0], boundary + 8, samples, 12, 5, 5));
    void'(stim.spi_traffic(later[1], boundary + 8, third - 40, 4, 1, 12, 10));
    void'(stim.spi_traffic(later[1], third + 8, fourth - 40, 4, 1, 12, 10));
    void'(stim.spi_traffic(first_cfg, fourth + 8, samples, 4, 1, 12, 10));
    void'(stim.i2c_layout_traffic(later[2], boundary + 8, samples, 6, 12, 15));
    void'(stim.uart_traffic(later[3], boundary + 8, samples, 12, 0, 5));
    if (LANES > 4) void'(stim.i2c_layout_traffic(later[4], boundary + 8, samples, 5, 12, 15));
    if (LANES > 5) void'(stim.uart_traffic(later[5], boundary + 8, samples, 12, 5, 5));
    stim.load_beats(m, stamp_written);
    foreach (later[l]) m.change_setup(boundary / 8, l, later[l]);
    m.change_setup(fourth / 8, 1, first_cfg);
    ends = '{boundary / 16, boundary / 8 - 1, boundary / 8 + 200, third / 8 - 1, fourth / 8 - 1,
             samples / 8 - 1};

    start_record(m, 1);
    send_beats(m, 0, boundary / 8 - 1, ends);
    wait_sent(100000);
    wait_cycles(100);
    $display("rewriting every lane's set-up between segments");
    for (int l = 0; l < LANES; l++) begin
      reg_write(REG_LANE_CFG + 10'(l), later[l].cfg_word());
      reg_write(REG_LANE_BIT + 10'(l), {16'd0, later[l].bit_period});
      for (int w = 0; w < 4; w++) desc_write(8 * l + w, later[l].layout_word(w));
    end
    send_beats(m, boundary / 8, fourth / 8 - 1, ends);
    wait_sent(100000);
    wait_cycles(100);
    reg_write(REG_LANE_CFG + 10'd1, first_cfg.cfg_word());
    send_beats(m, fourth / 8, samples / 8 - 1, ends);
    finish_record(m, "set-up rewritten between segments", 0);
  endtask

  // LANE_CFG written just after a segment's first beat is taken applies from the next segment
  task automatic setup_during_segment();
    ptb_record_model m;
    ptb_lane_cfg later;
    int ends [$];
    int accepted;
    m = stim.new_record();
    stim.mixed_lanes(m);
    later = m.cfg[1].copy();
    later.clock_inv = 0;
    later.select_inv = 1;
    stim.wave_reset(8 * 900, stim.idle_levels(m));
    void'(stim.uart_traffic(m.cfg[0], 16, 8 * 900, 12, 5, 5));
    void'(stim.spi_traffic(m.cfg[1], 16, 8 * 600 - 40, 4, 1, 12, 10));
    stim.put(later.clock_ch, 8 * 600, 8 * 900, later.clock_inv);
    stim.put(later.select_ch, 8 * 600, 8 * 900, !later.select_inv);
    void'(stim.spi_traffic(later, 8 * 600 + 8, 8 * 900, 4, 1, 12, 10));
    void'(stim.i2c_traffic(m.cfg[2], 16, 8 * 900, 6, 12));
    void'(stim.uart_traffic(m.cfg[3], 16, 8 * 900, 12, 0, 5));
    for (int l = 4; l < LANES; l++) stim.mixed_lane_traffic(m.cfg[l], 16, 8 * 900, 12);
    stim.load_beats(m, stamp_written);
    m.change_setup(600, 1, later);
    ends = '{299, 599, 899};

    start_record(m, 1);
    send_beats(m, 0, 299, ends);
    wait_sent(100000);
    wait_cycles(100);
    accepted = accept_cycle.size();
    send_beats(m, 300, 899, ends);
    wait (accept_cycle.size() > accepted);
    reg_write(REG_LANE_CFG + 10'd1, later.cfg_word());
    $display("lane 1 set-up written %0d cycles after the segment's first beat was taken",
             cycle - accept_cycle[accepted]);
    finish_record(m, "lane 1 set-up written during a segment", 0);
  endtask

  // Every lane in UART mode, and every lane's LANE_CFG and LANE_BIT written just after the first
  // beat of the second segment is taken: bit period, character length and parity, which must
  // apply from the third segment only
  task automatic setup_during_segment_every_lane();
    ptb_record_model m;
    ptb_lane_cfg later [LANES];
    int ends [$];
    int accepted;
    longint written;
    m = stim.new_record();
    for (int l = 0; l < LANES; l++) begin
      stim.set_uart(m, l, 2 * l, 10 + 2 * l, 7, l % 3, l % 2);
      later[l] = m.cfg[l].copy();
      later[l].bit_period = 16'(9 + 3 * l);
      later[l].char_bits = 4'(4 + l % 5);
      later[l].parity = 2'((l + 1) % 3);
    end
    stim.wave_reset(8 * 1200, stim.idle_levels(m));
    for (int l = 0; l < LANES; l++) begin
      void'(stim.uart_traffic(m.cfg[l], 16, 8 * 900 - 40, 12, 5, 5));
      void'(stim.uart_traffic(later[l], 8 * 900 + 8, 8 * 1200, 12, 5, 5));
    end
    stim.load_beats(m, stamp_written);
    foreach (later[l]) m.change_setup(900, l, later[l]);
    ends = '{299, 899, 1199};

    start_record(m, 1);
    send_beats(m, 0, 299, ends);
    wait_sent(100000);
    wait_cycles(100);
    accepted = accept_cycle.size();
    send_beats(m, 300, 1199, ends);
    wait (accept_cycle.size() > accepted);
    for (int l = 0; l < LANES; l++) begin
      reg_write(REG_LANE_CFG + 10'(l), later[l].cfg_word());
      reg_write(REG_LANE_BIT + 10'(l), {16'd0, later[l].bit_period});
    end
    written = cycle;
    $display("every lane's set-up written within %0d cycles of the segment's first beat", written -
             accept_cycle[accepted]);
    if (accept_cycle.size() - accepted >= 600)
      fail("stimulus: the set-up writes reach into the next segment");
    finish_record(m, "every lane's set-up written during a segment", 0);
  endtask

  // Beats without rec_first after a segment's last beat continue the record without a restore. A
  // UART start edge in them opens a candidate on the slow lane (lane 4 at six lanes, the last lane
  // at four) whose check lies far beyond the record, and SPI on lane 0 ends a field every beat
  // behind it. With 251 fast fields the buffer fills just as the next segment's first beat is
  // taken, so its restore runs while the input stalls. In steppings A and B the restore gives the
  // slow lane the state of the first save, with no open field, while its bound still shows the
  // candidate, and the stall then fires a split for it that leaves no row. The slow lane's bus is
  // idle through the second segment, so its second save must write the words of the first. With
  // the record input fix the candidate stays open, so the split emits a piece and the flush a
  // closing piece.
  localparam int OUTSIDE_FIRST_END = 39;
  localparam int OUTSIDE_EDGE_BEAT = 44;
  localparam int OUTSIDE_FAST_FIELDS = 251;
  localparam int OUTSIDE_SECOND_BEATS = 40;

  function automatic int outside_slow_lane();
    return LANES > 4 ? 4 : LANES - 1;
  endfunction

  function automatic ptb_record_model outside_record(int fast_fields);
    ptb_record_model m;
    int slow;
    int outside_end;
    int beats;
    slow = outside_slow_lane();
    outside_end = OUTSIDE_EDGE_BEAT + fast_fields;
    beats = outside_end + 1 + OUTSIDE_SECOND_BEATS;
    m = stim.new_record();
    stim.set_uart(m, slow, 0, 65535, 7);
    stim.set_spi(m, 0, 1, 2, 3);
    m.cfg[0].desc[0] = descriptor(1, 0, 0, 1, 0);
    stim.wave_reset(8 * beats, stim.idle_levels(m));
    stim.put(1, 8, 8 * beats - 8, 0);
    for (int b = 2; b < beats - 4; b++)
      if (b <= 30 || (b > OUTSIDE_EDGE_BEAT && b <= outside_end) || b > outside_end + 2) begin
        stim.put(2, 8 * b + 4, 8 * b + 8, 1);
        stim.put(3, 8 * b, 8 * b + 8, $urandom_range(1));
      end
    stim.put(0, 8 * OUTSIDE_EDGE_BEAT + 3, 8 * OUTSIDE_EDGE_BEAT + 5, 0);
    stim.load_beats(m, stamp_written);
    m.set_segments('{0, outside_end + 1}, '{OUTSIDE_FIRST_END, beats - 1});
    return m;
  endfunction

  // Read the table words of the record once its end word has left
  task automatic collect_record();
    int last;
    wait_record_end(record_base, 400000, last);
    record_words.delete();
    for (int i = record_base; i <= last; i++) record_words.push_back(observed[i]);
    last_check = new();
  endtask

  // Pieces and the closing piece of the slow lane's candidate, with the fix
  task automatic check_outside_split(ptb_record_model m, string label, bit [31:0] splits);
    string message;
    message = last_check.check_split(m, record_words, splits);
    if (message == "" && splits != 1)
      message = $sformatf("SPLITS reads %0d where one split relieves the stall", splits);
    if (message == "" && (last_check.pieces != 1 || last_check.ghost_pieces != 1))
      message = $sformatf("%0d pieces and %0d closing pieces, expected one of each",
                          last_check.pieces, last_check.ghost_pieces);
    if (message != "") begin
      dump_rows(m);
      fail({label, ": ", message});
    end
  endtask

  task automatic test_outside_beats();
    ptb_record_model m;
    int slow;
    int outside_end;
    int beats;
    bit [31:0] splits;
    bit [31:0] status;
    bit [63:0] first_save [2];
    bit [63:0] second_save [2];
    string label;
    string message;
    string how;
    slow = outside_slow_lane();
    outside_end = OUTSIDE_EDGE_BEAT + OUTSIDE_FAST_FIELDS;
    beats = outside_end + 1 + OUTSIDE_SECOND_BEATS;
    label = $sformatf("beats outside a segment, lane %0d restored under its held bound", slow);
    m = outside_record(OUTSIDE_FAST_FIELDS);
    start_record(m, 1);
    progress_label = label;
    progress_armed = 1;

    // the first segment, then its save
    send_flagged(m, 0, OUTSIDE_FIRST_END);
    wait_sent(10000);
    wait_cycles(100);
    reg_read(REG_STATUS, status);
    if (status[1] || status[3])
      fail($sformatf("%s: STATUS %08h after the first save", label, status));
    for (int w = 0; w < 2; w++) desc_read(8 * slow + 4 + w, first_save[w]);
    send_flagged(m, OUTSIDE_FIRST_END + 1, beats - 1);
    wait_sent(100000);
    wait_cycles(100);
    reg_read(REG_STATUS, status);
    if (status[1] || status[3])
      fail($sformatf("%s: STATUS %08h after the second save", label, status));
    for (int w = 0; w < 2; w++) desc_read(8 * slow + 4 + w, second_save[w]);
    progress_armed = 0;
    flush_record(20000);
    collect_record();
    reg_read(REG_SPLITS, splits);

    if (RECORD_FIX) begin
      check_outside_split(m, label, splits);
    end else begin
      message = last_check.check_exact(m, record_words);
      if (message != "") begin
        dump_rows(m);
        fail({label, ": ", message});
      end
      // the held bound is the only open bound while the input stalls, so one split shows the stall
      if (splits != 1)
        fail($sformatf("%s: SPLITS reads %0d, so the stall after the restore did not come", label,
                       splits));
      for (int w = 0; w < 2; w++)
        if (second_save[w] !== first_save[w])
          fail($sformatf("%s: state word %0d saved as %016h after an idle segment, %s %016h", label,
                         8 * slow + 4 + w, second_save[w], "first saved as", first_save[w]));
    end
    record_count++;
    total_splits += splits;
    how = "word for word, state words saved twice alike";
    if (RECORD_FIX) how = "against the invariants, one piece and one closing piece";
    $display("%s: %0d beats, %0d fields (%s by lane), %0d rows, %0d words checked %s, SPLITS %0d",
             label, beats, m.committed, fields_by_lane(m), last_check.rows.size(),
             record_words.size(), how, splits);
  endtask

  // Rows that repeat an earlier row's lane, index and stamp, and those of them after a younger row
  task automatic find_repeats(string label, output int repeats, output int late,
                              output int repeat_lane, output bit [31:0] repeat_stamp);
    bit [63:0] rows [$];
    repeats = 0;
    late = 0;
    repeat_lane = -1;
    repeat_stamp = 0;
    foreach (record_words[i])
      if (record_words[i].kind == KIND_ROW) rows.push_back(record_words[i].data);
    foreach (rows[i])
      for (int j = 0; j < i; j++)
        if (rows[j][63:32] == rows[i][63:32] && rows[j][30:24] == rows[i][30:24]) begin
          bit younger;
          bit [31:0] youngest;
          younger = 0;
          youngest = rows[i][63:32];
          for (int k = j + 1; k < i; k++)
            if (stamp_before(youngest, rows[k][63:32])) begin
              younger = 1;
              youngest = rows[k][63:32];
            end
          if (younger)
            $display("%s: row %0d %s repeats row %0d, after rows up to stamp %08h", label, i,
                     row_text(rows[i]), j, youngest);
          else
            $display("%s: row %0d %s repeats row %0d", label, i, row_text(rows[i]), j);
          repeats++;
          if (younger) late++;
          repeat_lane = rows[i][30:28];
          repeat_stamp = rows[i][63:32];
          break;
        end
  endtask

  // The same record decoded as one segment must differ, or the record missed the erratum
  function automatic void expect_erratum(ptb_record_model m, string label);
    ptb_record_model whole;
    if (RECORD_FIX) return;
    whole = stim.new_record();
    whole.cfg = m.cfg;
    whole.pred = m.pred;
    whole.default_keep = m.default_keep;
    whole.beat_stamp = m.beat_stamp;
    whole.beat_data = m.beat_data;
    whole.compute();
    if (whole.rows == m.rows)
      fail($sformatf("stimulus: %s gives the rows of one segment in steppings A and B", label));
  endfunction

  // Send a record with its own segment flags under the progress watchdog and check it.
  // In steppings A and B a stale restore moves a lane's bound back and commits a row after
  // younger ones, which the design's own assertions report as errors. They are switched off
  // for such a record and on again after its end word.
  task automatic run_flagged(ptb_record_model m, string label, bit stale = 0);
    if (stale && !RECORD_FIX) $assertoff;
    start_record(m, 1);
    send_flagged(m, 0, m.beat_stamp.size() - 1);
    progress_label = label;
    progress_armed = 1;
    wait_sent(100000);
    progress_armed = 0;
    finish_record(m, label, 0);
    if (stale && !RECORD_FIX) $asserton;
  endtask

  // A UART character on lane 0 opens at sample 1,000 and is open at the save after beat 126. It
  // ends among the beats outside the segment, while the other lanes give rows up to sample 2,700
  // in the same beats. The next first beat (sample 2,704) restores lane 0's saved words. Steppings
  // A and B then emit the character again under stamp 1,000 after the younger rows, with the idle
  // line from sample 2,704 as its later bits. The other lanes are idle at the save and at the
  // restore, so only lane 0 is stale.
  localparam int STALE_SAVE_BEAT = 126;
  localparam int STALE_RESTORE_BEAT = 338;
  localparam int STALE_BEATS = 460;

  task automatic test_stale_restore();
    ptb_record_model m;
    bit [31:0] first_stamp;
    int repeats;
    int late;
    int repeat_lane;
    bit [31:0] repeat_stamp;
    string label;
    label = "field saved open and ended outside the segment";
    m = stim.new_record();
    stim.mixed_lanes(m);
    stim.wave_reset(8 * STALE_BEATS, stim.idle_levels(m));
    void'(stim.uart_traffic(m.cfg[0], 16, 900, 12, 0, 0));
    void'(stim.uart_char(m.cfg[0], 1000, 16'($urandom_range(255))));
    void'(stim.uart_traffic(m.cfg[0], 2950, 8 * STALE_BEATS, 12, 0, 0));
    for (int l = 1; l < LANES; l++) begin
      stim.mixed_lane_traffic(m.cfg[l], 16, 960, 12);
      stim.mixed_lane_traffic(m.cfg[l], 1100, 2696, 12);
      stim.mixed_lane_traffic(m.cfg[l], 2760, 8 * STALE_BEATS, 12);
    end
    stim.load_beats(m, stamp_written);
    m.set_segments('{0, STALE_RESTORE_BEAT}, '{STALE_SAVE_BEAT, STALE_BEATS - 1});
    first_stamp = stamp_written;
    run_flagged(m, label, 1);
    expect_erratum(m, label);
    find_repeats(label, repeats, late, repeat_lane, repeat_stamp);
    if (RECORD_FIX) begin
      if (repeats != 0) fail($sformatf("%s: %0d rows repeated", label, repeats));
    end else if (repeats != 1 || late != 1 || repeat_lane != 0 || repeat_stamp != first_stamp + 1000) begin
      fail($sformatf("%s: %0d rows repeated (%0d after younger rows), the last on lane %0d at %08h, %s",
                     label, repeats, late, repeat_lane, repeat_stamp,
                     "expected lane 0's character at 1000 once"));
    end
  endtask

  // First beats that follow a beat without rec_last: at beat a no save has run since the flush,
  // and at beat c the last save is that after beat b, which lies before beats that ended and
  // opened fields. Steppings A and B idle every lane at a and load the save of b at c. With the
  // fix the record decodes as one segment. Each of the three beats leaves every lane inside a field.
  task automatic test_unsaved_segments();
    ptb_record_model m;
    int ends [$];
    int repeats;
    int late;
    int repeat_lane;
    bit [31:0] repeat_stamp;
    string label;
    int tries;
    tries = 0;

    // a restored state can end two fields in one beat, which the model does not follow
    do begin
      m = stim.new_record();
      stim.mixed_lanes(m);
      stim.mixed_traffic(m, 8 * 900, 12);
      stim.load_beats(m, stamp_written);
      m.compute();
      stim.pick_segments(m, 3, ends);
      if (ends.size() != 4) fail("stimulus: too few beats inside fields");
      m.set_segments('{0, ends[0] + 1, ends[1] + 1, ends[2] + 1}, '{ends[1], ends[3]});
    end while (draw_again(m, tries));
    label = $sformatf("segments started after beats %0d and %0d without rec_last", ends[0], ends[2]);
    run_flagged(m, label, 1);
    expect_erratum(m, label);
    find_repeats(label, repeats, late, repeat_lane, repeat_stamp);
    if (RECORD_FIX && repeats != 0) fail($sformatf("%s: %0d rows repeated", label, repeats));
  endtask

  // Wait for a beat to be held PROGRESS_LIMIT cycles, which steppings A and B must show
  task automatic expect_hang(string label, output int waiting);
    int waited;
    waited = 0;
    while (held_cycles < PROGRESS_LIMIT) begin
      @(negedge clk);
      waited++;
      if (send_queue.size() == 0)
        fail($sformatf("%s: every beat was taken, so the record input did not hang", label));
      if (waited > 200000) fail($sformatf("%s: no beat waits at the record input", label));
    end
    waiting = accept_cycle.size() - record_accept_base;
  endtask

  // Beats from one of a record on, with stamps from first_stamp
  function automatic ptb_record_model copy_beats(ptb_record_model m, int from, bit [31:0] first_stamp);
    ptb_record_model copy;
    copy = stim.new_record();
    for (int b = from; b < m.beat_stamp.size(); b++)
      copy.add_beat(first_stamp + 32'(8 * (b - from)), m.beat_data[b]);
    return copy;
  endfunction

  // The last outside record with three more fast fields, so the buffer fills while a beat outside
  // the segment waits. With the fix a split relieves the stall outside the segment. Steppings A and
  // B hang there. A flush must leave them hung, and a core reset with the held beat offered again
  // lets the lanes take it outside a segment with their reset set-up. The recovery is a core reset
  // with the held beat dropped, the registers written again with the layouts left in the
  // descriptor SRAM, and the record sent again. Sent with the same flags it hangs again, so it is
  // last sent with every beat inside a segment.
  task automatic test_outside_hang();
    ptb_record_model m;
    ptb_record_model rest;
    ptb_record_model again;
    string label;
    int slow;
    int outside_end;
    int beats;
    int waiting;
    int waiting_again;
    int firsts [$];
    int accepted;
    int ended;
    bit [31:0] status;
    bit [31:0] ctrl;
    bit [31:0] splits;
    slow = outside_slow_lane();
    outside_end = OUTSIDE_EDGE_BEAT + OUTSIDE_FAST_FIELDS + 3;
    beats = outside_end + 1 + OUTSIDE_SECOND_BEATS;
    label = $sformatf("full buffer behind a beat outside a segment, lane %0d open", slow);
    m = outside_record(OUTSIDE_FAST_FIELDS + 3);
    start_record(m, 1);
    send_flagged(m, 0, beats - 1);

    if (RECORD_FIX) begin
      progress_label = label;
      progress_armed = 1;
      wait_sent(100000);
      progress_armed = 0;
      flush_record(20000);
      collect_record();
      reg_read(REG_SPLITS, splits);
      check_outside_split(m, label, splits);
      record_count++;
      total_splits += splits;
      $display("%s: %0d beats, %0d fields (%s by lane), %0d rows, %0d words checked %s, SPLITS %0d",
               label, beats, m.committed, fields_by_lane(m), last_check.rows.size(),
               record_words.size(), "against the invariants, one piece and one closing piece", splits);
      return;
    end

    // the hang, outside a segment with no split
    expect_hang(label, waiting);
    reg_read(REG_STATUS, status);
    reg_read(REG_SPLITS, splits);
    $display("%s: beat %0d held %0d cycles, STATUS %08h, SPLITS %0d", label, waiting, held_cycles,
             status, splits);
    // the skid buffer may hold the next first beat, whose restore has not started
    if (waiting <= OUTSIDE_FIRST_END || waiting > outside_end + 3)
      fail($sformatf("%s: beat %0d hangs, not near the beats outside the segment", label, waiting));
    if (status[0] || status[1] || status[3] || status[2] !== STEPPING_B || splits != 0)
      fail($sformatf("%s: STATUS %08h and SPLITS %0d in the hang", label, status, splits));

    // a flush leaves the hang
    accepted = accept_cycle.size();
    reg_write(REG_CTRL, 32'h3);
    wait_cycles(2 * PROGRESS_LIMIT);
    reg_read(REG_CTRL, ctrl);
    reg_read(REG_STATUS, status);
    ended = 0;
    for (int i = record_base; i < observed.size(); i++)
      if (observed[i].kind == KIND_END) ended++;
    $display("%s: CTRL %08h, STATUS %08h %0d cycles after the flush was written", label, ctrl,
             status, 2 * PROGRESS_LIMIT);
    if (!ctrl[1] || !status[0] || ended != 0 || accept_cycle.size() != accepted)
      fail($sformatf("%s: the flush ended the hang (CTRL %08h, STATUS %08h, %0d end words)", label,
                     ctrl, status, ended));

    // a core reset with the held beat offered again: it is taken outside a segment, with the
    // lanes off until the next first beat copies their set-up
    $display("%s: core reset with beat %0d offered again", label, waiting);
    core_reset(8, 1);
    rest = copy_beats(m, waiting, 0);
    firsts.delete();
    if (waiting <= outside_end) begin
      firsts.push_back(outside_end + 1 - waiting);
      foreach (m.cfg[l]) rest.change_setup(outside_end + 1 - waiting, l, m.cfg[l].copy());
    end
    rest.set_segments(firsts, '{beats - 1 - waiting});
    configure(m);
    accepted = accept_cycle.size();
    start_record(rest, 0);
    for (int waited = 0; accept_cycle.size() == accepted; waited++) begin
      @(negedge clk);
      if (waited > 10000) fail($sformatf("%s: beat %0d offered again is never taken", label, waiting));
    end
    wait_cycles(100);
    reg_read(REG_STATUS, status);
    $display("%s: beat %0d taken after the core reset, STATUS %08h", label, waiting, status);
    if (status[1] || status[3])
      fail($sformatf("%s: STATUS %08h after the beat offered again was taken", label, status));
    send_flagged(rest, 1, rest.beat_stamp.size() - 1);
    progress_label = label;
    progress_armed = 1;
    wait_sent(100000);
    progress_armed = 0;
    finish_record(rest, $sformatf("beats %0d on after a core reset, the first without rec_first",
                                  waiting), 0);

    // a new hang, the recovery, and the record sent again with the same flags
    again = copy_beats(m, 0, 0);
    again.cfg = m.cfg;
    again.set_segments('{0, outside_end + 1}, '{OUTSIDE_FIRST_END, beats - 1});
    start_record(again, 0);
    send_flagged(again, 0, beats - 1);
    expect_hang(label, waiting_again);
    if (waiting_again != waiting)
      fail($sformatf("%s: beat %0d hangs in the record sent again, beat %0d before", label,
                     waiting_again, waiting));
    $display("%s: core reset with the held beat dropped, registers written again", label);
    core_reset(8);
    configure(again, 0);
    start_record(again, 0);
    send_flagged(again, 0, beats - 1);
    expect_hang(label, waiting_again);
    if (waiting_again != waiting)
      fail($sformatf("%s: beat %0d hangs after the recovery, beat %0d before", label, waiting_again,
                     waiting));
    $display("%s: sent again after the recovery with the same flags, beat %0d hangs again", label,
             waiting_again);

    // the recovery, and the record sent again with every beat inside a segment
    core_reset(8);
    again = copy_beats(m, 0, 0);
    again.cfg = m.cfg;
    again.set_segments('{0, OUTSIDE_FIRST_END + 1, outside_end + 1},
                       '{OUTSIDE_FIRST_END, outside_end, beats - 1});
    configure(again, 0);
    start_record(again, 0);
    send_flagged(again, 0, beats - 1);
    progress_label = label;
    progress_armed = 1;
    wait_sent(100000);
    progress_armed = 0;
    finish_record(again, "record sent again after the recovery, every beat inside a segment", 1);
    reg_read(REG_SPLITS, splits);
    if (last_check.pieces != splits || splits == 0)
      fail($sformatf("%s sent again: SPLITS %0d, %0d pieces", label, splits, last_check.pieces));
  endtask

  // Random tbl_ready and rec_valid gaps
  task automatic test_backpressure();
    ptb_record_model m;
    int ends [$];
    int ready [2] = '{55, 25};
    for (int r = 0; r < 2; r++) begin
      m = stim.new_record();
      stim.mixed_lanes(m);
      stim.mixed_traffic(m, 8 * 1200, 20);
      stim.load_beats(m, stamp_written);
      m.compute();
      stim.pick_segments(m, 3, ends);
      ready_pct = ready[r];
      valid_pct = 60;
      run_record(m, ends, $sformatf("backpressure, tbl_ready %0d%%, rec_valid 60%%", ready[r]), 1);
    end
    valid_pct = 100;

    // lanes shifted against each other, every prefetch FIFO full behind a slow table output
    for (int r = 0; r < 4; r++) begin
      int offsets [$];
      int steps [11] = '{1, 2, 4, 8, 16, 17, 24, 31, 32, 48, 0};
      string pattern;
      m = stim.new_record();
      // lanes 1 and 2 off in the second record
      stim.offset_lanes(m, r == 1 ? stim.all_lanes() & ~6'b000110 : stim.all_lanes());
      for (int k = 0; k < 6; k++) begin
        int chunk;
        chunk = 6 * r + k;
        offsets.push_back(0);
        offsets.push_back($urandom_range(32) - 16);
        offsets.push_back($urandom_range(32) - 16);
        offsets.push_back(chunk % 2 ? -steps[(chunk / 2) % 11] : steps[(chunk / 2) % 11]);
        // lanes 4 and 5 take the step the other way and a random offset
        if (LANES > 4) offsets.push_back(chunk % 2 ? steps[(chunk / 2) % 11] : -steps[(chunk / 2) % 11]);
        if (LANES > 5) offsets.push_back($urandom_range(96) - 48);
      end
      stim.offset_traffic(m, offsets, 30, ends);
      stim.load_beats(m, stamp_written);
      ready_pct = r % 2 ? 50 : 25;
      ready_low_run = r >= 2 ? 4 * r : 0;
      if (ready_low_run > 0) pattern = $sformatf("low for up to %0d cycles", ready_low_run);
      else pattern = $sformatf("ready %0d%%", ready_pct);

      // STAMP moved on by 2^24 between segments, so stamp bit 24 toggles in the output buffer
      for (int i = 0; i < ends.size() - 1; i++)
        for (int b = ends[i] + 1; b < m.beat_stamp.size(); b++) m.beat_stamp[b] += 32'h0100_0000;
      start_record(m, 1);
      for (int i = 0; i < ends.size(); i++) begin
        send_beats(m, i == 0 ? 0 : ends[i - 1] + 1, ends[i], ends);
        wait_sent(100000);
        if (i < ends.size() - 1) begin
          stamp_written = m.beat_stamp[ends[i] + 1];
          reg_write(REG_STAMP, stamp_written);
        end
      end
      finish_record(m, {"lanes offset by up to 48 samples, STAMP steps of 2^24, table output ",
                        pattern}, 0);
    end
    ready_low_run = 0;
    ready_pct = 100;
  endtask

  // Resets in traffic and in register accesses
  task automatic test_resets();
    ptb_record_model m;
    int ends [$];
    bit [31:0] value;
    int whole_old;
    int whole_new;

    // core reset in mid-traffic
    m = stim.new_record();
    stim.mixed_lanes(m);
    stim.mixed_traffic(m, 8 * 800, 12);
    stim.load_beats(m, stamp_written);
    stim.one_segment(m, ends);
    start_record(m, 1);
    send_beats(m, 0, m.beat_stamp.size() - 1, ends);
    wait_cycles(400);
    $display("core reset with %0d beats still to send", send_queue.size());
    core_reset(5);

    // access at once after the core reset
    reg_expect(REG_ID, ID_VALUE, "first read after core reset");
    reg_write(REG_PRED + 10'd1, 32'h0012_3456);
    reg_expect(REG_PRED + 10'd1, 32'h0012_3456, "write after core reset");

    // request raised during a core reset, then one in progress when the reset asserts
    for (int k = 0; k < 2; k++) begin
      bit [31:0] written;
      written = 32'h000a_bcd0 + 32'(k);
      if (k == 0) begin
        #3.3;
        judging = 0;
        rst_n = 0;
        raise_request(1, REG_PRED + 10'd5, written);
        repeat (6) @(posedge reg_clk);
      end else begin
        raise_request(1, REG_PRED + 10'd5, written);
        @(posedge reg_clk);
        #3.3;
        judging = 0;
        rst_n = 0;
        repeat (4) @(posedge reg_clk);
      end
      if (reg_ack !== 1'b0) fail("reg_ack high during the core reset");
      @(posedge reg_clk);
      #1.7;
      rst_n = 1;
      finish_request(value);
      wait_cycles(2);
      judging = 1;
      stamp_written = 0;
      reg_expect(REG_PRED + 10'd5, written, "write held through the core reset");
    end

    // register reset alone during traffic and accesses
    m = stim.new_record();
    stim.mixed_lanes(m);
    stim.mixed_traffic(m, 8 * 900, 12);
    stim.load_beats(m, stamp_written);
    stim.pick_segments(m, 2, ends);
    start_record(m, 1);
    send_beats(m, 0, m.beat_stamp.size() - 1, ends);
    for (int i = 0; i < 6; i++) begin
      reg_write(REG_PRED + 10'd30, 32'h0001_1111);
      @(negedge reg_clk);
      reg_we = 1;
      reg_addr = REG_PRED + 10'd30;
      reg_wdata = 32'h001e_eeee;
      reg_req = 1;
      #(7.0 + 9.3 * i);
      rst_reg_n = 0;
      #0.5;
      if (reg_ack !== 1'b0) fail("reg_ack stays high in the register reset");
      reg_req = 0;
      repeat (3) @(negedge reg_clk);
      rst_reg_n = 1;
      reg_read(REG_PRED + 10'd30, value);
      if (value != 32'h0001_1111 && value != 32'h001e_eeee)
        fail($sformatf("register written in part: %08h", value));
    end
    finish_record(m, "record through register resets", 0);

    // first access at the first edge after the register reset
    @(negedge reg_clk);
    rst_reg_n = 0;
    repeat (2) @(negedge reg_clk);
    // release 1 ns before an edge, so the request rises at the first edge the rule allows
    @(posedge reg_clk);
    #19;
    rst_reg_n = 1;
    reg_expect(REG_ID, ID_VALUE, "first read after register reset");

    // descriptor writes cut by a register reset at every phase
    whole_old = 0;
    whole_new = 0;
    for (int i = 0; i < 40; i++) begin
      bit [63:0] old_word;
      bit [63:0] new_word;
      bit [63:0] read_back;
      int address;
      address = 48 + i;
      old_word = {32'h1111_0000 + 32'(i), 32'h2222_0000 + 32'(i)};
      new_word = {32'h9999_0000 + 32'(i), 32'hcccc_0000 + 32'(i)};
      desc_write(address, old_word);
      reg_write(REG_DESC_WLO, new_word[31:0]);
      reg_write(REG_DESC_WHI, new_word[63:32]);
      @(negedge reg_clk);
      reg_we = 1;
      reg_addr = REG_DESC_CMD;
      reg_wdata = 1;
      reg_req = 1;
      #(3.1 * i + 0.4);
      rst_reg_n = 0;
      #0.5;
      if (reg_ack !== 1'b0) fail("reg_ack stays high in the register reset");
      reg_req = 0;
      repeat (3) @(negedge reg_clk);
      rst_reg_n = 1;
      desc_read(address, read_back);
      if (read_back == old_word) whole_old++;
      else if (read_back == new_word) whole_new++;
      else fail($sformatf("descriptor word %0d written in part: %016h", address, read_back));
    end
    $display("descriptor writes cut by register reset: %0d not done, %0d done, none in part",
             whole_old, whole_new);
    if (whole_old == 0 || whole_new == 0) fail("the reset sweep missed one of the outcomes");

    reset_release_timing();

    // a clean record after all resets
    m = stim.new_record();
    stim.mixed_lanes(m);
    stim.mixed_traffic(m, 8 * 500, 16);
    stim.load_beats(m, stamp_written);
    stim.one_segment(m, ends);
    run_record(m, ends, "record after resets");
  endtask

  // A CTRL write held through the core reset may only be performed once rst_n has been
  // released for three clk cycles, so rec_ready, a register, cannot rise before the fourth edge
  task automatic reset_release_timing();
    bit [31:0] value;
    int edges;
    for (int k = 0; k < 3; k++) begin
      judging = 0;
      @(posedge clk);
      #(period_ns * (0.15 + 0.3 * k));
      rst_n = 0;
      raise_request(1, REG_CTRL, 1);
      repeat (5 + k) @(posedge reg_clk);
      if (rec_ready !== 1'b0) fail("rec_ready high during the core reset");
      @(posedge clk);
      #(period_ns * (0.15 + 0.3 * k));
      rst_n = 1;
      edges = 0;
      do begin
        @(posedge clk);
        #0.1;
        edges++;
        if (edges > 200) fail("the write held through the core reset never enabled the input");
      end while (rec_ready !== 1'b1);
      $display("write held through the core reset: rec_ready high at clk edge %0d after release",
               edges);
      if (edges < 4) fail($sformatf("rec_ready high %0d clk edges after the core reset", edges));
      finish_request(value);
      reg_write(REG_CTRL, 0);
      stamp_written = 0;
      observed.delete();
      observed_cycle.delete();
      judging = 1;
    end
  endtask

  task automatic check_split_count(ptb_record_model m, string label, int slow = 0, int fast = 1);
    bit [31:0] splits;
    int low;
    int high;
    stim.split_range(m, low, high, slow, fast);
    reg_read(REG_SPLITS, splits);
    $display("%s: %0d splits, ratio rule allows %0d to %0d", label, splits, low, high);
    if (splits < low || splits > high)
      fail($sformatf("%s: %0d splits outside %0d to %0d", label, splits, low, high));
  endtask

  task automatic test_split();
    ptb_record_model m;
    int ends [$];
    int t;

    // three characters of about 700 fast fields each, segment ends inside them
    m = stim.new_record();
    stim.split_lanes(m, 600, 7);
    stim.wave_reset(8 * 2400, stim.idle_levels(m));
    stim.fast_spi(m, 8 * 2400);
    t = 200;
    for (int c = 0; c < 3; c++) t = stim.uart_char(m.cfg[0], t, 16'($urandom_range(255))) + 150;
    stim.load_beats(m, stamp_written);
    ends = '{700, 1200, 1800, 2399};
    run_record(m, ends, "split record, ends inside characters", 1);
    check_split_count(m, "split record");
    if (last_check.tails != 3) fail($sformatf("%0d split tails, expected 3", last_check.tails));

    // a 2,400 baud start bit, validated after many beats, then a rejected candidate
    m = stim.new_record();
    stim.split_lanes(m, 4167, 4);
    stim.wave_reset(8 * 4000, stim.idle_levels(m));
    stim.fast_spi(m, 8 * 4000);
    t = stim.uart_char(m.cfg[0], 100, 16'h15);
    stim.put(0, t + 200, t + 1800, 0);
    stim.load_beats(m, stamp_written);
    ends = '{1500, 3999};
    run_record(m, ends, "very slow start bit", 1);
    check_split_count(m, "very slow start bit");

    // a rejected candidate held long enough to be split
    m = stim.new_record();
    stim.split_lanes(m, 8000, 7);
    stim.wave_reset(8 * 900, stim.idle_levels(m));
    stim.fast_spi(m, 8 * 900);
    stim.put(0, 300, 3500, 0);
    stim.load_beats(m, stamp_written);
    stim.one_segment(m, ends);
    run_record(m, ends, "rejected candidate", 1);
    if (last_check.ghost_pieces != 1) fail("closing piece of the split candidate missing");
  endtask

  // STALL_SEEN as STATUS[2] reads it: stepping B's flag, and 0 in stepping A whatever happened
  task automatic expect_stall_seen(bit seen, string what);
    bit [31:0] value;
    reg_read(REG_STATUS, value);
    $display("full buffers: %s: STATUS %08h", what, value);
    if (value[2] !== (STEPPING_B && seen))
      fail($sformatf("%s: STALL_SEEN reads %0d, expected %0d", what, value[2], STEPPING_B && seen));
  endtask

  task automatic wait_accepted(int beats, string what);
    int waited;
    waited = 0;
    while (accept_cycle.size() - record_accept_base < beats) begin
      @(negedge clk);
      waited++;
      if (waited > 200000) fail($sformatf("%s: beat %0d never taken", what, beats));
    end
  endtask

  // A full reorder buffer on each lane in turn. A slow UART character on the lane below is split
  // while the fast lane's buffer is full, and only its pieces are split. STALL_SEEN is set by the
  // stall and cleared by writing 1 once the backlog has drained. Then the table output is held
  // until the fast lane's buffer stalls the input again, and a clearing write made while that
  // stall goes on leaves STALL_SEEN set.
  task automatic test_full_lanes();
    // earlier splits may have set the flag
    reg_write(REG_STATUS, 32'h4);
    for (int fast = 0; fast < LANES; fast++) begin
      ptb_record_model m;
      int ends [$];
      int slow;
      int slow_tails;
      string label;
      slow = (fast + LANES - 1) % LANES;
      label = $sformatf("full buffer on lane %0d, lane %0d split", fast, slow);
      m = stim.new_record();
      stim.full_lane_record(m, slow, fast);
      stim.load_beats(m, stamp_written);
      stim.one_segment(m, ends);
      expect_stall_seen(0, {label, ": before the record"});
      ready_pct = 100;
      start_record(m, 1);
      send_beats(m, 0, m.beat_stamp.size() - 1, ends);

      // the split stalls are over and the fast lane's backlog has drained in its pause
      wait_accepted(980, label);
      expect_stall_seen(1, {label, ": after the split"});
      reg_write(REG_STATUS, 32'h4);
      expect_stall_seen(0, {label, ": after writing 1 to STALL_SEEN"});

      // hold the table output until the fast lane's buffer stalls the input
      ready_pct = 0;
      wait_buffers_full(label);
      reg_write(REG_STATUS, 32'h4);
      if (held_cycles < 200) fail({label, ": the stall ended during the clearing write"});
      expect_stall_seen(1, {label, ": clearing write during a stall"});
      ready_pct = 100;
      finish_record(m, label, 1);
      check_split_count(m, label, slow, fast);
      slow_tails = 0;
      foreach (last_check.rows[i]) begin
        bit [63:0] row;
        row = last_check.rows[i];
        if (row[21] && row[30:28] != 3'(slow))
          fail($sformatf("%s: piece %s on a lane that was not split", label, row_text(row)));
        if (row[31] && row[30:28] == 3'(slow)) slow_tails++;
      end
      if (slow_tails != 1) fail($sformatf("%s: %0d split tails on lane %0d", label, slow_tails, slow));
      expect_stall_seen(1, {label, ": after the record"});
      reg_write(REG_STATUS, 32'h4);
      expect_stall_seen(0, {label, ": cleared after the record"});
    end
  endtask

  // Start validation beside fast SPI fields
  task automatic test_bound();
    ptb_record_model m;
    int ends [$];
    for (int r = 0; r < 2; r++) begin
      int t;
      m = stim.new_record();
      stim.set_uart(m, 0, 0, 64);
      stim.set_spi(m, 1, 1, 2, 3);
      m.cfg[1].desc[0] = descriptor(1, 0, 0, 1, 0);
      stim.set_uart(m, 2, 4, 40, 7, 2);
      stim.set_spi(m, 3, 5, 6, 7);
      m.cfg[3].desc[0] = descriptor(2, 1, 0, 1, 0);
      // at five and six lanes: UART at 48 samples a bit with odd parity, SPI fields of 3 bits
      if (LANES > 4) stim.set_uart(m, 4, 8, 48, 7, 2);
      if (LANES > 5) begin
        stim.set_spi(m, 5, 9, 10, 11);
        m.cfg[5].desc[0] = descriptor(3, 0, 0, 1, 0);
      end
      stim.wave_reset(8 * 900, stim.idle_levels(m));
      stim.fast_spi(m, 8 * 900);
      void'(stim.spi_traffic(m.cfg[3], 16, 8 * 900, 4, 0, 4));
      if (LANES > 5) void'(stim.spi_traffic(m.cfg[5], 16, 8 * 900, 5, 0, 4));
      // falling edges on the fast lane's bit samples, and between them
      t = 20 + 8 * $urandom_range(4);
      while (t + stim.uart_length(m.cfg[0]) < 8 * 900) begin
        t = stim.uart_char(m.cfg[0], t, 16'($urandom)) + 8 * $urandom_range(3);
        if ($urandom_range(1)) t = t - (t % 8) + 12;
        if ($urandom_range(99) < 20) begin
          stim.put(0, t, t + 20, 0);
          t += 96;
        end
      end
      t = 12 + 8 * $urandom_range(2);
      while (t + stim.uart_length(m.cfg[2]) + 8 < 8 * 900) begin
        t = stim.uart_char(m.cfg[2], t, 16'($urandom)) + $urandom_range(16);
        if ($urandom_range(1)) t = t - (t % 8) + 12;
      end
      // lane 4's start edges on the fast lane's bit samples and between them, some rejected
      t = 28 + 8 * $urandom_range(2);
      while (LANES > 4 && t + stim.uart_length(m.cfg[4]) + 8 < 8 * 900) begin
        t = stim.uart_char(m.cfg[4], t, 16'($urandom)) + $urandom_range(24);
        if ($urandom_range(1)) t = t - (t % 8) + 12;
        if ($urandom_range(99) < 20) begin
          stim.put(8, t, t + 12, 0);
          t += 72;
        end
      end
      stim.load_beats(m, stamp_written);
      stim.pick_segments(m, 2, ends);
      run_record(m, ends, $sformatf("bound record %0d", r));
    end

    // a start edge just after the check that rejects a glitch, every lane at every bit period
    for (int turn = 0; turn < 8; turn++) begin
      int longest;
      m = stim.new_record();
      stim.retry_lanes(m, turn);
      longest = 0;
      for (int l = 0; l < LANES; l++)
        if (stim.uart_length(m.cfg[l]) > longest) longest = stim.uart_length(m.cfg[l]);
      stim.wave_reset(72 * (longest + 40) + 64, stim.idle_levels(m));
      for (int l = 0; l < LANES; l++) void'(stim.uart_retry_traffic(m.cfg[l], 8, stim.wave.size()));
      stim.load_beats(m, stamp_written);
      stim.pick_segments(m, 1, ends);
      run_record(m, ends, $sformatf("UART retries after rejected glitches, lane 0 at %0d samples a bit",
                                    m.cfg[0].bit_period));
    end
  endtask

  // STAMP jump by 2^30 while an I2C byte holds SCL low
  task automatic test_ageout();
    ptb_record_model m;
    int ends [$];
    bit bits [$];
    int t;
    bit [31:0] jump;
    int cut;

    m = stim.new_record();
    stim.set_spi(m, 1, 1, 2, 3);
    stim.set_i2c(m, 2, 4, 5);
    stim.wave_reset(8 * 1000, stim.idle_levels(m));
    void'(stim.spi_traffic(m.cfg[1], 16, 8 * 380, 4, 0, 20));
    void'(stim.i2c_traffic(m.cfg[2], 16, 8 * 300, 5, 20));
    // a byte stopped after five bits with SCL low across the segment end
    t = 8 * 320;
    stim.push_bits(bits, 21'h1b5, 9, 1);
    t = stim.i2c_frame(m.cfg[2], t, 5, bits);
    cut = 8 * 320 + 5 + 2 * 5 * 5;
    stim.put(4, cut, 8 * 440, 0);
    stim.put(5, cut, 8 * 440, 0);
    stim.put(4, 8 * 440, 8 * 1000, 1);
    stim.put(5, 8 * 441, 8 * 1000, 1);
    void'(stim.spi_traffic(m.cfg[1], 8 * 420, 8 * 1000, 4, 0, 20));
    void'(stim.i2c_traffic(m.cfg[2], 8 * 450, 8 * 1000, 5, 20));
    jump = stamp_written + 8 * 400 + 32'h4000_0000;
    stim.load_beats(m, stamp_written, 400, jump);
    ends = '{399, 999};
    m.compute();
    if (m.lanes[2].fields.size() == 0) fail("stimulus: no I2C field");

    start_record(m, 1);
    send_beats(m, 0, 399, ends);
    wait_sent(100000);
    wait_cycles(100);
    reg_write(REG_STAMP, jump);
    stamp_written = jump;
    send_beats(m, 400, 999, ends);
    finish_record(m, "stamp jump by 2^30 inside an I2C byte", 0);
    begin
      int aged;
      aged = 0;
      for (int i = 0; i < m.lanes[2].fields.size(); i++) begin
        ptb_field f;
        f = m.lanes[2].fields[i];
        if (f.end_stamp == jump) aged++;
      end
      if (aged != 1) fail("stimulus: the jump ends no I2C field");
    end

    // the next record restarts at the written stamp; STAMP is written again before its flush
    m = stim.new_record();
    stim.mixed_lanes(m);
    stim.mixed_traffic(m, 8 * 300, 16);
    stim.load_beats(m, stamp_written);
    stim.one_segment(m, ends);
    start_record(m, 1);
    send_beats(m, 0, m.beat_stamp.size() - 1, ends);
    wait_sent(100000);
    wait_cycles(100);
    reg_write(REG_STAMP, 32'hffff_fc00);
    stamp_written = 32'hffff_fc00;
    finish_record(m, "record after the jump starts at STAMP", 0);

    // stamps that wrap through zero
    m = stim.new_record();
    stim.mixed_lanes(m);
    stim.mixed_traffic(m, 8 * 400, 16);
    stim.load_beats(m, stamp_written);
    stim.pick_segments(m, 1, ends);
    run_record(m, ends, "record across stamp wrap");
  endtask

  // A field opened one sample before the last, beside an idle lane
  task automatic test_flushend();
    ptb_record_model m;
    int ends [$];
    int samples;
    string what;
    samples = 8 * 200;
    for (int r = 0; r < 4; r++) begin
      m = stim.new_record();
      stim.set_uart(m, 0, 0, 16);
      stim.set_spi(m, 1, 1, 2, 3);
      stim.set_i2c(m, 2, 4, 5);
      stim.wave_reset(samples, stim.idle_levels(m));
      if (r < 3) begin
        void'(stim.spi_traffic(m.cfg[1], 16, samples - 80, 4, 0, 12));
        void'(stim.i2c_traffic(m.cfg[2], 16, samples - 80, 4, 12));
      end
      case (r)
        0: stim.put(1, samples - 2, samples, 0);
        1: stim.put(5, samples - 2, samples, 0);
        2: stim.put(0, samples - 2, samples, 0);
        default: ;
      endcase
      stim.load_beats(m, stamp_written);
      stim.one_segment(m, ends);
      what = "nothing";
      if (r == 0) what = "an SPI frame";
      if (r == 1) what = "an I2C START";
      if (r == 2) what = "a UART start bit";
      run_record(m, ends, {"flush with ", what, " opened at the second last sample"});
    end
  endtask

  task automatic test_filtersplit();
    ptb_record_model m;
    int ends [$];
    bit [63:0] split_rows [$];
    bit [63:0] quiet_rows [$];
    bit [7:0] values [$];

    values = '{8'h55, 8'h55, 8'h55};
    m = stim.new_record();
    stim.filter_bytes(m, 1, values);
    stim.keep_55(m);
    stim.load_beats(m, stamp_written);
    stim.pick_segments(m, 2, ends);
    run_record(m, ends, "0x55 bytes split by a fast lane, keep 0x55", 1);
    if (last_check.tails == 0) fail("no byte was split");
    stim.merge_pieces(last_check.rows, split_rows);

    m = stim.new_record();
    stim.filter_bytes(m, 0, values);
    stim.keep_55(m);
    stim.load_beats(m, stamp_written);
    stim.one_segment(m, ends);
    run_record(m, ends, "0x55 bytes with the fast lane idle");
    quiet_rows = last_check.rows;
    if (split_rows.size() != quiet_rows.size() || quiet_rows.size() != 3)
      fail($sformatf("%0d merged rows, %0d with the fast lane idle", split_rows.size(),
                     quiet_rows.size()));
    foreach (quiet_rows[i])
      if (split_rows[i][31:0] != quiet_rows[i][31:0] ||
          split_rows[i][63:32] - quiet_rows[i][63:32] != 0)
        fail($sformatf("merged %s differs from %s", row_text(split_rows[i]),
                       row_text(quiet_rows[i])));
    $display("merged pieces equal the bytes decoded with the fast lane idle");

    // other bytes: pieces pass on selects, the tail fails on value
    values = '{8'h54, 8'h55, 8'haa};
    m = stim.new_record();
    stim.filter_bytes(m, 1, values);
    stim.keep_55(m);
    stim.load_beats(m, stamp_written);
    stim.one_segment(m, ends);
    run_record(m, ends, "0x54, 0x55 and 0xaa split, keep 0x55", 1);

    // a drop on value 0 removes every piece and keeps the tails
    m = stim.new_record();
    stim.filter_bytes(m, 1, values);
    m.pred[0].enable = 1;
    m.pred[0].keep = 0;
    m.pred[0].lanes = 6'b000001;
    m.pred[0].fields = 16'h0001;
    m.pred[0].a = 21'h1fffff;
    m.pred[0].b = 0;
    stim.load_beats(m, stamp_written);
    stim.one_segment(m, ends);
    run_record(m, ends, "split bytes, drop value 0", 1);
    if (last_check.pieces != 0 || last_check.tails == 0)
      fail("pieces passed a drop predicate on their lane and field");

    // a single 0 walked through every predicate's LANES and FIELDS, mask windows across the value,
    // the later fields moved from descriptors 1 to 3 up to 13 to 15
    for (int step = 0; step < 16; step++) begin
      int shift;
      int first;
      shift = step * 18 / 15;
      first = 1 + step * 12 / 15;
      m = stim.new_record();
      stim.class_frames(m, shift, first);
      stim.class_predicates(m, step, shift, first);
      stim.load_beats(m, stamp_written);
      stim.one_segment(m, ends);
      run_record(m, ends, $sformatf("predicate walk %0d, class in value bits %0d to %0d, fields 0 and %0d to %0d",
                                    step, shift, shift + 2, first, first + 2));
    end

    // ranges bounded by decoded values
    for (int r = 0; r < 2; r++) begin
      m = stim.new_record();
      stim.class_frames(m, 9 * r);
      stim.load_beats(m, stamp_written);
      m.compute();
      stim.bound_predicates(m);
      stim.one_segment(m, ends);
      run_record(m, ends, $sformatf("range predicates on decoded values, record %0d", r));
    end
  endtask

  // Count error-flagged fields kept against the predicates, and clean fields kept and dropped.
  // With demand set, the record must hold both error kinds on at least two lanes.
  function automatic void report_bypass(ptb_record_model m, string label, bit demand,
                                        output int bypassed, output int dropped, output int kept);
    int framing [LANES];
    int crc [LANES];
    int lanes_seen;
    int framing_total;
    int crc_total;
    string text;
    bypassed = 0;
    dropped = 0;
    kept = 0;
    foreach (framing[l]) begin
      framing[l] = 0;
      crc[l] = 0;
    end
    foreach (m.merged[i]) begin
      ptb_field f;
      f = m.merged[i];
      if ((f.ferr || f.cerr) && !m.predicate_keep(f, 0)) begin
        bypassed++;
        if (f.ferr) framing[f.lane]++;
        if (f.cerr) crc[f.lane]++;
      end else if (!f.ferr && !f.cerr) begin
        if (f.keep_whole) kept++;
        else dropped++;
      end
    end

    lanes_seen = 0;
    framing_total = 0;
    crc_total = 0;
    text = "";
    foreach (framing[l]) begin
      if (framing[l] + crc[l] > 0) lanes_seen++;
      framing_total += framing[l];
      crc_total += crc[l];
      text = {text, $sformatf(", lane %0d %0d framing %0d CRC", l, framing[l], crc[l])};
    end
    $display("%s: %0d error-flagged fields kept against the predicates%s", label, bypassed, text);
    $display("%s: clean fields %0d kept, %0d dropped", label, kept, dropped);
    if (demand && (framing_total == 0 || crc_total == 0 || lanes_seen < 2 || kept == 0 ||
                   dropped == 0))
      fail({label, ": stimulus lacks a kind of field"});
  endfunction

  // Random traffic may end two fields of a lane in one beat, which the spacing rules forbid. The
  // record is then drawn again.
  function automatic void redraw_note(ptb_record_model m);
    if (m.error != "") $display("stimulus drawn again: %s", m.error);
  endfunction

  // Stream a record, read ROWS after its last beat, then flush and check it
  task automatic errorpass_record(ptb_record_model m, int ends [$], string label,
                                  bit allow_splits = 0);
    bit [31:0] rows;
    int expected;
    start_record(m, 1);
    send_beats(m, 0, m.beat_stamp.size() - 1, ends);
    wait_sent(400000);
    wait_cycles(300);
    reg_read(REG_ROWS, rows);
    finish_record(m, label, allow_splits);

    // Compare with the record end of a split record, which ends with every lane idle
    expected = m.rows_before_flush();
    if (allow_splits) begin
      if (m.lanes_open_at_end != 0) fail({label, ": stimulus: a split record must end idle"});
      expected = last_check.kept;
    end
    $display("%s: ROWS %0d before the flush, expected %0d (record end counts %0d)", label, rows,
             expected, last_check.kept);
    if (rows != 32'(expected))
      fail($sformatf("%s: ROWS reads %0d before the flush, expected %0d", label, rows, expected));
  endtask

  task automatic test_errorpass();
    ptb_record_model m;
    int ends [$];
    int bypassed;
    int dropped;
    int kept;
    int tails;
    int tries;
    string label;

    // drop predicate and DEFAULT_KEEP 0
    tries = 0;
    do begin
      m = stim.new_record();
      stim.error_lanes(m);
      stim.error_traffic(m, 8 * 1500);
      stim.error_predicates(m);
      stim.load_beats(m, stamp_written);
      m.compute();
      redraw_note(m);
      tries++;
    end while (m.error != "" && tries < 8);
    stim.pick_segments(m, 2, ends);
    label = "errors beside odd values kept and the rest dropped";
    report_bypass(m, label, 1, bypassed, dropped, kept);
    errorpass_record(m, ends, label);

    // random predicates, DEFAULT_KEEP 0
    for (int variant = 0; variant < 2; variant++) begin
      tries = 0;
      do begin
        m = stim.new_record();
        stim.modes_lanes(m, variant);
        stim.modes_traffic(m, 8 * 1200);
        stim.random_predicates(m);
        m.default_keep = 0;
        stim.load_beats(m, stamp_written);
        m.compute();
        redraw_note(m);
        tries++;
      end while (m.error != "" && tries < 8);
      stim.pick_segments(m, 1, ends);
      label = $sformatf("errors under random predicates, lane set %0d", variant);
      report_bypass(m, label, 0, bypassed, dropped, kept);
      if (bypassed == 0) fail({label, ": stimulus: no error-flagged field the predicates drop"});
      errorpass_record(m, ends, label);
    end

    // no predicate, DEFAULT_KEEP 0
    tries = 0;
    do begin
      m = stim.new_record();
      stim.error_lanes(m);
      stim.error_traffic(m, 8 * 1000);
      m.default_keep = 0;
      stim.load_beats(m, stamp_written);
      m.compute();
      redraw_note(m);
      tries++;
    end while (m.error != "" && tries < 8);
    stim.one_segment(m, ends);
    label = "errors alone with DEFAULT_KEEP 0";
    report_bypass(m, label, 0, bypassed, dropped, kept);
    if (bypassed != m.rows.size() || kept != 0)
      fail({label, ": stimulus: a clean field is kept"});
    errorpass_record(m, ends, label);

    // split bytes with errors
    for (int variant = 0; variant < 2; variant++) begin
      m = stim.new_record();
      stim.error_split_bytes(m);
      if (variant == 0) stim.keep_55(m);
      else stim.drop_lane_0(m);
      stim.keep_spi_ones(m);
      stim.load_beats(m, stamp_written);
      m.compute();
      stim.pick_segments(m, 1, ends);
      label = variant == 0 ? "split bytes with errors, keep 0x55" :
                             "split bytes with errors, lane 0 dropped";
      report_bypass(m, label, 0, bypassed, dropped, kept);
      errorpass_record(m, ends, label, 1);
      tails = variant == 0 ? 4 : 3;
      $display("%s: %0d pieces, %0d split tails kept, expected %0d", label, last_check.pieces,
               last_check.tails, tails);
      if (last_check.tails != tails)
        fail($sformatf("%s: %0d split tails kept, expected %0d", label, last_check.tails, tails));
      if ((variant == 0) != (last_check.pieces > 0))
        fail($sformatf("%s: %0d pieces kept", label, last_check.pieces));
    end

    // split candidate's closing piece
    m = stim.new_record();
    stim.split_lanes(m, 8000, 7);
    stim.wave_reset(8 * 900, stim.idle_levels(m));
    stim.fast_spi(m, 8 * 900);
    stim.put(0, 300, 3500, 0);
    stim.drop_lane_0(m);
    stim.keep_spi_ones(m);
    stim.load_beats(m, stamp_written);
    stim.one_segment(m, ends);
    label = "split candidate, lane 0 dropped";
    errorpass_record(m, ends, label, 1);
    $display("%s: %0d pieces, %0d closing pieces kept", label, last_check.pieces,
             last_check.ghost_pieces);
    if (last_check.ghost_pieces != 1 || last_check.pieces != 0)
      fail($sformatf("%s: %0d closing pieces and %0d pieces kept, expected 1 and 0", label,
                     last_check.ghost_pieces, last_check.pieces));
  endtask

  // Read STATUS and compare it whole
  task automatic expect_status(bit [31:0] value, string what);
    bit [31:0] read_value;
    reg_read(REG_STATUS, read_value);
    $display("stallflag: %s: STATUS %08h, STALL_SEEN %0d", what, read_value, read_value[2]);
    if (read_value !== value)
      fail($sformatf("%s: STATUS reads %08h, expected %08h", what, read_value, value));
  endtask

  // Read STATUS while beats flow. No reorder buffer can be full while fewer beats than the
  // buffer depth have been taken, so STALL_SEEN must read 0 up to then.
  task automatic poll_status(bit stall_possible, string what);
    bit [31:0] value;
    int reads;
    int early;
    int ones;
    reads = 0;
    ones = 0;
    early = 0;
    while (send_queue.size() > 0) begin
      int taken;
      taken = accept_cycle.size() - record_accept_base;
      reg_read(REG_STATUS, value);
      reads++;
      if (value[2]) ones++;
      if (value[2] && (!stall_possible || taken < 200))
        fail($sformatf("%s: STALL_SEEN reads 1 with %0d beats taken", what, taken));
      if (taken < 200) early++;
    end
    $display("stallflag: %s: %0d STATUS reads during traffic, %0d before 200 beats, %0d with %s",
             what, reads, early, ones, "STALL_SEEN 1");
  endtask

  // Wait until a beat has waited at the record input longer than any restore or save takes
  task automatic wait_buffers_full(string what);
    int waited;
    waited = 0;
    while (held_cycles < 200) begin
      @(negedge clk);
      waited++;
      if (waited > 100000) fail({what, ": the record input never stalls"});
    end
  endtask

  // SPI on every lane with a field a beat each, behind a table output that takes nothing
  task automatic held_output_record(int beats, output ptb_record_model m, output int ends [$]);
    bit values [$];
    m = stim.new_record();
    for (int n = 0; n < LANES * beats; n++) values.push_back($urandom_range(1));
    stim.common_clock_spi(m, beats, values);
    stim.load_beats(m, stamp_written);
    stim.one_segment(m, ends);
    ready_pct = 0;
    start_record(m, 1);
    send_beats(m, 0, m.beat_stamp.size() - 1, ends);
  endtask

  task automatic test_stallflag();
    ptb_record_model m;
    int ends [$];
    bit [31:0] value;
    bit [31:0] splits;
    int held_before;
    longint write_start;

    expect_status(32'h0, "after reset");

    // normal traffic
    m = stim.new_record();
    stim.mixed_lanes(m);
    stim.mixed_traffic(m, 8 * 900, 16);
    stim.load_beats(m, stamp_written);
    m.compute();
    stim.pick_segments(m, 2, ends);
    held_most = 0;
    start_record(m, 1);
    send_beats(m, 0, m.beat_stamp.size() - 1, ends);
    poll_status(0, "normal traffic");
    finish_record(m, "stallflag normal traffic", 0);
    $display("stallflag: normal traffic: longest wait at the record input %0d cycles", held_most);
    // Only restores and saves hold the input here, and a restore takes at most 12 cycles a lane
    if (held_most > 12 * LANES)
      fail($sformatf("normal traffic: the record input waited %0d cycles, over the restore's %0d",
                     held_most, 12 * LANES));
    expect_status(32'h0, "after normal traffic");

    // table output held alone
    held_most = 0;
    held_output_record(152, m, ends);
    wait_sent(100000);
    wait_cycles(300);
    reg_read(REG_STATUS, value);
    $display("stallflag: table output held with %0d words due: STATUS %08h, STALL_SEEN %0d",
             m.expected.size(), value, value[2]);
    $display("stallflag: table output held: longest wait at the record input %0d cycles",
             held_most);
    if (tbl_valid !== 1'b1 || !value[4]) fail("table output held: no word waits");
    if (value[2]) fail("table output held: STALL_SEEN set without a full reorder buffer");
    ready_pct = 100;
    finish_record(m, "stallflag table output held", 0);
    expect_status(32'h0, "after the table output is released");

    // full reorder buffer
    m = stim.new_record();
    stim.split_lanes(m, 600, 7);
    stim.wave_reset(8 * 1600, stim.idle_levels(m));
    stim.fast_spi(m, 8 * 1600);
    void'(stim.uart_char(m.cfg[0], 200, 16'h5a));
    stim.load_beats(m, stamp_written);
    stim.one_segment(m, ends);
    held_most = 0;
    start_record(m, 1);
    send_beats(m, 0, m.beat_stamp.size() - 1, ends);
    poll_status(1, "full reorder buffer");
    finish_record(m, "stallflag full reorder buffer", 1);
    reg_read(REG_SPLITS, splits);
    $display("stallflag: full reorder buffer: %0d splits, longest wait at the record input %0d %s",
             splits, held_most, "cycles");
    if (splits == 0) fail("stimulus: the reorder buffer never filled");
    expect_status(32'h4, "after a full reorder buffer");

    // flag stays set
    wait_cycles(500);
    expect_status(32'h4, "500 cycles later");
    m = stim.new_record();
    stim.mixed_lanes(m);
    stim.mixed_traffic(m, 8 * 300, 16);
    stim.load_beats(m, stamp_written);
    stim.one_segment(m, ends);
    run_record(m, ends, "stallflag record after the stall");
    expect_status(32'h4, "after a record without a stall");

    // writes to STATUS
    reg_write(REG_STATUS, 32'h0);
    expect_status(32'h4, "after writing 0");
    reg_write(REG_STATUS, 32'hffff_fffb);
    expect_status(32'h4, "after writing ffff_fffb");
    reg_write(REG_STATUS, 32'h4);
    expect_status(32'h0, "after writing 4");

    // clearing write during a stall
    held_output_record(700, m, ends);
    wait_buffers_full("held table output");
    reg_read(REG_STATUS, value);
    $display("stallflag: buffers full behind the held table output: STATUS %08h, STALL_SEEN %0d",
             value, value[2]);
    if (!value[2]) fail("STALL_SEEN not set by reorder buffers filled behind the table output");
    held_before = held_cycles;
    write_start = cycle;
    reg_write(REG_STATUS, 32'hffff_ffff);
    if (held_cycles < held_before + int'(cycle - write_start))
      fail("the stall ended during the clearing write");
    reg_read(REG_STATUS, value);
    $display("stallflag: clearing write while the stall goes on: STATUS %08h, STALL_SEEN %0d",
             value, value[2]);
    if (!value[2]) fail("a clearing write during a stall leaves STALL_SEEN 0");
    $display("stallflag: not checked: a clearing write in the last cycle of a stall, %s",
             "which the bench cannot align");
    ready_pct = 100;
    finish_record(m, "stallflag reorder buffers full behind the table output", 1);
    expect_status(32'h4, "after the stall behind the table output");

    // core reset, flag set
    core_reset(5);
    expect_status(32'h0, "after a core reset");

    // core reset during a stall
    held_output_record(700, m, ends);
    wait_buffers_full("held table output before the reset");
    reg_read(REG_STATUS, value);
    $display("stallflag: buffers full before the reset: STATUS %08h, STALL_SEEN %0d", value,
             value[2]);
    if (!value[2]) fail("STALL_SEEN not set before the reset");
    #3.3;
    judging = 0;
    rst_n = 0;
    send_queue.delete();
    raise_request(0, REG_STATUS, 0);
    repeat (6) @(posedge reg_clk);
    ready_pct = 100;
    @(posedge reg_clk);
    #1.7;
    rst_n = 1;
    finish_request(value);
    $display("stallflag: read requested during a core reset in a stall: STATUS %08h, %s %0d",
             value, "STALL_SEEN", value[2]);
    if (value !== 32'h0) fail($sformatf("STATUS read right after a core reset is %08h", value));
    wait_cycles(2);
    observed.delete();
    observed_cycle.delete();
    stamp_written = 0;
    judging = 1;

    // traffic after the resets
    m = stim.new_record();
    stim.mixed_lanes(m);
    stim.mixed_traffic(m, 8 * 400, 16);
    stim.load_beats(m, stamp_written);
    stim.one_segment(m, ends);
    start_record(m, 1);
    send_beats(m, 0, m.beat_stamp.size() - 1, ends);
    poll_status(0, "normal traffic after the resets");
    finish_record(m, "stallflag record after the resets", 0);
    expect_status(32'h0, "after the last record");
  endtask

  // Checks at the ports for the record input, flush, reset and STAMP faults

  // The first beats of a record, with its set-up
  function automatic ptb_record_model record_prefix(ptb_record_model m, int beats);
    ptb_record_model prefix;
    prefix = stim.new_record();
    foreach (prefix.cfg[l]) prefix.cfg[l] = m.cfg[l];
    foreach (prefix.pred[p]) prefix.pred[p] = m.pred[p];
    prefix.default_keep = m.default_keep;
    for (int b = 0; b < beats; b++) prefix.add_beat(m.beat_stamp[b], m.beat_data[b]);
    prefix.compute();
    return prefix;
  endfunction

  // Compare the record that ends at the next record end word with the model
  task automatic check_collected(ptb_record_model m, string label);
    bit [31:0] splits;
    string message;
    collect_record();
    reg_read(REG_SPLITS, splits);
    if (splits == 0) message = last_check.check_exact(m, record_words);
    else message = last_check.check_split(m, record_words, splits);
    if (message != "") begin
      dump_rows(m);
      fail({label, ": ", message});
    end
    total_splits += splits;
    record_count++;
    $display("%s: %0d beats, %0d fields, %0d splits, %0d words checked %s", label,
             m.beat_stamp.size(), m.committed, splits, record_words.size(), how_checked(splits));
  endtask

  // A record with no field gives only its record end word
  task automatic expect_empty_record(string label);
    table_word_t empty;
    empty.kind = KIND_END;
    empty.data = 0;
    collect_record();
    if (record_words.size() != 1)
      fail($sformatf("%s: %0d words, expected only the record end word", label, record_words.size()));
    if (record_words[0] != empty)
      fail($sformatf("%s: %s, expected %s", label, word_text(record_words[0]), word_text(empty)));
  endtask

  // Poll CTRL until FLUSH reads 0, at most limit cycles after the call
  task automatic wait_flush_done(int limit, string label);
    bit [31:0] value;
    bit [31:0] status;
    longint start;
    start = cycle;
    forever begin
      reg_read(REG_CTRL, value);
      if (!value[1]) break;
      if (cycle - start > limit) begin
        reg_read(REG_STATUS, status);
        fail($sformatf("%s: CTRL.FLUSH still 1 after %0d cycles, CTRL %08h, STATUS %08h, %0d beats taken",
                       label, cycle - start, value, status, accept_cycle.size() - record_accept_base));
      end
    end
  endtask

  task automatic wait_taken(int beats, int limit, string label);
    int waited;
    waited = 0;
    while (accept_cycle.size() - record_accept_base < beats) begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%s: beat %0d not taken within %0d cycles", label, beats - 1, limit));
    end
  endtask

  // Lane 0 ends a one-bit SPI field every beat beside a 16-bit UART character of 73,728 samples on
  // lane 1, and the memory controller offers a beat on about half the cycles. Lane 0's buffer
  // fills about every 270 beats, also in cycles in which the record input holds no beat, and each
  // fill must be relieved by a split of the character after 16 stalled cycles. The progress
  // watchdog fails a hang.
  localparam int IDLE_FILL_WAIT = 60;

  task automatic test_idle_fill();
    ptb_record_model m;
    int ends [$];
    int samples;
    string label;
    label = "buffer full with beats on half the cycles";
    m = stim.new_record();
    stim.set_spi(m, 0, 2, 1, 0);
    m.cfg[0].desc[0] = descriptor(1, 0, 0, 1, 0);
    stim.set_uart(m, 1, 3, 4096, 15);
    samples = 64 + stim.uart_length(m.cfg[1]) + 64;
    stim.wave_reset(samples, stim.idle_levels(m));
    stim.put(2, 8, samples - 8, 0);
    for (int t = 8; t + 8 <= samples - 8; t += 8) begin
      stim.put(1, t + 4, t + 8, 1);
      stim.put(0, t, t + 8, $urandom_range(1));
    end
    void'(stim.uart_char(m.cfg[1], 64, 16'($urandom)));
    stim.load_beats(m, stamp_written);
    stim.one_segment(m, ends);
    reg_write(REG_STATUS, 32'h4);
    expect_stall_seen(0, {label, ": before the record"});
    held_most = 0;
    valid_pct = 50;
    progress_label = label;
    progress_armed = 1;
    run_record(m, ends, label, 1);
    progress_armed = 0;
    valid_pct = 100;
    check_split_count(m, label, 1, 0);
    $display("%s: longest wait at the record input %0d cycles", label, held_most);
    if (held_most > IDLE_FILL_WAIT)
      fail($sformatf("%s: a beat waited %0d cycles, more than a split after 16 stalled cycles takes",
                     label, held_most));
    expect_stall_seen(1, {label, ": after the record"});
    reg_write(REG_STATUS, 32'h4);
  endtask

  // SPI on every lane with a field a beat each, for a table output that takes nothing
  function automatic ptb_record_model held_output_model(int beats);
    ptb_record_model m;
    bit values [$];
    m = stim.new_record();
    for (int n = 0; n < LANES * beats; n++) values.push_back($urandom_range(1));
    stim.common_clock_spi(m, beats, values);
    stim.load_beats(m, stamp_written);
    return m;
  endfunction

  // Both pages closed behind a held table output, and a segment's last beat taken as the buffers
  // reach their room limit. The next segment's first beat is offered during the save and then
  // waits for room, which must set STALL_SEEN. The beats taken before the stall are counted in a
  // record without the segment end first. The end is then swept over the fourth to second last of
  // them, with the next beat offered 6 or 10 cycles after it. The prefetch can free room for a
  // while as the buffers fill, so earlier stalls may already have set the flag. It is therefore
  // cleared once the beat has waited 200 cycles, and the stall that goes on must set it again.
  task automatic test_save_fill();
    ptb_record_model m;
    int ends [$];
    int filled;
    int held_before;
    longint write_start;
    bit [31:0] status;
    m = held_output_model(600);
    stim.one_segment(m, ends);
    ready_pct = 0;
    start_record(m, 1);
    send_beats(m, 0, m.beat_stamp.size() - 1, ends);
    wait_buffers_full("held table output");
    filled = accept_cycle.size() - record_accept_base;
    ready_pct = 100;
    finish_record(m, "held table output, beats taken before the stall counted", 1);
    reg_write(REG_STATUS, 32'h4);
    for (int last = filled - 4; last < filled - 1; last++)
      for (int offer = 6; offer <= 10; offer += 4) begin
        string label;
        label = $sformatf("segment end at beat %0d of %0d taken before the stall, next beat %0d %s",
                          last, filled, offer, "cycles later");
        m = held_output_model(filled + 60);
        ends = '{last, m.beat_stamp.size() - 1};
        ready_pct = 0;
        start_record(m, 0);
        send_beats(m, 0, last, ends);
        wait_taken(last + 1, 100000, label);
        wait_cycles(offer);
        send_beats(m, last + 1, m.beat_stamp.size() - 1, ends);
        wait_buffers_full(label);
        held_before = held_cycles;
        write_start = cycle;
        reg_write(REG_STATUS, 32'h4);
        reg_read(REG_STATUS, status);
        $display("%s: STATUS %08h with a beat waiting %0d cycles", label, status, held_cycles);
        if (held_cycles < held_before + int'(cycle - write_start))
          fail({"stimulus: ", label, ": the stall ended during the clearing write"});
        if (!status[4]) fail({label, ": no table word waits"});
        if (status[2] !== STEPPING_B)
          fail($sformatf("%s: STALL_SEEN reads %0d while a beat waits for room, expected %0d", label,
                         status[2], STEPPING_B));
        ready_pct = 100;
        finish_record(m, label, 1);
        reg_write(REG_STATUS, 32'h4);
      end
  endtask

  // A FLUSH performed about as the save after a segment's last beat ends, while the next record's
  // first beat waits at the record input. The request is swept over the reg_clk edges after the
  // last beat is taken, from four clk phases. The flush must end with its record end word. The
  // waiting beat goes into the old record or the next, and its samples are idle, so the old record
  // is the same either way and the next one gives only a record end word.
  task automatic test_flush_take();
    ptb_record_model m;
    int ends [$];
    beat_t waiting;
    int combinations;
    m = stim.new_record();
    stim.set_uart(m, 0, 0, 8);
    stim.set_spi(m, 1, 1, 2, 3);
    stim.set_i2c(m, 2, 4, 5);
    stim.wave_reset(8 * 24, stim.idle_levels(m));
    void'(stim.uart_char(m.cfg[0], 16, 16'($urandom_range(255))));
    void'(stim.spi_traffic(m.cfg[1], 16, 8 * 24 - 40, 4, 0, 8));
    void'(stim.i2c_traffic(m.cfg[2], 16, 8 * 24 - 40, 4, 8));
    stim.load_beats(m, stamp_written);
    stim.one_segment(m, ends);
    m.compute();
    if (m.error != "") fail({"stimulus: ", m.error});
    configure(m);
    reg_write(REG_CTRL, 1);
    waiting.data = {8{stim.idle_levels(m)}};
    waiting.first = 1;
    combinations = 0;
    for (int both = 0; both < 2; both++)
      for (int offer = 3; offer <= 9; offer += 6)
        for (int phase = 0; phase < 4; phase++)
          for (int request = 0; request < 6; request++) begin
            string label;
            string kind;
            kind = "a first beat";
            if (both) kind = "a one-beat segment";
            label = $sformatf("flush at reg_clk edge %0d after the last beat, phase %0d, %s %0d %s",
                              request + 1, phase, kind, offer, "cycles after it");
            waiting.last = both;
            record_base = observed.size();
            record_accept_base = accept_cycle.size();
            @(negedge reg_clk);
            wait_cycles(phase);
            send_beats(m, 0, 23, ends);
            wait_taken(24, 2000, label);
            fork
              begin
                wait_cycles(offer);
                send_queue.push_back(waiting);
              end
              begin
                repeat (request) @(negedge reg_clk);
                reg_write(REG_CTRL, 3);
              end
            join
            wait_flush_done(2000, label);
            check_collected(m, label);

            // the waiting beat starts the next record if the old one did not take it
            record_base = observed.size();
            wait_sent(2000);
            reg_write(REG_CTRL, 3);
            wait_flush_done(2000, {label, ", next record"});
            expect_empty_record({label, ", next record"});
            combinations++;
          end
    $display("flush as the save ends: %0d timings, every flush ended", combinations);
  endtask

  // CTRL.ENABLE = 0 written while beats already taken wait in the record input, then a FLUSH. The
  // taken beats must be processed and the flush must end with ENABLE still 0. First a segment's
  // first beat in its restore, then beats that wait for room behind a held table output.
  task automatic flush_disabled_record(ptb_record_model m, string label);
    ptb_record_model prefix;
    int taken;
    reg_write(REG_CTRL, 0);
    $display("%s: ENABLE 0 acknowledged with %0d beats taken", label,
             accept_cycle.size() - record_accept_base);
    reg_write(REG_CTRL, 2);
    ready_pct = 100;
    wait_flush_done(5000, label);
    taken = accept_cycle.size() - record_accept_base;
    send_queue.delete();
    prefix = record_prefix(m, taken);
    check_collected(prefix, label);
    reg_expect(REG_CTRL, 32'h0, {label, ": CTRL after the flush"});
  endtask

  task automatic test_flush_disabled();
    ptb_record_model m;
    int ends [$];
    m = held_output_model(60);
    stim.one_segment(m, ends);
    start_record(m, 1);
    send_beats(m, 0, m.beat_stamp.size() - 1, ends);
    wait_taken(1, 2000, "ENABLE 0 in the first restore");
    flush_disabled_record(m, "ENABLE 0 in the first restore, then FLUSH");

    m = held_output_model(700);
    stim.one_segment(m, ends);
    ready_pct = 0;
    start_record(m, 0);
    send_beats(m, 0, m.beat_stamp.size() - 1, ends);
    wait_buffers_full("ENABLE 0 with beats waiting for room");
    flush_disabled_record(m, "ENABLE 0 with beats waiting for room, then FLUSH");
  endtask

  // A segment's last beat and the next segment's first beat taken on consecutive cycles as the
  // buffers fill behind a held table output, so the last beat waits for room. The lanes copy
  // their set-up when the first beat's restore begins, within the documented cycles of its
  // acceptance, so set-up and layout written 371 cycles later belong to the segment after. Lane 3
  // is off with its UART bit period and layout in place, and LANE_CFG[3] turns it on. Lane 2's
  // layout word 0 goes from one-bit to two-bit fields. Lane 3's line carries a character every 128
  // samples and idles at the third segment's start. The table output is released 200 cycles after
  // the writes start, because a design may hold set-up writes until the stall ends.
  task automatic test_setup_late();
    ptb_record_model m;
    ptb_lane_cfg lane3;
    ptb_lane_cfg lane2;
    int ends [$];
    int filled;
    int boundary;
    int samples;
    string label;
    bit values [$];
    bit [15:0] idle;

    // SPI on lanes 0 to 2 with a field a beat each, the other lanes off
    m = stim.new_record();
    samples = 8 * 900;
    for (int n = 0; n < 3 * 900; n++) values.push_back($urandom_range(1));
    for (int l = 0; l < 3; l++) begin
      stim.set_spi(m, l, 0, 1, 2 + l);
      m.cfg[l].desc[0] = descriptor(1, 0, 0, 1, 0);
    end
    stim.set_uart(m, 3, 5, 10, 7);
    lane3 = m.cfg[3].copy();
    m.cfg[3].mode = 0;
    lane2 = m.cfg[2].copy();
    lane2.desc[0] = descriptor(2, 0, 0, 1, 0);
    idle = stim.idle_levels(m);
    idle[5] = 1;
    stim.wave_reset(samples, idle);
    stim.put(0, 8, samples - 8, 0);
    for (int j = 0; 16 + 8 * j <= samples - 8; j++) begin
      stim.put(1, 12 + 8 * j, 16 + 8 * j, 1);
      for (int l = 0; l < 3; l++) stim.put(2 + l, 8 + 8 * j, 16 + 8 * j, values[3 * j + l]);
    end
    stim.load_beats(m, stamp_written);
    stim.one_segment(m, ends);

    // beats taken before the stall
    ready_pct = 0;
    start_record(m, 1);
    send_beats(m, 0, m.beat_stamp.size() - 1, ends);
    wait_buffers_full("late set-up, held table output");
    filled = accept_cycle.size() - record_accept_base;
    ready_pct = 100;
    finish_record(m, "late set-up, beats taken before the stall counted", 1);

    // the same traffic with segment ends and lane 3's characters
    boundary = filled + 60;
    ends = '{filled - 2, boundary - 1, samples / 8 - 1};
    for (int t = 16; t + 128 <= samples; t += 128)
      if (t + 110 < 8 * boundary || t > 8 * boundary + 8)
        void'(stim.uart_char(lane3, t, 16'($urandom_range(255))));
    m.beat_stamp.delete();
    m.beat_data.delete();
    stim.load_beats(m, stamp_written);
    m.change_setup(boundary, 3, lane3);
    m.change_setup(boundary, 2, lane2);
    label = $sformatf("set-up written 371 cycles after the first beat %0d was taken", filled - 1);
    ready_pct = 0;
    start_record(m, 1);
    send_beats(m, 0, m.beat_stamp.size() - 1, ends);
    wait_taken(filled, 100000, label);
    if (accept_cycle[record_accept_base + filled - 1] - accept_cycle[record_accept_base + filled - 2] != 1)
      fail({"stimulus: ", label, ": the segment's last and first beats not taken on consecutive cycles"});
    while (cycle - accept_cycle[record_accept_base + filled - 1] < 371) @(negedge clk);
    if (accept_cycle.size() - record_accept_base != filled || held_cycles < 300)
      fail({"stimulus: ", label, ": the input no longer stalls"});

    // release the table output 200 cycles after the writes start, acknowledged or not
    fork
      begin
        reg_write(REG_LANE_CFG + 10'd3, lane3.cfg_word());
        desc_write(8 * 2, lane2.layout_word(0));
        $display("%s, acknowledged %0d cycles after it", label,
                 cycle - accept_cycle[record_accept_base + filled - 1]);
      end
      begin
        wait_cycles(200);
        if (accept_cycle.size() - record_accept_base != filled)
          fail({"stimulus: ", label, ": the stall ended before the table output was released"});
        ready_pct = 100;
      end
    join
    finish_record(m, label, 0);
  endtask

  // A read acknowledged, the request held 5 or 6 reg_clk cycles, and rst_n asserted meanwhile
  // for 8 clk cycles and released while the request is still high. After the request falls and
  // reg_ack is seen low, an ID read at the next edge must read the ID, and reg_ack must not pulse
  // with no request pending.
  task automatic watch_quiet_ack(int cycles, string label);
    repeat (cycles) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b0) fail({label, ": reg_ack pulses with no request pending"});
    end
  endtask

  task automatic read_id_at_once(string label);
    bit [31:0] value;
    int waited;
    raise_request(0, REG_ID, 0);
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > 200) fail({label, ": no acknowledge for the ID read"});
    end while (reg_ack !== 1'b1);
    value = reg_rdata;
    reg_req = 0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      waited++;
      if (waited > 200) fail({label, ": acknowledge of the ID read stays high"});
    end
    if (value !== ID_VALUE)
      fail($sformatf("%s: ID reads %08h, expected %08h", label, value, ID_VALUE));
  endtask

  task automatic test_reset_after_ack();
    int timings;
    reg_write(REG_PRED + 10'd1, 32'h0005_a5a5);
    timings = 0;
    for (int hold = 5; hold <= 6; hold++)
      for (int k = 0; k < 10; k++) begin
        real delay;
        real latest;
        string label;
        int waited;
        latest = 20.0 * hold - 8 * period_ns - 3.0;
        if (latest > 45.0) latest = 45.0;
        delay = 7.0 + (latest - 7.0) * k / 9.0;
        label = $sformatf("rst_n %0.1f ns after the acknowledge, request held %0d cycles", delay, hold);
        raise_request(0, REG_PRED + 10'd1, 0);
        waited = 0;
        do begin
          @(negedge reg_clk);
          waited++;
          if (waited > 200) fail({label, ": no acknowledge"});
        end while (reg_ack !== 1'b1);
        fork
          begin
            #(delay);
            judging = 0;
            rst_n = 0;
            #(8 * period_ns);
            rst_n = 1;
          end
          begin
            repeat (hold) @(negedge reg_clk);
          end
        join
        if (rst_n !== 1'b1) fail({"stimulus: ", label, ": rst_n released after the request fell"});
        reg_req = 0;
        waited = 0;
        while (reg_ack !== 1'b0) begin
          @(negedge reg_clk);
          waited++;
          if (waited > 200) fail({label, ": reg_ack stays high after the request fell"});
        end
        read_id_at_once(label);
        watch_quiet_ack(20, label);
        wait_cycles(2);
        observed.delete();
        observed_cycle.delete();
        stamp_written = 0;
        judging = 1;
        reg_write(REG_PRED + 10'd1, 32'h0005_a5a5);
        timings++;
      end
    $display("rst_n after a seen acknowledge: %0d timings, every ID read right", timings);
  endtask

  // One-beat segments back to back, so that a restore and a save run for nearly every beat. A
  // DESC_CMD write waits for one of them, and rst_reg_n is asserted 0 to 57 ns after the request
  // for 15 or 41 ns. The command's acknowledge must not show: an ID read raised at the first edge
  // after the release reads the ID, and reg_ack stays 0 with no request pending.
  task automatic test_reg_reset_descriptor();
    ptb_record_model m;
    beat_t beat;
    int timings;
    m = stim.new_record();
    stim.mixed_lanes(m);
    m.compute();
    configure(m);
    reg_write(REG_SPLITS, 0);
    reg_write(REG_CTRL, 1);
    record_base = observed.size();
    record_accept_base = accept_cycle.size();
    beat.data = {8{stim.idle_levels(m)}};
    beat.first = 1;
    beat.last = 1;
    timings = 0;
    for (int length = 15; length <= 41; length += 26)
      for (int k = 0; k < 20; k++) begin
        real delay;
        string label;
        delay = 3.0 * k;
        label = $sformatf("rst_reg_n %0.1f ns after a DESC_CMD write for %0d ns", delay, length);
        while (send_queue.size() < 40) send_queue.push_back(beat);
        reg_write(REG_DESC_ADDR, 200 + k);
        reg_write(REG_DESC_WLO, 32'h1234_0000 + 32'(k));
        reg_write(REG_DESC_WHI, 32'h5678_0000 + 32'(length));
        raise_request(1, REG_DESC_CMD, 1);
        #(delay);
        rst_reg_n = 0;
        #0.5;
        if (reg_ack !== 1'b0) fail({label, ": reg_ack high in the register reset"});
        reg_req = 0;
        #(length - 0.5);
        rst_reg_n = 1;
        read_id_at_once(label);
        watch_quiet_ack(40, label);
        timings++;
      end
    $display("rst_reg_n on a waiting descriptor command: %0d timings, every ID read right", timings);
    wait_sent(20000);
    reg_write(REG_CTRL, 3);
    wait_flush_done(5000, "one-beat segments");
    expect_empty_record("one-beat segments of idle samples");
  endtask

  // Beats 40 (rec_first) and 41 taken, and STAMP written with 0x53C while both wait out the
  // restore. They keep the stamps of their acceptance, and the first beat taken after the write
  // starts at the written value. Every lane ends a one-bit SPI field at sample 4 of every beat.
  task automatic test_stamp_write();
    ptb_record_model m;
    int ends [$];
    int at_ack;
    bit values [$];
    string label;
    label = "STAMP written while beats 40 and 41 wait out the restore";
    m = stim.new_record();
    for (int n = 0; n < LANES * 120; n++) values.push_back($urandom_range(1));
    stim.common_clock_spi(m, 120, values);
    stim.load_beats(m, stamp_written, 42, stamp_written + 32'h53c);
    ends = '{39, 119};
    start_record(m, 1);
    send_beats(m, 0, 119, ends);
    wait_taken(42, 2000, label);
    if (accept_cycle.size() - record_accept_base != 42 ||
        accept_cycle[record_accept_base + 41] - accept_cycle[record_accept_base + 40] != 1)
      fail({"stimulus: ", label, ": beats 40 and 41 not taken on consecutive cycles"});
    at_ack = -1;
    fork
      reg_write(REG_STAMP, stamp_written + 32'h53c);
      begin
        wait (reg_ack === 1'b1);
        at_ack = accept_cycle.size() - record_accept_base;
      end
    join
    if (at_ack != 42)
      fail($sformatf("stimulus: %s: %0d beats taken when the write was acknowledged", label, at_ack));
    stamp_written = stamp_written + 32'h53c;
    finish_record(m, label, 0);
  endtask

  // Lane 0 ends a one-bit SPI field at sample 4 of every beat, and the other lanes are off
  function automatic ptb_record_model lane_zero_model(int beats);
    ptb_record_model m;
    bit values [$];
    m = stim.new_record();
    for (int n = 0; n < LANES * beats; n++) values.push_back($urandom_range(1));
    stim.common_clock_spi(m, beats, values);
    for (int l = 1; l < LANES; l++) m.cfg[l].mode = 0;
    stim.load_beats(m, stamp_written);
    return m;
  endfunction

  // Beat A (rec_last) waits for room with beat B (rec_first) behind it, and STAMP is written with
  // V1. Table words are then let out one at a time until the next beat, X, is taken as A is
  // issued, and STAMP is written again with V2 at once. B cannot be issued before A's save and its
  // own restore have run, so both writes meet held beats. A and B keep the stamps of their
  // acceptance, X takes V1 and the beats after it count on from V2.
  task automatic test_stamp_twice();
    ptb_record_model m;
    int ends [$];
    int filled;
    int beats;
    int words;
    int at_ack;
    longint raised;
    longint taken_at;
    bit [31:0] first_value;
    bit [31:0] second_value;
    string label;

    // beats taken before the stall
    m = lane_zero_model(900);
    stim.one_segment(m, ends);
    ready_pct = 0;
    start_record(m, 1);
    send_beats(m, 0, m.beat_stamp.size() - 1, ends);
    wait_buffers_full("two STAMP writes, held table output");
    filled = accept_cycle.size() - record_accept_base;
    ready_pct = 100;
    finish_record(m, "two STAMP writes, beats taken before the stall counted", 0);

    // the same traffic with a segment end at the stall
    m = lane_zero_model(filled + 60);
    beats = m.beat_stamp.size();
    ends = '{filled - 2, beats - 1};
    first_value = stamp_written + 32'h5ba9;
    second_value = stamp_written + 32'h5f9a;
    if (first_value - m.beat_stamp[filled - 1] <= 8 || first_value - m.beat_stamp[filled - 1] >= 32'h8000_0000)
      fail("stimulus: the first STAMP value does not move the count forward");
    m.beat_stamp[filled] = first_value;
    for (int b = filled + 1; b < beats; b++) m.beat_stamp[b] = second_value + 32'(8 * (b - filled - 1));
    label = $sformatf("STAMP written while beats %0d and %0d wait for room, again once beat %0d is taken",
                      filled - 2, filled - 1, filled);
    ready_pct = 0;
    start_record(m, 1);
    send_beats(m, 0, beats - 1, ends);
    wait_buffers_full(label);
    if (accept_cycle.size() - record_accept_base != filled)
      fail($sformatf("stimulus: %s: %0d beats taken before the stall", label,
                     accept_cycle.size() - record_accept_base));
    reg_write(REG_STAMP, first_value);
    if (accept_cycle.size() - record_accept_base != filled)
      fail({"stimulus: ", label, ": a beat was taken during the first write"});

    // let words out one at a time until X is taken
    words = 0;
    while (accept_cycle.size() - record_accept_base == filled) begin
      tbl_grants = 1;
      words++;
      if (words > 2000) fail({"stimulus: ", label, ": no beat taken after 2000 table words"});
      for (int i = 0; i < 4 && accept_cycle.size() - record_accept_base == filled; i++)
        @(negedge clk);
    end
    tbl_grants = 0;
    taken_at = accept_cycle[record_accept_base + filled];

    // second write at once, while B and X wait
    at_ack = -1;
    fork
      reg_write(REG_STAMP, second_value);
      begin
        wait (reg_req === 1'b1);
        raised = cycle;
        wait (reg_ack === 1'b1);
        at_ack = accept_cycle.size() - record_accept_base;
      end
    join
    $display("%s: %0d table words let out, second write raised %0d cycles after beat %0d was taken",
             label, words, raised - taken_at, filled);
    if (raised - taken_at > 2 * LANES)
      fail($sformatf("stimulus: %s: second write raised %0d cycles after the beat, later than A's save ends",
                     label, raised - taken_at));
    if (at_ack != filled + 1)
      fail($sformatf("stimulus: %s: %0d beats taken when the second write was acknowledged", label,
                     at_ack));
    stamp_written = second_value;
    ready_pct = 100;
    finish_record(m, label, 0);
  endtask

  // Make one access from the requester's own edge and count the reg_clk cycles to the edge where
  // reg_ack is seen high
  task automatic timed_access(input bit write, input bit [9:0] address, input bit [31:0] value,
                              output bit [31:0] read_value, output int cycles);
    raise_request(write, address, value);
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
      if (cycles > 5000) fail($sformatf("no acknowledge for register %03h", address));
    end while (reg_ack !== 1'b1);
    read_value = reg_rdata;
    reg_req = 0;
    while (reg_ack !== 1'b0) @(negedge reg_clk);
  endtask

  // An access takes three reg_clk and three clk cycles each way, plus the clk cycles for which it
  // may be held, in whole reg_clk cycles from the request to the acknowledge seen
  function automatic int access_bound(int held_cycles);
    return int'($ceil((2 * (3 * 20.0 + 3 * period_ns) + held_cycles * period_ns) / 20.0));
  endfunction

  // Register accesses while the record input stalls for room and no beat with rec_first waits. None
  // of them may wait for the stall, so each is acknowledged in the normal time. Lane set-up writes
  // during short segments follow.
  task automatic test_setup_wait();
    ptb_record_model m;
    int ends [$];
    int off;
    int bound;
    int cycles;
    int longest;
    int taken;
    longint start;
    bit [31:0] value;
    bit [31:0] status;
    bit [63:0] word;
    bit [63:0] read_back;
    bit [31:0] off_cfg;
    string label;

    off = LANES - 1;
    word = {32'h5e70_0000 + 32'(LANES), 32'h0000_00ff};
    off_cfg = (7 << 10) | (6 << 6) | (5 << 2);

    // one segment stalled for room behind a held table output
    label = "access in a stall for room, no first beat waiting";
    m = lane_zero_model(1400);
    stim.one_segment(m, ends);
    ready_pct = 0;
    start_record(m, 1);
    send_beats(m, 0, m.beat_stamp.size() - 1, ends);
    start = cycle;
    while (held_cycles < 300) begin
      @(negedge clk);
      if (cycle - start > 20000) fail({label, ": the record input never stalls"});
    end
    taken = accept_cycle.size() - record_accept_base;
    $display("%s: %0d beats taken, the input stalled for %0d cycles", label, taken, held_cycles);
    longest = 0;
    start = cycle;
    fork
      begin
        wait_cycles(2000);
        ready_pct = 100;
      end
      begin
        reg_request_t accesses [$];
        string what [$];
        accesses.push_back('{1, REG_LANE_BIT + 10'(off), 32'h0000_0123});
        what.push_back($sformatf("LANE_BIT[%0d] write", off));
        accesses.push_back('{1, REG_LANE_CFG + 10'(off), off_cfg});
        what.push_back($sformatf("LANE_CFG[%0d] write", off));
        accesses.push_back('{1, REG_DESC_ADDR, 32'd255});
        what.push_back("DESC_ADDR write");
        accesses.push_back('{1, REG_DESC_CMD, 32'd0});
        what.push_back("descriptor read");
        accesses.push_back('{1, REG_DESC_WLO, word[31:0]});
        what.push_back("DESC_WLO write");
        accesses.push_back('{1, REG_DESC_WHI, word[63:32]});
        what.push_back("DESC_WHI write");
        accesses.push_back('{1, REG_DESC_CMD, 32'd1});
        what.push_back("descriptor write");
        accesses.push_back('{0, REG_STATUS, 32'd0});
        what.push_back("STATUS read");

        // a descriptor command waits one cycle more for the SRAM
        foreach (accesses[i]) begin
          bound = access_bound(accesses[i].address == REG_DESC_CMD);
          timed_access(accesses[i].write, accesses[i].address, accesses[i].value, value, cycles);
          if (cycles > longest) longest = cycles;
          if (cycles > bound)
            fail($sformatf("%s: %s acknowledged after %0d reg_clk cycles, bound %0d", label, what[i],
                           cycles, bound));
        end
        status = value;
        if (accept_cycle.size() - record_accept_base != taken || cycle - start > 1900)
          fail({"stimulus: ", label, ": the stall ended during the accesses"});
        if (status[4:3] != 2'b10 || !status[1])
          fail($sformatf("stimulus: %s: STATUS %08h, expected a segment, no restore or save, %s",
                         label, status, "table words waiting"));
      end
    join
    $display("%s: longest acknowledge %0d reg_clk cycles, bound %0d", label, longest, access_bound(0));
    finish_record(m, label, 0);
    desc_read(255, read_back);
    if (read_back !== word)
      fail($sformatf("%s: descriptor word 255 reads %016h, expected %016h", label, read_back, word));
    reg_expect(REG_LANE_CFG + 10'(off), off_cfg, {label, ": LANE_CFG of the lane that is off"});
    reg_expect(REG_LANE_BIT + 10'(off), 32'h0000_0123, {label, ": LANE_BIT of the lane that is off"});
    setup_writes_streaming();
  endtask

  // LANE_BIT of the last lane, which is off, written back to back while 24-beat segments stream. A
  // write may wait only for a segment start: four cycles after the first beat is taken, and four
  // cycles a lane more while the save before runs.
  task automatic setup_writes_streaming();
    ptb_record_model m;
    int ends [$];
    int off;
    int bound;
    int cycles;
    int longest;
    int writes;
    bit [31:0] value;
    string label;
    off = LANES - 1;
    label = "lane set-up writes while 24-beat segments stream";
    m = lane_zero_model(24 * 32);
    ends.delete();
    for (int s = 0; s < 32; s++) ends.push_back(24 * s + 23);
    bound = access_bound(4 + 4 * LANES);
    start_record(m, 1);
    send_beats(m, 0, m.beat_stamp.size() - 1, ends);
    longest = 0;
    writes = 0;
    while (send_queue.size() > 0) begin
      timed_access(1, REG_LANE_BIT + 10'(off), 32'(200 + writes), value, cycles);
      writes++;
      if (cycles > longest) longest = cycles;
      if (cycles > bound)
        fail($sformatf("%s: LANE_BIT[%0d] write %0d acknowledged after %0d reg_clk cycles, bound %0d",
                       label, off, writes, cycles, bound));
    end
    $display("%s: %0d writes, longest acknowledge %0d reg_clk cycles, bound %0d", label, writes,
             longest, bound);
    finish_record(m, label, 0);
    reg_expect(REG_LANE_BIT + 10'(off), 32'(200 + writes - 1), {label, ": LANE_BIT of the lane that is off"});
  endtask

  // Accesses timed while one-beat segments stream, by kind
  localparam int STREAM_LANE_BIT = 0;
  localparam int STREAM_LANE_CFG = 1;
  localparam int STREAM_DESC_WRITE = 2;
  localparam int STREAM_DESC_READ = 3;
  localparam int STREAM_OTHER = 4;
  localparam int STREAM_BEAT_BOUND = 4;
  string stream_kind [5] = '{"LANE_BIT write", "LANE_CFG write", "descriptor write",
                             "descriptor read", "other access"};
  int    stream_count [5];
  int    stream_cycles [5];
  int    stream_beats [5];
  string stream_label = "";

  // The record input holds three beats, so the last segment start taken before a write reaches the
  // core has begun its restore before the third beat after it is taken. One more beat may be taken
  // on the way in and one on the way back, each shorter than a restore, so at most four beats are
  // taken from the request to the acknowledge. The time bound covers an input that stops: three
  // starts and, for a descriptor write, one restore more, each behind a restore and a save of at
  // most 16 cycles a lane. A descriptor read waits only for the restore or save in progress.
  function automatic int stream_bound(int kind);
    case (kind)
      STREAM_DESC_READ: return access_bound(1 + 12 * LANES);
      STREAM_OTHER: return access_bound(0);
      default: return access_bound(64 * LANES);
    endcase
  endfunction

  // Count the beats taken after clk cycle from, up to cycle to
  function automatic int beats_between(longint from, longint to);
    int count;
    count = 0;
    for (int i = accept_cycle.size() - 1; i >= 0 && accept_cycle[i] > from; i--)
      if (accept_cycle[i] <= to) count++;
    return count;
  endfunction

  // Make one access while the record streams. It fails as soon as more beats are taken after the
  // request than the bound allows, or the time bound passes, without an acknowledge.
  task automatic streamed_access(input int kind, input bit write, input bit [9:0] address,
                                 input bit [31:0] value, output bit [31:0] read_value);
    int bound;
    int cycles;
    int beats;
    longint raised;
    longint seen;
    string what;

    bound = stream_bound(kind);
    raise_request(write, address, value);
    raised = cycle;
    what = $sformatf("%s: %s (register %03h) raised %0d cycles after beat %0d was taken",
                     stream_label, stream_kind[kind], address, raised - accept_cycle[$],
                     accept_cycle.size() - record_accept_base - 1);
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
      beats = beats_between(raised, cycle);
      if (reg_ack !== 1'b1 && (beats > STREAM_BEAT_BOUND || cycles >= bound))
        fail($sformatf("%s: no acknowledge after %0d reg_clk cycles, %0d beats taken since the request, bound %0d beats and %0d cycles",
                       what, cycles, beats, STREAM_BEAT_BOUND, bound));
    end while (reg_ack !== 1'b1);
    seen = cycle;
    read_value = reg_rdata;
    if (send_queue.size() == 0) fail({"stimulus: ", what, ": the record ended before the acknowledge"});
    reg_req = 0;
    while (reg_ack !== 1'b0) @(negedge reg_clk);

    // count again now that every beat up to the acknowledge has been logged
    beats = beats_between(raised, seen);
    if (beats > STREAM_BEAT_BOUND)
      fail($sformatf("%s: acknowledged after %0d reg_clk cycles, %0d beats taken since the request, bound %0d beats",
                     what, cycles, beats, STREAM_BEAT_BOUND));
    if (kind != STREAM_OTHER)
      $display("%s: acknowledged after %0d reg_clk cycles, beats taken meanwhile %0d", what, cycles, beats);
    stream_count[kind]++;
    if (cycles > stream_cycles[kind]) stream_cycles[kind] = cycles;
    if (beats > stream_beats[kind]) stream_beats[kind] = beats;
  endtask

  // Wait for the next beat to be taken, then offset clk cycles
  task automatic after_next_beat(int offset);
    wait_taken(accept_cycle.size() - record_accept_base + 1, 20000, stream_label);
    wait_cycles(offset);
  endtask

  // One record of 500 one-beat segments with beats always offered, lane 0 ending a one-bit SPI
  // field every beat. Every set-up or descriptor write made while it streams has later segment
  // starts behind it, which must not hold it.
  task automatic test_setup_stream();
    ptb_record_model m;
    int ends [$];
    int last_lane;
    int period;
    bit [15:0] lane_bit;
    bit [31:0] lane_cfg;
    bit [31:0] value;
    bit [31:0] low;
    bit [31:0] high;
    bit [63:0] word;
    bit [63:0] read_back;

    last_lane = LANES - 1;
    stream_label = "one-beat segments streaming";
    foreach (stream_count[k]) begin
      stream_count[k] = 0;
      stream_cycles[k] = 0;
      stream_beats[k] = 0;
    end

    // every beat a segment, the last lane off with a bit period of its own
    m = lane_zero_model(500);
    m.cfg[last_lane].bit_period = 16'd40;
    for (int b = 0; b < 500; b++) ends.push_back(b);
    start_record(m, 1);
    send_beats(m, 0, 499, ends);

    // LANE_BIT of the last lane in mid-record
    wait_taken(150, 100000, stream_label);
    period = int'(accept_cycle[$] - accept_cycle[$ - 1]);
    $display("%s: a beat taken every %0d cycles at beat 149", stream_label, period);
    lane_bit = 16'h0100;
    streamed_access(STREAM_LANE_BIT, 1, REG_LANE_BIT + 10'(last_lane), {16'd0, lane_bit}, value);

    // set-up writes at eight phases against the beats
    for (int p = 0; p < 8; p++) begin
      after_next_beat(p * period / 8);
      lane_bit++;
      streamed_access(STREAM_LANE_BIT, 1, REG_LANE_BIT + 10'(last_lane), {16'd0, lane_bit}, value);
      if (p % 2 == 1) begin
        // still off, with other channels
        lane_cfg = 32'((p + 8) << 10 | p << 6 | (p + 1) << 2);
        after_next_beat((8 - p) * period / 8);
        streamed_access(STREAM_LANE_CFG, 1, REG_LANE_CFG + 10'(last_lane), lane_cfg, value);
      end
    end

    // a free descriptor word later in the record
    wait_taken(300, 100000, stream_label);
    word = {32'h5e75_0000 + 32'(LANES), 32'h0000_0a00};
    streamed_access(STREAM_OTHER, 1, REG_DESC_ADDR, 32'd255, value);
    streamed_access(STREAM_OTHER, 1, REG_DESC_WLO, word[31:0], value);
    streamed_access(STREAM_OTHER, 1, REG_DESC_WHI, word[63:32], value);
    streamed_access(STREAM_DESC_WRITE, 1, REG_DESC_CMD, 32'd1, value);

    // descriptor reads and writes at four phases each
    for (int p = 0; p < 4; p++) begin
      after_next_beat(p * period / 4);
      streamed_access(STREAM_DESC_READ, 1, REG_DESC_CMD, 32'd0, value);
      streamed_access(STREAM_OTHER, 0, REG_DESC_RLO, 32'd0, low);
      streamed_access(STREAM_OTHER, 0, REG_DESC_RHI, 32'd0, high);
      if ({high, low} !== word)
        fail($sformatf("%s: descriptor word 255 reads %016h while the record streams, expected %016h",
                       stream_label, {high, low}, word));
      word[7:0] = 8'(p + 1);
      word[39:32] = 8'(p + 1);
      streamed_access(STREAM_OTHER, 1, REG_DESC_WLO, word[31:0], value);
      streamed_access(STREAM_OTHER, 1, REG_DESC_WHI, word[63:32], value);
      after_next_beat((2 * p + 1) * period / 8);
      streamed_access(STREAM_DESC_WRITE, 1, REG_DESC_CMD, 32'd1, value);
    end

    foreach (stream_count[k])
      if (stream_count[k] > 0)
        $display("%s: %s, %0d times, longest acknowledge %0d reg_clk cycles (bound %0d), most beats taken meanwhile %0d (bound %0d)",
                 stream_label, stream_kind[k], stream_count[k], stream_cycles[k], stream_bound(k),
                 stream_beats[k], STREAM_BEAT_BOUND);
    finish_record(m, stream_label, 0);

    // read back after the record
    desc_read(255, read_back);
    if (read_back !== word)
      fail($sformatf("%s: descriptor word 255 reads %016h, expected %016h", stream_label, read_back, word));
    reg_expect(REG_LANE_BIT + 10'(last_lane), {16'd0, lane_bit}, {stream_label, ": LANE_BIT of the last lane"});
    reg_expect(REG_LANE_CFG + 10'(last_lane), lane_cfg, {stream_label, ": LANE_CFG of the last lane"});
  endtask

  // reg_ack at the ports while armed: it rises only for a pending request, once, and reg_rdata
  // stays put while it is high
  bit        ack_watch = 0;
  bit        ack_owed = 0;
  bit        ack_was_high = 0;
  bit [31:0] ack_data = 0;
  string     ack_label = "";

  always @(posedge reg_req)
    if (ack_watch) ack_owed = 1;

  always @(posedge reg_ack)
    if (ack_watch) begin
      if (!ack_owed && reg_req === 1'b1) fail({ack_label, ": reg_ack rises again for one request"});
      if (!ack_owed) fail({ack_label, ": reg_ack rises with no request pending"});
      ack_owed = 0;
    end

  always @(negedge reg_clk) begin
    if (ack_watch && ack_was_high && reg_ack === 1'b1 && reg_rdata !== ack_data)
      fail($sformatf("%s: reg_rdata changes from %08h to %08h while reg_ack is high", ack_label,
                     ack_data, reg_rdata));
    ack_was_high = reg_ack === 1'b1;
    ack_data = reg_rdata;
  end

  // A read raised phase ns after the requester's edge, with rst_n pulsed for length ns, delay ns
  // after the request or, with after_ack, after the edge where reg_ack is seen. The request is held
  // hold reg_clk cycles after that edge, and an ID read is raised at the next edge after reg_ack
  // is seen low. reg_ack must be low from the first reg_clk edge in the pulse to the second edge
  // after its release.
  task automatic short_reset_read(input bit [9:0] address, input real phase, input real delay,
                                  input real length, input int hold, input bit after_ack,
                                  output bit [31:0] value);
    bit seen;
    seen = 0;
    @(negedge reg_clk);
    #(phase);
    reg_we = 0;
    reg_addr = address;
    reg_wdata = 0;
    reg_req = 1;
    fork
      begin
        if (after_ack) wait (seen);
        #(delay);
        rst_n = 0;
        #(length);
        rst_n = 1;
      end
      begin
        int after;
        @(negedge rst_n);
        after = 0;
        while (after < 2) begin
          @(posedge reg_clk);
          if (rst_n === 1'b1) after++;
          #1;
          if (reg_ack !== 1'b0)
            fail($sformatf("%s: reg_ack high at reg_clk edge %0d after the release", ack_label, after));
        end
      end
      begin
        int waited;
        waited = 0;
        do begin
          @(negedge reg_clk);
          waited++;
          if (waited > 200) fail($sformatf("%s: no acknowledge for register %03h", ack_label, address));
        end while (reg_ack !== 1'b1);
        value = reg_rdata;
        seen = 1;
        repeat (hold) @(negedge reg_clk);
        reg_req = 0;
        waited = 0;
        while (reg_ack !== 1'b0) begin
          @(negedge reg_clk);
          waited++;
          if (waited > 200) fail({ack_label, ": reg_ack stays high after the request fell"});
        end
        read_id_at_once(ack_label);
      end
    join
    watch_quiet_ack(6, ack_label);
  endtask

  int reset_timings;
  int reset_old_values;
  int reset_again;

  // One timing: the read must return the value before the reset, or the reset value if it was
  // performed again, and the register must hold the reset value afterwards
  task automatic short_reset_timing(bit [9:0] address, string name, bit [31:0] old_value,
                                    bit [31:0] reset_value, real delay, bit after_ack, int hold,
                                    real length, int phase);
    bit [31:0] value;
    string timed_from;
    string held_text;
    timed_from = "request";
    if (after_ack) timed_from = "acknowledge";
    held_text = "";
    if (hold > 0) held_text = $sformatf(", request held %0d cycles", hold);
    ack_label = $sformatf("%s read, rst_n %0.1f ns after the %s for %0.2f clk cycles, phase %0d/4%s",
                          name, delay, timed_from, length, phase, held_text);
    short_reset_read(address, phase * period_ns / 4.0, delay, length * period_ns, hold, after_ack,
                     value);
    if (value === old_value) reset_old_values++;
    else if (value === reset_value) reset_again++;
    else fail($sformatf("%s: reads %08h, expected %08h or %08h after the reset", ack_label, value,
                        old_value, reset_value));
    reg_expect(address, reset_value, {ack_label, ": value after the reset"});
    reg_write(address, old_value);
    reg_expect(address, old_value, {ack_label, ": value written again"});
    reset_timings++;
  endtask

  // Reads that meet a core reset of one to three clk cycles, or less than one, after the core has
  // answered them and before reg_ack shows it, at four clk phases against reg_clk
  task automatic test_short_resets();
    real lengths [$];
    real held_lengths [2] = '{0.45, 2.0};
    real filter_lengths [2] = '{0.3, 0.7};

    reset_timings = 0;
    reset_old_values = 0;
    reset_again = 0;
    lengths = '{0.45, 1.0, 1.5, 2.0};
    if (3 * period_ns <= 20.5) lengths.push_back(3.0);
    judging = 0;
    reg_write(REG_PRED + 10'd1, 32'h0000_1234);
    ack_owed = 0;
    ack_watch = 1;

    // PRED_A[0] with the pulse 42 to 54 ns after the request
    foreach (lengths[p])
      for (int k = 0; k < 13; k++)
        for (int q = 0; q < 4; q++)
          short_reset_timing(REG_PRED + 10'd1, "PRED_A[0]", 32'h0000_1234, 0, 42.3 + k, 0, 0,
                             lengths[p], q);

    // the request held 5 cycles, two pulses just before the acknowledge and four inside the hold
    foreach (held_lengths[p])
      for (int k = 0; k < 6; k++)
        for (int q = 0; q < 4; q++) begin
          if (k < 2)
            short_reset_timing(REG_PRED + 10'd1, "PRED_A[0]", 32'h0000_1234, 0, 44.3 + 6.0 * k, 0, 5,
                               held_lengths[p], q);
          else
            short_reset_timing(REG_PRED + 10'd1, "PRED_A[0]", 32'h0000_1234, 0, 5.3 + 20.0 * (k - 2), 1,
                               5, held_lengths[p], q);
        end

    // FILTER written 0, with pulses shorter than one clk cycle
    reg_write(REG_FILTER, 32'h0);
    foreach (filter_lengths[p])
      for (int k = 0; k < 7; k++)
        for (int q = 0; q < 2; q++)
          short_reset_timing(REG_FILTER, "FILTER", 0, 32'h1, 42.3 + 2.0 * k, 0, 0, filter_lengths[p], q);
    ack_watch = 0;
    $display("short core resets in register reads: %0d timings, %0d old values, %0d %s", reset_timings,
             reset_old_values, reset_again, "performed again after the reset, every ID read right");

    // configure the block again with a record
    wait_cycles(2);
    observed.delete();
    observed_cycle.delete();
    stamp_written = 0;
    judging = 1;
    begin
      ptb_record_model m;
      int ends [$];
      m = stim.new_record();
      stim.mixed_lanes(m);
      stim.mixed_traffic(m, 8 * 300, 16);
      stim.load_beats(m, stamp_written);
      stim.one_segment(m, ends);
      run_record(m, ends, "record after short core resets");
    end
  endtask

  // Main
  initial begin
    bit [31:0] value;
    bit [31:0] id_value;
    string stepping;
    record_count = 0;
    total_splits = 0;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    stepping = STEPPING_B ? "B" : "A";
    if (RECORD_FIX) stepping = "C";
    $display("test %s, clk period %0.4f ns, %0d lanes, function of stepping %s", test_name,
             period_ns, LANES, stepping);

    // reset
    repeat (20) @(negedge clk);
    rst_reg_n = 1;
    rst_n = 1;
    repeat (4) @(negedge clk);
    judging = 1;
    id_value = ID_VALUE;
    void'($value$plusargs("expect_id=%h", id_value));
    reg_expect(REG_ID, id_value, "ID");
    reg_expect(REG_FILTER, 32'h1, "FILTER after reset");
    reg_expect(REG_CTRL, 32'h0, "CTRL after reset");

    // the lane count the defines give: the last lane's registers hold a value, those of the
    // lanes beyond it are not listed, so they read 0 and ignore writes
    if (LANES < 4 || LANES > 6) fail($sformatf("DUT_LANES is %0d, the design takes 4 to 6", LANES));
    reg_read(REG_LANE_BIT + 10'(LANES - 1), value);
    reg_write(REG_LANE_BIT + 10'(LANES - 1), 32'h0000_1234);
    reg_expect(REG_LANE_BIT + 10'(LANES - 1), 32'h0000_1234, "LANE_BIT of the last lane");
    reg_write(REG_LANE_BIT + 10'(LANES - 1), value);
    reg_write(REG_LANE_BIT + 10'(LANES), 32'h0000_1234);
    reg_expect(REG_LANE_BIT + 10'(LANES), 32'h0, "LANE_BIT beyond the last lane");

    case (test_name)
      "workload": test_workload();
      "burst": test_burst();
      "sustained": test_sustained();
      "modes": test_modes();
      "segments": begin
        test_segments();
        test_setup_late();
        test_setup_wait();
        test_setup_stream();
      end
      "backpressure": begin
        test_backpressure();
        test_stamp_write();
        test_stamp_twice();
      end
      "resets": begin
        test_resets();
        test_reg_reset_descriptor();
        test_reset_after_ack();
        test_short_resets();
      end
      // Sign-off takes twelve runs at most, so the full buffers on every lane and stepping B's two
      // runs ride on the nearest ones, as do the later checks of the record input, the flush, the
      // resets and STAMP.
      "split": begin
        test_split();
        test_full_lanes();
        if (STEPPING_B) begin
          core_reset(5);
          test_stallflag();
        end
        test_idle_fill();
        test_save_fill();
      end
      "bound": test_bound();
      "ageout": test_ageout();
      "flushend": begin
        test_flushend();
        test_flush_take();
        test_flush_disabled();
      end
      "idlefill": test_idle_fill();
      "savefill": test_save_fill();
      "flushtake": test_flush_take();
      "flushdisabled": test_flush_disabled();
      "setuplate": test_setup_late();
      "resetack": test_reset_after_ack();
      "regresetdesc": test_reg_reset_descriptor();
      "stampwrite": test_stamp_write();
      "resetshort": test_short_resets();
      "stamptwice": test_stamp_twice();
      "setupwait": test_setup_wait();
      "setupstream": test_setup_stream();
      "filtersplit": begin
        test_filtersplit();
        if (STEPPING_B) test_errorpass();
      end
      "fulllanes": test_full_lanes();
      "outside": test_outside_beats();
      "stale": test_stale_restore();
      "unsaved": test_unsaved_segments();
      "hang": test_outside_hang();
      "errorpass", "stallflag": begin
        if (!STEPPING_B) fail($sformatf("%s checks stepping B's function (define DUT_STEPPING_B)", test_name));
        if (test_name == "errorpass") test_errorpass();
        else test_stallflag();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    reg_read(REG_STATUS, value);
    if (value[0] || value[3] || value[4])
      fail($sformatf("STATUS %08h after the last record", value));
    $display("%0d records checked, %0d splits", record_count, total_splits);
    $display("BENCH PASS");
    $finish;
  end

endmodule
