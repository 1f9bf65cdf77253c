diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -1,12 +1,12 @@
 Asolo-PTB testbench
 ===================
 
-The testbench ``ptb_tb`` drives ``asolo_ptb`` through its ports only and
-compares every table word with the reference model in
-``model/ptb_model.sv``. Each record is first built as a stream of 16-channel
-samples, decoded by the model lane by lane, and then sent to the design as
-beats. After the flush the bench reads ``SPLITS`` and checks the words of the
-record, from its first page header to its record end word.
+This is the testbench of stepping B. The testbench ``ptb_tb`` drives
+``asolo_ptb_b`` through its ports only and compares every table word with the
+reference model in ``model/ptb_model.sv``. Each record is first built as a
+stream of 16-channel samples, decoded by the model lane by lane, and then sent
+to the design as beats. After the flush the bench reads ``SPLITS`` and checks
+the words of the record, from its first page header to its record end word.
 
 The model decodes UART, SPI and I2C as the specification describes them, ends
 open fields at the flush and at the age limit, merges the fields in stamp order
@@ -18,10 +18,19 @@
 A lane set-up written between segments is given to the model with the beat
 from which it applies.
 
+The model keeps every field and split tail whose
+framing error or CRC error flag is set, whatever the predicates and
+``DEFAULT_KEEP`` decide. Pieces carry no error flags, so the predicates alone
+judge them, and the closing piece of a split UART candidate is always kept.
+The model also gives ``ROWS`` as it reads after the last beat and before the
+flush. A field that only the flush ends holds back every younger row, so the
+count is the kept rows older than the oldest such field.
+
 Running
 -------
 
-Build and run from the repository root. The list of design files must be
+Build and run from ``build/asolo_ptb_b/src``, which ``make b-src`` fills with
+the sources and the patches in ``eco/``. The list of design files must be
 preceded by the kit's SRAM models and a model of ``sg13g2_slgcp_1``::
 
    verilator --binary --timing --top-module ptb_tb -Mdir build/tb/obj \
@@ -53,8 +62,8 @@
 * the split tail carries the model's whole value and flags, a stamp inside the
   field, and follows its pieces;
 * merging the pieces into their tail gives exactly the model's rows, and the
-  filter's decision on pieces (value test passed) and on tails (whole value)
-  matches the model;
+  filter's decision on pieces (value test passed) and on tails (whole value,
+  error flags kept) matches the model;
 * the record end counts the model's fields plus ``SPLITS`` commits, and the
   rows the pages hold.
 
@@ -170,6 +179,41 @@
        sample before the last sample beside an idle lane, and a record with
        no row, exact
      -
+   * - ``errorpass``
+     - Error-flagged fields kept against the filter, with framing errors from
+       bad stop bits, cut and empty I2C frames and an SPI frame ended by the
+       flush, and CRC errors from parity, SPI CRC bytes and a UART CRC byte, on
+       all four lanes. Odd values are kept, and the rest are dropped by a
+       predicate on lanes 0 and 1 and by ``DEFAULT_KEEP`` = 0 on lanes 2 and
+       3. Two records give every mode under random predicates with
+       ``DEFAULT_KEEP`` = 0, and one has no predicate and ``DEFAULT_KEEP`` = 0,
+       so only error-flagged rows remain. These are exact. Slow UART bytes
+       with parity, split by a fast SPI lane, are clean or have a bad stop bit,
+       a bad parity bit or both. Under a keep-0x55 predicate the pieces and
+       four tails are kept, and under a drop on lane 0 no piece and three
+       tails. A split UART candidate under that drop must keep its closing
+       piece. Each record reads ``ROWS`` after its last beat and compares it
+       with the model
+     -
+   * - ``stallflag``
+     - ``STALL_SEEN`` (``STATUS[2]``) reads 0 after reset, during and after a
+       record of three segments, and with the table output held off while 600
+       fields wait (``STATUS[4]`` 1, reorder buffers far from full). In a
+       record where a slow UART character fills the fast SPI lane's buffer, it
+       reads 0 until 200 beats are taken and 1 after the record. It stays 1
+       for 500 cycles, through a further record and after writes of 0 and
+       ``ffff_fffb``, which also show that the other bits ignore writes. A
+       write of 4 clears it. A held table output then fills every buffer until
+       a beat has waited 200 cycles, which sets it, and a write of
+       ``ffff_ffff`` made while the wait goes on leaves it 1. A core reset
+       clears it, and a ``STATUS`` read raised during a core reset in such a
+       stall reads 0 once the reset ends. Reads between records compare
+       ``STATUS`` whole
+     -
+
+Sign-off's bench check takes at most twelve runs, so in stepping B the
+``split`` run goes on with a core reset and ``stallflag``, and the
+``filtersplit`` run goes on with ``errorpass``. Both can also run alone.
 
 Every run first checks ``ID``, the reset values of ``FILTER`` and ``CTRL``,
 reads back ``LANE_CFG`` and ``LANE_BIT`` after each configuration, and reads
@@ -213,6 +257,12 @@
   cut short by the end of its frame, by the flush or by the age limit is still
   compared with the CRC register, so it normally also carries the CRC error
   flag. Other fields ended by the flush carry no CRC error.
+* A reorder buffer that fills behind a held table output sets
+  ``STALL_SEEN``, because the record input then holds a beat back for want of
+  room. Only a table output stall that never reaches the record input leaves
+  it 0.
+* ``ROWS`` has settled 300 cycles after the last beat is taken, with the table
+  output always ready.
 * An I2C SCL pulse gives a bit only if it rose inside the frame, so the pulse
   in which the START falls gives none.
 * A rejected UART candidate ends at its check, and the lane looks for the
@@ -227,12 +277,21 @@
 Not checked
 -----------
 
-The bench does not check scan, the ``ROWS`` register, ``STATUS`` bits during
-traffic, predicate writes during traffic, a segment of one beat, beats outside
-a segment, a beat with ``rec_first`` that follows a beat without
-``rec_last``, or the exact number and position of splits (only the ratio
-range). No check looks inside the design, so commits are timed from page
-headers only.
+The bench does not check scan, ``ROWS`` outside ``errorpass`` or after a
+flush, ``STATUS`` bits other than ``STALL_SEEN`` during traffic, predicate
+writes during traffic, a segment of one beat, beats outside a segment, a beat
+with ``rec_first`` that follows a beat without ``rec_last``, or the exact
+number and position of splits (only the ratio range). No check looks inside
+the design, so commits are timed from page headers only.
+
+``stallflag`` does not check a clearing write made in the last cycle of a
+stall, where the set must win. The ports show neither the cycle in which the
+write is performed nor the last cycle in which a beat waits for room, so the
+bench cannot make them meet. A design in which the clear wins would pass,
+because the run's clearing write falls inside a stall that goes on, which sets
+the flag again at the next edge. The run prints this as not checked. Nor does
+the bench check the edge at which ``STALL_SEEN`` rises, only that it reads 1
+after a stall.
 
 The core reset synchronizer's depth cannot be seen at the ports. A write held
 through ``rst_n`` enables the record input at the seventh ``clk`` edge after
@@ -241,6 +300,9 @@
 Mutants
 -------
 
+The figures below are stepping A's. The mutation check has not been run on
+stepping B's bench.
+
 The sign-off mutation check catches 28 of the 30 mutants drawn over all
 modules (at least 26 needed) and all 20 drawn in control logic (at least 14).
 The unmutated netlist passes every run, layout words 1 to 3 included. Two
diff -ruN a/tb/ptb_tb.sv b/tb/ptb_tb.sv
--- a/tb/ptb_tb.sv
+++ b/tb/ptb_tb.sv
@@ -1139,6 +1139,82 @@
         t += span;
       end
     endfunction
+
+    // Framing and CRC errors on four lanes
+    function void error_lanes(ptb_record_model m);
+      set_uart(m, 0, 0, 16, 7, 1);
+      m.cfg[0].desc[0] = descriptor(5);
+      m.cfg[0].desc[1] = descriptor(3, 0, 0, 1, 0);
+      set_spi(m, 1, 1, 2, 3);
+      set_spi_crc(m, 1, 1);
+      set_i2c(m, 2, 4, 5);
+      set_uart(m, 3, 6, 12, 15, 2);
+      m.cfg[3].desc[0] = descriptor(8);
+      m.cfg[3].desc[1] = descriptor(8, 1, 1, 1, 0);
+    endfunction
+
+    function void error_traffic(ptb_record_model m, int samples);
+      wave_reset(samples, idle_levels(m));
+      void'(uart_traffic(m.cfg[0], 16, samples, 40, 10, 25));
+      void'(spi_traffic(m.cfg[1], 16, samples - 80, 4, 1, 30, 30));
+      void'(i2c_traffic(m.cfg[2], 16, samples, 5, 30, 1));
+      void'(uart_layout_traffic(m.cfg[3], 16, samples, 24, 20, 25));
+
+      // open an SPI frame that only the flush ends
+      put(1, samples - 2, samples, 0);
+    endfunction
+
+    // Odd values kept, the rest dropped on lanes 0 and 1 and left to the default on 2 and 3
+    function void error_predicates(ptb_record_model m);
+      m.pred[0].enable = 1;
+      m.pred[0].keep = 1;
+      m.pred[0].lanes = 6'h0f;
+      m.pred[0].fields = 16'hffff;
+      m.pred[0].a = 1;
+      m.pred[0].b = 1;
+      m.pred[1].enable = 1;
+      m.pred[1].keep = 0;
+      m.pred[1].lanes = 6'b000011;
+      m.pred[1].fields = 16'hffff;
+      m.pred[1].a = 0;
+      m.pred[1].b = 0;
+      m.default_keep = 0;
+    endfunction
+
+    // Slow UART bytes with parity errors and bad stop bits beside the fast SPI lane
+    function void error_split_bytes(ptb_record_model m);
+      int t;
+      split_lanes(m, 500, 7);
+      m.cfg[0].parity = 1;
+      wave_reset(8 * 3800, idle_levels(m));
+      fast_spi(m, 8 * 3800);
+      t = 300;
+      t = uart_char(m.cfg[0], t, 16'h55) + 400;
+      t = uart_char(m.cfg[0], t, 16'h54) + 400;
+      t = uart_char(m.cfg[0], t, 16'h54, 0, 1) + 400;
+      t = uart_char(m.cfg[0], t, 16'h33, 1, 0) + 400;
+      void'(uart_char(m.cfg[0], t, 16'h0f, 1, 1));
+    endfunction
+
+    // Ones kept on the fast SPI lane, its zeros dropped by default
+    function void keep_spi_ones(ptb_record_model m);
+      m.pred[1].enable = 1;
+      m.pred[1].keep = 1;
+      m.pred[1].lanes = 6'b000010;
+      m.pred[1].fields = 16'hffff;
+      m.pred[1].a = 1;
+      m.pred[1].b = 1;
+      m.default_keep = 0;
+    endfunction
+
+    function void drop_lane_0(ptb_record_model m);
+      m.pred[0].enable = 1;
+      m.pred[0].keep = 0;
+      m.pred[0].lanes = 6'b000001;
+      m.pred[0].fields = 16'hffff;
+      m.pred[0].a = 0;
+      m.pred[0].b = 0;
+    endfunction
   endclass
 
 endpackage
@@ -1153,6 +1229,7 @@
   localparam bit [9:0] REG_STATUS = 10'h002;
   localparam bit [9:0] REG_STAMP = 10'h003;
   localparam bit [9:0] REG_SPLITS = 10'h004;
+  localparam bit [9:0] REG_ROWS = 10'h005;
   localparam bit [9:0] REG_FILTER = 10'h006;
   localparam bit [9:0] REG_LANE_CFG = 10'h008;
   localparam bit [9:0] REG_LANE_BIT = 10'h010;
@@ -1206,7 +1283,7 @@
   logic [31:0]   reg_rdata;
   logic [7:0]    scan_out;
 
-  asolo_ptb dut (
+  asolo_ptb_b dut (
     .clk       (clk),
     .rst_n     (rst_n),
     .rec_valid (rec_valid),
@@ -1284,6 +1361,16 @@
     rec_pending = rec_valid && rec_ready === 1'b1;
   end
 
+  // Cycles in a row that a beat has waited at the record input, and the longest wait
+  int held_cycles = 0;
+  int held_most = 0;
+
+  always @(posedge clk) begin
+    if (rec_valid === 1'b1 && rec_ready === 1'b0) held_cycles <= held_cycles + 1;
+    else held_cycles <= 0;
+    if (held_cycles > held_most) held_most <= held_cycles;
+  end
+
   // Table output monitor
   table_word_t observed [$];
   longint      observed_cycle [$];
@@ -2572,6 +2659,394 @@
     end
   endtask
 
+  // Count error-flagged fields kept against the predicates, and clean fields kept and dropped.
+  // With demand set, the record must hold both error kinds on at least two lanes.
+  function automatic void report_bypass(ptb_record_model m, string label, bit demand,
+                                        output int bypassed, output int dropped, output int kept);
+    int framing [LANES];
+    int crc [LANES];
+    int lanes_seen;
+    int framing_total;
+    int crc_total;
+    string text;
+    bypassed = 0;
+    dropped = 0;
+    kept = 0;
+    foreach (framing[l]) begin
+      framing[l] = 0;
+      crc[l] = 0;
+    end
+    foreach (m.merged[i]) begin
+      ptb_field f;
+      f = m.merged[i];
+      if ((f.ferr || f.cerr) && !m.predicate_keep(f, 0)) begin
+        bypassed++;
+        if (f.ferr) framing[f.lane]++;
+        if (f.cerr) crc[f.lane]++;
+      end else if (!f.ferr && !f.cerr) begin
+        if (f.keep_whole) kept++;
+        else dropped++;
+      end
+    end
+
+    lanes_seen = 0;
+    framing_total = 0;
+    crc_total = 0;
+    text = "";
+    foreach (framing[l]) begin
+      if (framing[l] + crc[l] > 0) lanes_seen++;
+      framing_total += framing[l];
+      crc_total += crc[l];
+      text = {text, $sformatf(", lane %0d %0d framing %0d CRC", l, framing[l], crc[l])};
+    end
+    $display("%s: %0d error-flagged fields kept against the predicates%s", label, bypassed, text);
+    $display("%s: clean fields %0d kept, %0d dropped", label, kept, dropped);
+    if (demand && (framing_total == 0 || crc_total == 0 || lanes_seen < 2 || kept == 0 ||
+                   dropped == 0))
+      fail({label, ": stimulus lacks a kind of field"});
+  endfunction
+
+  // Random traffic may end two fields of a lane in one beat, which the spacing rules forbid. The
+  // record is then drawn again.
+  function automatic void redraw_note(ptb_record_model m);
+    if (m.error != "") $display("stimulus drawn again: %s", m.error);
+  endfunction
+
+  // Stream a record, read ROWS after its last beat, then flush and check it
+  task automatic errorpass_record(ptb_record_model m, int ends [$], string label,
+                                  bit allow_splits = 0);
+    bit [31:0] rows;
+    int expected;
+    start_record(m, 1);
+    send_beats(m, 0, m.beat_stamp.size() - 1, ends);
+    wait_sent(400000);
+    wait_cycles(300);
+    reg_read(REG_ROWS, rows);
+    finish_record(m, label, allow_splits);
+
+    // Compare with the record end of a split record, which ends with every lane idle
+    expected = m.rows_before_flush();
+    if (allow_splits) begin
+      if (m.lanes_open_at_end != 0) fail({label, ": stimulus: a split record must end idle"});
+      expected = last_check.kept;
+    end
+    $display("%s: ROWS %0d before the flush, expected %0d (record end counts %0d)", label, rows,
+             expected, last_check.kept);
+    if (rows != 32'(expected))
+      fail($sformatf("%s: ROWS reads %0d before the flush, expected %0d", label, rows, expected));
+  endtask
+
+  task automatic test_errorpass();
+    ptb_record_model m;
+    int ends [$];
+    int bypassed;
+    int dropped;
+    int kept;
+    int tails;
+    int tries;
+    string label;
+
+    // drop predicate and DEFAULT_KEEP 0
+    tries = 0;
+    do begin
+      m = stim.new_record();
+      stim.error_lanes(m);
+      stim.error_traffic(m, 8 * 1500);
+      stim.error_predicates(m);
+      stim.load_beats(m, stamp_written);
+      m.compute();
+      redraw_note(m);
+      tries++;
+    end while (m.error != "" && tries < 8);
+    stim.pick_segments(m, 2, ends);
+    label = "errors beside odd values kept and the rest dropped";
+    report_bypass(m, label, 1, bypassed, dropped, kept);
+    errorpass_record(m, ends, label);
+
+    // random predicates, DEFAULT_KEEP 0
+    for (int variant = 0; variant < 2; variant++) begin
+      tries = 0;
+      do begin
+        m = stim.new_record();
+        stim.modes_lanes(m, variant);
+        stim.modes_traffic(m, 8 * 1200);
+        stim.random_predicates(m);
+        m.default_keep = 0;
+        stim.load_beats(m, stamp_written);
+        m.compute();
+        redraw_note(m);
+        tries++;
+      end while (m.error != "" && tries < 8);
+      stim.pick_segments(m, 1, ends);
+      label = $sformatf("errors under random predicates, lane set %0d", variant);
+      report_bypass(m, label, 0, bypassed, dropped, kept);
+      if (bypassed == 0) fail({label, ": stimulus: no error-flagged field the predicates drop"});
+      errorpass_record(m, ends, label);
+    end
+
+    // no predicate, DEFAULT_KEEP 0
+    tries = 0;
+    do begin
+      m = stim.new_record();
+      stim.error_lanes(m);
+      stim.error_traffic(m, 8 * 1000);
+      m.default_keep = 0;
+      stim.load_beats(m, stamp_written);
+      m.compute();
+      redraw_note(m);
+      tries++;
+    end while (m.error != "" && tries < 8);
+    stim.one_segment(m, ends);
+    label = "errors alone with DEFAULT_KEEP 0";
+    report_bypass(m, label, 0, bypassed, dropped, kept);
+    if (bypassed != m.rows.size() || kept != 0)
+      fail({label, ": stimulus: a clean field is kept"});
+    errorpass_record(m, ends, label);
+
+    // split bytes with errors
+    for (int variant = 0; variant < 2; variant++) begin
+      m = stim.new_record();
+      stim.error_split_bytes(m);
+      if (variant == 0) stim.keep_55(m);
+      else stim.drop_lane_0(m);
+      stim.keep_spi_ones(m);
+      stim.load_beats(m, stamp_written);
+      m.compute();
+      stim.pick_segments(m, 1, ends);
+      label = variant == 0 ? "split bytes with errors, keep 0x55" :
+                             "split bytes with errors, lane 0 dropped";
+      report_bypass(m, label, 0, bypassed, dropped, kept);
+      errorpass_record(m, ends, label, 1);
+      tails = variant == 0 ? 4 : 3;
+      $display("%s: %0d pieces, %0d split tails kept, expected %0d", label, last_check.pieces,
+               last_check.tails, tails);
+      if (last_check.tails != tails)
+        fail($sformatf("%s: %0d split tails kept, expected %0d", label, last_check.tails, tails));
+      if ((variant == 0) != (last_check.pieces > 0))
+        fail($sformatf("%s: %0d pieces kept", label, last_check.pieces));
+    end
+
+    // split candidate's closing piece
+    m = stim.new_record();
+    stim.split_lanes(m, 8000, 7);
+    stim.wave_reset(8 * 900, stim.idle_levels(m));
+    stim.fast_spi(m, 8 * 900);
+    stim.put(0, 300, 3500, 0);
+    stim.drop_lane_0(m);
+    stim.keep_spi_ones(m);
+    stim.load_beats(m, stamp_written);
+    stim.one_segment(m, ends);
+    label = "split candidate, lane 0 dropped";
+    errorpass_record(m, ends, label, 1);
+    $display("%s: %0d pieces, %0d closing pieces kept", label, last_check.pieces,
+             last_check.ghost_pieces);
+    if (last_check.ghost_pieces != 1 || last_check.pieces != 0)
+      fail($sformatf("%s: %0d closing pieces and %0d pieces kept, expected 1 and 0", label,
+                     last_check.ghost_pieces, last_check.pieces));
+  endtask
+
+  // Read STATUS and compare it whole
+  task automatic expect_status(bit [31:0] value, string what);
+    bit [31:0] read_value;
+    reg_read(REG_STATUS, read_value);
+    $display("stallflag: %s: STATUS %08h, STALL_SEEN %0d", what, read_value, read_value[2]);
+    if (read_value !== value)
+      fail($sformatf("%s: STATUS reads %08h, expected %08h", what, read_value, value));
+  endtask
+
+  // Read STATUS while beats flow. No reorder buffer can be full while fewer beats than the
+  // buffer depth have been taken, so STALL_SEEN must read 0 up to then.
+  task automatic poll_status(bit stall_possible, string what);
+    bit [31:0] value;
+    int reads;
+    int early;
+    int ones;
+    reads = 0;
+    ones = 0;
+    early = 0;
+    while (send_queue.size() > 0) begin
+      int taken;
+      taken = accept_cycle.size() - record_accept_base;
+      reg_read(REG_STATUS, value);
+      reads++;
+      if (value[2]) ones++;
+      if (value[2] && (!stall_possible || taken < 200))
+        fail($sformatf("%s: STALL_SEEN reads 1 with %0d beats taken", what, taken));
+      if (taken < 200) early++;
+    end
+    $display("stallflag: %s: %0d STATUS reads during traffic, %0d before 200 beats, %0d with %s",
+             what, reads, early, ones, "STALL_SEEN 1");
+  endtask
+
+  // Wait until a beat has waited at the record input longer than any restore or save takes
+  task automatic wait_buffers_full(string what);
+    int waited;
+    waited = 0;
+    while (held_cycles < 200) begin
+      @(negedge clk);
+      waited++;
+      if (waited > 100000) fail({what, ": the record input never stalls"});
+    end
+  endtask
+
+  // Four SPI lanes with a field a beat each, behind a table output that takes nothing
+  task automatic held_output_record(int beats, output ptb_record_model m, output int ends [$]);
+    bit values [$];
+    m = stim.new_record();
+    for (int n = 0; n < 4 * beats; n++) values.push_back($urandom_range(1));
+    stim.common_clock_spi(m, beats, values);
+    stim.load_beats(m, stamp_written);
+    stim.one_segment(m, ends);
+    ready_pct = 0;
+    start_record(m, 1);
+    send_beats(m, 0, m.beat_stamp.size() - 1, ends);
+  endtask
+
+  task automatic test_stallflag();
+    ptb_record_model m;
+    int ends [$];
+    bit [31:0] value;
+    bit [31:0] splits;
+    int held_before;
+    longint write_start;
+
+    expect_status(32'h0, "after reset");
+
+    // normal traffic
+    m = stim.new_record();
+    stim.mixed_lanes(m);
+    stim.mixed_traffic(m, 8 * 900, 16);
+    stim.load_beats(m, stamp_written);
+    m.compute();
+    stim.pick_segments(m, 2, ends);
+    held_most = 0;
+    start_record(m, 1);
+    send_beats(m, 0, m.beat_stamp.size() - 1, ends);
+    poll_status(0, "normal traffic");
+    finish_record(m, "stallflag normal traffic", 0);
+    $display("stallflag: normal traffic: longest wait at the record input %0d cycles", held_most);
+    expect_status(32'h0, "after normal traffic");
+
+    // table output held alone
+    held_most = 0;
+    held_output_record(152, m, ends);
+    wait_sent(100000);
+    wait_cycles(300);
+    reg_read(REG_STATUS, value);
+    $display("stallflag: table output held with %0d words due: STATUS %08h, STALL_SEEN %0d",
+             m.expected.size(), value, value[2]);
+    $display("stallflag: table output held: longest wait at the record input %0d cycles",
+             held_most);
+    if (tbl_valid !== 1'b1 || !value[4]) fail("table output held: no word waits");
+    if (value[2]) fail("table output held: STALL_SEEN set without a full reorder buffer");
+    ready_pct = 100;
+    finish_record(m, "stallflag table output held", 0);
+    expect_status(32'h0, "after the table output is released");
+
+    // full reorder buffer
+    m = stim.new_record();
+    stim.split_lanes(m, 600, 7);
+    stim.wave_reset(8 * 1600, stim.idle_levels(m));
+    stim.fast_spi(m, 8 * 1600);
+    void'(stim.uart_char(m.cfg[0], 200, 16'h5a));
+    stim.load_beats(m, stamp_written);
+    stim.one_segment(m, ends);
+    held_most = 0;
+    start_record(m, 1);
+    send_beats(m, 0, m.beat_stamp.size() - 1, ends);
+    poll_status(1, "full reorder buffer");
+    finish_record(m, "stallflag full reorder buffer", 1);
+    reg_read(REG_SPLITS, splits);
+    $display("stallflag: full reorder buffer: %0d splits, longest wait at the record input %0d %s",
+             splits, held_most, "cycles");
+    if (splits == 0) fail("stimulus: the reorder buffer never filled");
+    expect_status(32'h4, "after a full reorder buffer");
+
+    // flag stays set
+    wait_cycles(500);
+    expect_status(32'h4, "500 cycles later");
+    m = stim.new_record();
+    stim.mixed_lanes(m);
+    stim.mixed_traffic(m, 8 * 300, 16);
+    stim.load_beats(m, stamp_written);
+    stim.one_segment(m, ends);
+    run_record(m, ends, "stallflag record after the stall");
+    expect_status(32'h4, "after a record without a stall");
+
+    // writes to STATUS
+    reg_write(REG_STATUS, 32'h0);
+    expect_status(32'h4, "after writing 0");
+    reg_write(REG_STATUS, 32'hffff_fffb);
+    expect_status(32'h4, "after writing ffff_fffb");
+    reg_write(REG_STATUS, 32'h4);
+    expect_status(32'h0, "after writing 4");
+
+    // clearing write during a stall
+    held_output_record(700, m, ends);
+    wait_buffers_full("held table output");
+    reg_read(REG_STATUS, value);
+    $display("stallflag: buffers full behind the held table output: STATUS %08h, STALL_SEEN %0d",
+             value, value[2]);
+    if (!value[2]) fail("STALL_SEEN not set by reorder buffers filled behind the table output");
+    held_before = held_cycles;
+    write_start = cycle;
+    reg_write(REG_STATUS, 32'hffff_ffff);
+    if (held_cycles < held_before + int'(cycle - write_start))
+      fail("the stall ended during the clearing write");
+    reg_read(REG_STATUS, value);
+    $display("stallflag: clearing write while the stall goes on: STATUS %08h, STALL_SEEN %0d",
+             value, value[2]);
+    if (!value[2]) fail("a clearing write during a stall leaves STALL_SEEN 0");
+    $display("stallflag: not checked: a clearing write in the last cycle of a stall, %s",
+             "which the bench cannot align");
+    ready_pct = 100;
+    finish_record(m, "stallflag reorder buffers full behind the table output", 1);
+    expect_status(32'h4, "after the stall behind the table output");
+
+    // core reset, flag set
+    core_reset(5);
+    expect_status(32'h0, "after a core reset");
+
+    // core reset during a stall
+    held_output_record(700, m, ends);
+    wait_buffers_full("held table output before the reset");
+    reg_read(REG_STATUS, value);
+    $display("stallflag: buffers full before the reset: STATUS %08h, STALL_SEEN %0d", value,
+             value[2]);
+    if (!value[2]) fail("STALL_SEEN not set before the reset");
+    #3.3;
+    judging = 0;
+    rst_n = 0;
+    send_queue.delete();
+    raise_request(0, REG_STATUS, 0);
+    repeat (6) @(posedge reg_clk);
+    ready_pct = 100;
+    @(posedge reg_clk);
+    #1.7;
+    rst_n = 1;
+    finish_request(value);
+    $display("stallflag: read requested during a core reset in a stall: STATUS %08h, %s %0d",
+             value, "STALL_SEEN", value[2]);
+    if (value !== 32'h0) fail($sformatf("STATUS read right after a core reset is %08h", value));
+    wait_cycles(2);
+    observed.delete();
+    observed_cycle.delete();
+    stamp_written = 0;
+    judging = 1;
+
+    // traffic after the resets
+    m = stim.new_record();
+    stim.mixed_lanes(m);
+    stim.mixed_traffic(m, 8 * 400, 16);
+    stim.load_beats(m, stamp_written);
+    stim.one_segment(m, ends);
+    start_record(m, 1);
+    send_beats(m, 0, m.beat_stamp.size() - 1, ends);
+    poll_status(0, "normal traffic after the resets");
+    finish_record(m, "stallflag record after the resets", 0);
+    expect_status(32'h0, "after the last record");
+  endtask
+
   // Main
   initial begin
     bit [31:0] value;
@@ -2599,11 +3074,21 @@
       "segments": test_segments();
       "backpressure": test_backpressure();
       "resets": test_resets();
-      "split": test_split();
+      // Sign-off takes twelve runs at most, so stepping B's two runs ride on the nearest ones.
+      "split": begin
+        test_split();
+        core_reset(5);
+        test_stallflag();
+      end
       "bound": test_bound();
       "ageout": test_ageout();
       "flushend": test_flushend();
-      "filtersplit": test_filtersplit();
+      "filtersplit": begin
+        test_filtersplit();
+        test_errorpass();
+      end
+      "errorpass": test_errorpass();
+      "stallflag": test_stallflag();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
diff -ruN a/model/ptb_model.sv b/model/ptb_model.sv
--- a/model/ptb_model.sv
+++ b/model/ptb_model.sv
@@ -166,6 +166,7 @@
     bit        ghost;
     bit        keep_whole;
     bit        keep_piece;
+    bit        flushed;
     int        beat;
 
     function new(bit [31:0] stamp_value, int lane_number, int desc_index, bit [15:0] desc_word);
@@ -183,6 +184,7 @@
       ghost = 0;
       keep_whole = 0;
       keep_piece = 0;
+      flushed = 0;
       beat = 0;
     endfunction
 
@@ -464,6 +466,7 @@
     // End of record by flush
     function void flush();
       if (open != null) begin
+        open.flushed = 1;
         open.ferr = 1;
         open.cerr = 0;
         check_crc();
@@ -516,13 +519,20 @@
       change_cfg.push_back(lane_cfg);
     endfunction
 
-    function bit judge(ptb_field field, bit piece);
+    // Decision of the predicates and FILTER.DEFAULT_KEEP alone
+    function bit predicate_keep(ptb_field field, bit piece);
       for (int p = 0; p < PREDICATES; p++)
         if (pred[p].hits(field.lane, field.index, field.value(), piece))
           return pred[p].keep;
       return default_keep;
     endfunction
 
+    // Pass either error flag of a whole field or tail. Pieces carry no error flags, so the
+    // predicates alone judge them.
+    function bit judge(ptb_field field, bit piece);
+      return predicate_keep(field, piece) || (!piece && (field.ferr || field.cerr));
+    endfunction
+
     function void compute();
       int head [LANES];
       int best;
@@ -594,6 +604,24 @@
         if (merged[i].keep_whole) rows.push_back(merged[i].row());
       expected = table_words(rows, committed);
     endfunction
+
+    // ROWS once the last beat has been processed and before the flush. A field left open holds
+    // back every row after its start, so only the kept rows older than it count.
+    function int rows_before_flush();
+      ptb_field oldest;
+      int count;
+      oldest = null;
+      foreach (lanes[l])
+        foreach (lanes[l].fields[i])
+          if (lanes[l].fields[i].flushed)
+            if (oldest == null || row_before(lanes[l].fields[i].row(), oldest.row()))
+              oldest = lanes[l].fields[i];
+      count = 0;
+      foreach (merged[i])
+        if (merged[i].keep_whole && (oldest == null || row_before(merged[i].row(), oldest.row())))
+          count++;
+      return count;
+    endfunction
   endclass
 
   // Pages, index entries and record end for a list of kept rows
