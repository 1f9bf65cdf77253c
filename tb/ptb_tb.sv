// Asolo-PTB testbench

`timescale 1ns/1ps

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

    // Mixed traffic on the four lanes
    function void mixed_lanes(ptb_record_model m);
      set_uart(m, 0, 0, 16);
      set_spi(m, 1, 1, 2, 3, 0, 1);
      set_spi_crc(m, 1, 1);
      set_i2c(m, 2, 4, 5);
      set_uart(m, 3, 6, 24, 6, 1, 1);
      m.cfg[3].desc[0] = descriptor(4, 1);
      m.cfg[3].desc[1] = descriptor(3, 1, 0, 1, 0);
    endfunction

    function void mixed_traffic(ptb_record_model m, int samples, int gap, bit noise = 0);
      wave_reset(samples, idle_levels(m));
      void'(uart_traffic(m.cfg[0], 16, samples, gap, 5, 5));
      void'(spi_traffic(m.cfg[1], 16, samples, 4, 1, gap, 10));
      void'(i2c_traffic(m.cfg[2], 16, samples, 6, gap));
      void'(uart_traffic(m.cfg[3], 16, samples, gap, 0, 5));
      if (noise)
        for (int i = 0; i < samples; i++) wave[i][15:7] = 9'($urandom);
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

    // Splits the ratio rule predicts: a field lasting more than about 270 fast fields
    function void split_range(ptb_record_model m, output int low, output int high);
      low = 0;
      high = 0;
      for (int i = 0; i < m.lanes[0].fields.size(); i++) begin
        ptb_field f;
        int others;
        f = m.lanes[0].fields[i];
        others = 0;
        for (int j = 0; j < m.lanes[1].fields.size(); j++) begin
          ptb_field g;
          g = m.lanes[1].fields[j];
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
      for (int l = 0; l < LANES; l++) begin
        int base;
        base = 3 * l;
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

    // I2C frame events and bits in one beat, every order and offset, eight beats an episode:
    // START, bit, STOP or repeated START; START, repeated START, bit; STOP, START, bit;
    // bit, STOP, START; bit, repeated START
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
      for (int l = 0; l < LANES; l++) begin
        int base;
        base = 3 * l;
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
      for (int l = 0; l < LANES; l++) begin
        int base;
        ptb_lane_cfg c;
        base = 3 * l;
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
      for (int l = 0; l < LANES; l++) begin
        int base;
        int kind;
        base = 3 * l;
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
        m.pred[p].lanes = 6'h0f & ~6'(1 << ((p + turn) % 4));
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

    // One-bit SPI fields on every lane with the same cadence, shifted by a chosen offset a lane
    function void offset_lanes(ptb_record_model m, int mode_mask);
      for (int l = 0; l < LANES; l++) begin
        set_spi(m, l, 3 * l + 2, 3 * l + 1, 3 * l);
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
  localparam bit [31:0] ID_VALUE = 32'h5054_4201;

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

  asolo_ptb dut (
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

  // Table output monitor
  table_word_t observed [$];
  longint      observed_cycle [$];
  int          ready_pct = 100;
  // with ready_low_run set, tbl_ready is low for 1 to ready_low_run cycles, then high for 1 to 3
  int          ready_low_run = 0;
  int          ready_left = 0;
  bit          ready_state = 0;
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
      end else begin
        tbl_ready = ready_pct >= 100 ? 1'b1 : ready_pct <= 0 ? 1'b0 : $urandom_range(99) < ready_pct;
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
    wait (reg_served == ticket);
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

  ptb_stimulus stim = new();

  // Resets
  bit [31:0] stamp_written = 0;

  task automatic core_reset(int cycles);
    judging = 0;
    #(period_ns * 0.37);
    rst_n = 0;
    send_queue.delete();
    repeat (cycles) @(negedge clk);
    rst_n = 1;
    stamp_written = 0;
    repeat (2) @(negedge clk);
    observed.delete();
    observed_cycle.delete();
    judging = 1;
  endtask

  // Configuration
  task automatic configure(ptb_record_model m);
    for (int l = 0; l < LANES; l++) begin
      reg_write(REG_LANE_CFG + 10'(l), m.cfg[l].cfg_word());
      reg_write(REG_LANE_BIT + 10'(l), {16'd0, m.cfg[l].bit_period});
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
    $display("%s: %0d beats, %0d fields, %0d rows, %0d splits, %0d words checked %s", label,
             m.beat_stamp.size(), m.committed, last_check.rows.size(), splits,
             record_words.size(), how_checked(splits));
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
      stim.common_clock_spi(m, 330, values);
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
    stim.common_clock_spi(m, 456, values);
    stim.load_beats(m, stamp_written);
    stim.pick_segments(m, 0, ends);
    ready_pct = 100;
    run_record(m, ends, "sustained record");
    first = header_cycle(2);
    last = header_cycle(5);
    if (first < 0 || last < 0) fail("pages 2 to 5 missing");
    pct = 100.0 * 768.0 / real'(last - first);
    $display("768 commits in %0d cycles", last - first);
    $display("FIGURE commit_sustained_pct %0.2f", pct);
  endtask

  task automatic test_modes();
    ptb_record_model m;
    int ends [$];
    int samples;
    samples = 8 * 900;

    // all kept
    m = stim.new_record();
    stim.modes_lanes(m, 0);
    stim.modes_traffic(m, samples);
    stim.load_beats(m, stamp_written);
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
      m = stim.new_record();
      stim.modes_lanes(m, r == 1 ? 0 : 1);
      if (r > 0) stim.random_predicates(m);
      stim.modes_traffic(m, samples);
      stim.load_beats(m, stamp_written);
      stim.pick_segments(m, 1, ends);
      if (r == 0) run_record(m, ends, "modes, SPI, UART and I2C, every field kept");
      else run_record(m, ends, $sformatf("modes, lane set %0d, random predicates", 2 - r));
    end

    // every mode on every lane, CRC fields in all three modes, values up to 21 bits
    for (int turn = 0; turn < LANES; turn++) begin
      m = stim.new_record();
      stim.rotation_lanes(m, turn);
      stim.rotation_traffic(m, samples);
      stim.load_beats(m, stamp_written);
      stim.pick_segments(m, 2, ends);
      run_record(m, ends, $sformatf("modes rotated by %0d lanes", turn));
      report_crc_fields(m);
    end

    // the first lane sets moved to other lanes, aborted frames included
    for (int turn = 1; turn < LANES; turn++)
      for (int variant = 0; variant < 2; variant++) begin
        m = stim.new_record();
        stim.modes_lanes(m, variant);
        stim.rotate_lanes(m, turn);
        stim.modes_traffic(m, samples);
        stim.load_beats(m, stamp_written);
        stim.pick_segments(m, 1, ends);
        run_record(m, ends, $sformatf("modes, lane set %0d moved by %0d lanes", variant, turn));
      end

    // repeated STARTs, cut SPI frames and short UART bits at every offset in the beat
    for (int turn = 0; turn < LANES; turn++) begin
      m = stim.new_record();
      stim.edge_lanes(m, turn, 8 * 500);
      stim.load_beats(m, stamp_written);
      stim.pick_segments(m, 1, ends);
      run_record(m, ends, $sformatf("beat edges, lane roles moved by %0d", turn));
    end

    // a bit and a frame event in one beat, both orders, every offset, SPI and I2C on every lane
    for (int turn = 0; turn < 2; turn++) begin
      m = stim.new_record();
      stim.pair_lanes(m, turn);
      stim.pair_traffic(m, 8 * 1000);
      stim.load_beats(m, stamp_written);
      stim.pick_segments(m, 2, ends);
      run_record(m, ends, $sformatf("bits and frame events in one beat, SPI on lanes %0d and %0d",
                                    turn, turn + 2));
    end

    // layouts over all sixteen descriptors, every mode on every lane, predicates on every field
    for (int turn = 0; turn < LANES; turn++) begin
      m = stim.new_record();
      stim.long_layout_lanes(m, turn);
      stim.field_predicates(m, turn);
      stim.long_layout_traffic(m, samples);
      stim.load_beats(m, stamp_written);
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
  task automatic test_segments();
    ptb_record_model m;
    int ends [$];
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

    setup_between_segments();
    setup_during_segment();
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
    first_cfg = m.cfg[1].copy();

    // first set-up, the second from the boundary, lane 1 back to the first for the last segment
    stim.wave_reset(samples, stim.idle_levels(m));
    void'(stim.uart_traffic(m.cfg[0], 16, boundary - 40, 12, 5, 5));
    void'(stim.spi_traffic(m.cfg[1], 16, boundary - 40, 4, 1, 12, 10));
    void'(stim.i2c_traffic(m.cfg[2], 16, boundary - 40, 6, 12));
    void'(stim.uart_traffic(m.cfg[3], 16, boundary - 40, 12, 0, 5));
    stim.put(later[1].clock_ch, boundary, fourth, later[1].clock_inv);
    stim.put(later[1].select_ch, boundary, fourth, !later[1].select_inv);
    void'(stim.uart_traffic(later[0], boundary + 8, samples, 12, 5, 5));
    void'(stim.spi_traffic(later[1], boundary + 8, third - 40, 4, 1, 12, 10));
    void'(stim.spi_traffic(later[1], third + 8, fourth - 40, 4, 1, 12, 10));
    void'(stim.spi_traffic(first_cfg, fourth + 8, samples, 4, 1, 12, 10));
    void'(stim.i2c_layout_traffic(later[2], boundary + 8, samples, 6, 12, 15));
    void'(stim.uart_traffic(later[3], boundary + 8, samples, 12, 0, 5));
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
      stim.offset_lanes(m, r == 1 ? 4'b1001 : 4'b1111);
      for (int k = 0; k < 6; k++) begin
        int chunk;
        chunk = 6 * r + k;
        offsets.push_back(0);
        offsets.push_back($urandom_range(32) - 16);
        offsets.push_back($urandom_range(32) - 16);
        offsets.push_back(chunk % 2 ? -steps[(chunk / 2) % 11] : steps[(chunk / 2) % 11]);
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

  task automatic check_split_count(ptb_record_model m, string label);
    bit [31:0] splits;
    int low;
    int high;
    stim.split_range(m, low, high);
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
      stim.wave_reset(8 * 900, stim.idle_levels(m));
      stim.fast_spi(m, 8 * 900);
      void'(stim.spi_traffic(m.cfg[3], 16, 8 * 900, 4, 0, 4));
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

  // Main
  initial begin
    bit [31:0] value;
    record_count = 0;
    total_splits = 0;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    $display("test %s, clk period %0.4f ns", test_name, period_ns);

    // reset
    repeat (20) @(negedge clk);
    rst_reg_n = 1;
    rst_n = 1;
    repeat (4) @(negedge clk);
    judging = 1;
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_FILTER, 32'h1, "FILTER after reset");
    reg_expect(REG_CTRL, 32'h0, "CTRL after reset");

    case (test_name)
      "workload": test_workload();
      "burst": test_burst();
      "sustained": test_sustained();
      "modes": test_modes();
      "segments": test_segments();
      "backpressure": test_backpressure();
      "resets": test_resets();
      "split": test_split();
      "bound": test_bound();
      "ageout": test_ageout();
      "flushend": test_flushend();
      "filtersplit": test_filtersplit();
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
