--- a/rtl/asolo_ptb_b.sv
+++ /dev/null
@@ -1,380 +0,0 @@
-// Asolo-PTB top, stepping B
-
-module asolo_ptb_b #(
-  parameter int LANES = 4,
-  parameter bit ERROR_PASS = 1'b1,
-  parameter bit STALL_FLAG = 1'b1
-) (
-  input  logic         clk,
-  input  logic         rst_n,
-
-  // Record input
-  input  logic         rec_valid,
-  output logic         rec_ready,
-  input  logic         rec_first,
-  input  logic         rec_last,
-  input  logic [127:0] rec_data,
-
-  // Table output
-  output logic         tbl_valid,
-  input  logic         tbl_ready,
-  output logic [1:0]   tbl_kind,
-  output logic [63:0]  tbl_data,
-
-  // Register port
-  input  logic         reg_clk,
-  input  logic         rst_reg_n,
-  input  logic         reg_req,
-  input  logic         reg_we,
-  input  logic [9:0]   reg_addr,
-  input  logic [31:0]  reg_wdata,
-  output logic         reg_ack,
-  output logic [31:0]  reg_rdata,
-
-  // Test
-  input  logic         scan_en,
-  input  logic         test_mode,
-  // The chains are stitched after placement, so scan_in has no load here
-  /* verilator lint_off UNUSEDSIGNAL */
-  input  logic [7:0]   scan_in,
-  /* verilator lint_on UNUSEDSIGNAL */
-  output logic [7:0]   scan_out
-);
-
-  // Resets
-  // Each reset is also sampled as data by the other domain's synchronizer
-  /* verilator lint_off SYNCASYNCNET */
-  logic core_rst_n;
-  logic reg_rst_n;
-  /* verilator lint_on SYNCASYNCNET */
-
-  // Configuration
-  logic                ctrl_enable;
-  logic [LANES*32-1:0] lane_cfg;
-  logic [LANES*16-1:0] lane_bit;
-  logic [8*32-1:0]     pred_ctrl;
-  logic [8*21-1:0]     pred_a;
-  logic [8*21-1:0]     pred_b;
-  logic                default_keep;
-  logic                flush_start;
-  logic                stamp_load;
-  logic [31:0]         stamp_value;
-
-  // Record input to lanes
-  logic                beat_valid;
-  logic                beat_first;
-  logic                beat_last;
-  logic [31:0]         beat_stamp;
-  logic [LANES*24-1:0] lane_bits;
-  logic [31:0]         stamp_next;
-  logic                seg_start_req;
-  logic                seg_start_ack;
-  logic                  config_capture;
-  logic                issued_last;
-  logic                stall_full;
-  logic [1:0]          segment_starts;
-  logic                stall_16;
-  logic                record_idle;
-
-  // Sequencer
-  logic                 hold;
-  logic                 stop;
-  logic                 restore_valid;
-  logic [2:0]           restore_lane;
-  logic [2:0]           restore_word;
-  logic [63:0]          restore_data;
-  logic                 lane_flush;
-  logic                 record_restart;
-  logic [LANES-1:0]     split;
-  logic                 flush_busy;
-  logic                 tw_flush_req;
-  logic                 tw_flush_done;
-  logic                 drained;
-  logic                 segment_active;
-  logic                 busy;
-  logic                 sw_req;
-  logic                 sw_we;
-  logic [7:0]           sw_addr;
-  logic [63:0]          sw_wdata;
-  logic                 sw_ack;
-  logic [63:0]          sw_rdata;
-
-  // Lanes and reorder buffers
-  logic [LANES*128-1:0] save_state;
-  logic [LANES-1:0]     field_valid;
-  logic [LANES*64-1:0]  field_data;
-  logic [LANES*32-1:0]  bound_stamp;
-  logic [LANES-1:0]     bound_open;
-  logic [LANES-1:0]     bound_final;
-  logic [LANES*16-1:0]  write_count;
-  logic [LANES-1:0]     rob_room;
-  logic [LANES-1:0]     rob_empty;
-  logic [LANES-1:0]     rob_pop;
-  logic [LANES-1:0]     head_valid;
-  logic [LANES*64-1:0]  head_data;
-
-  // Commit, filter and table writer
-  logic                 commit_valid;
-  logic [63:0]          commit_data;
-  logic                 commit_empty;
-  logic [LANES-1:0]     wait_open;
-  logic                 accept;
-  logic                 row_valid;
-  logic [63:0]          row_data;
-  logic                 pass;
-  logic [31:0]          rows;
-  logic                 tbl_pending;
-
-  // Synchronize the resets
-  ptb_reset_sync u_core_reset (
-    .clk        (clk),
-    .rst_async_n(rst_n),
-    .test_mode  (test_mode),
-    .rst_n      (core_rst_n)
-  );
-
-  ptb_reset_sync u_reg_reset (
-    .clk        (reg_clk),
-    .rst_async_n(rst_reg_n),
-    .test_mode  (test_mode),
-    .rst_n      (reg_rst_n)
-  );
-
-  // Record input
-  ptb_record_in #(
-    .LANES(LANES)
-  ) u_record_in (
-    .clk           (clk),
-    .rst_n         (core_rst_n),
-    .rec_valid     (rec_valid),
-    .rec_ready     (rec_ready),
-    .rec_first     (rec_first),
-    .rec_last      (rec_last),
-    .rec_data      (rec_data),
-    .enable        (ctrl_enable),
-    .stop          (stop),
-    .hold          (hold),
-    .room          (&rob_room),
-    .lane_cfg      (lane_cfg),
-    .stamp_load    (stamp_load),
-    .stamp_value   (stamp_value),
-    .record_restart(record_restart),
-    .split_seen    (|split),
-    .stamp_next    (stamp_next),
-    .seg_start_req (seg_start_req),
-    .seg_start_ack (seg_start_ack),
-    .config_capture (config_capture),
-    .stall_full    (stall_full),
-    .stall_16      (stall_16),
-    .segment_starts(segment_starts),
-    .issued_last   (issued_last),
-    .idle          (record_idle),
-    .beat_valid    (beat_valid),
-    .beat_first    (beat_first),
-    .beat_last     (beat_last),
-    .beat_stamp    (beat_stamp),
-    .lane_bits     (lane_bits)
-  );
-
-  // Lanes, each with its reorder buffer
-  for (genvar i = 0; i < LANES; i++) begin : g_lane
-    ptb_lane #(
-      .LANE(i)
-    ) u_lane (
-      .clk           (clk),
-      .rst_n         (core_rst_n),
-      .scan_en       (scan_en),
-      .beat_valid    (beat_valid),
-      .beat_first    (beat_first),
-      .beat_last     (beat_last),
-      .beat_stamp    (beat_stamp),
-      .bits          (lane_bits[i*24 +: 24]),
-      .cfg           (lane_cfg[i*32 +: 32]),
-      .bit_period    (lane_bit[i*16 +: 16]),
-      .config_capture (config_capture),
-      .restore_valid (restore_valid),
-      .restore_lane  (restore_lane),
-      .restore_word  (restore_word),
-      .restore_data  (restore_data),
-      .save_state    (save_state[i*128 +: 128]),
-      .flush         (lane_flush),
-      .split         (split[i]),
-      .record_restart(record_restart),
-      .restart_stamp (stamp_next),
-      .field_valid   (field_valid[i]),
-      .field_data    (field_data[i*64 +: 64]),
-      .bound_stamp   (bound_stamp[i*32 +: 32]),
-      .bound_open    (bound_open[i]),
-      .bound_final   (bound_final[i]),
-      .write_count   (write_count[i*16 +: 16])
-    );
-
-    ptb_rob #(
-      .LANE(i)
-    ) u_rob (
-      .clk        (clk),
-      .rst_n      (core_rst_n),
-      .scan_en    (scan_en),
-      .field_valid(field_valid[i]),
-      .field_data (field_data[i*64 +: 64]),
-      .room       (rob_room[i]),
-      .empty      (rob_empty[i]),
-      .pop        (rob_pop[i]),
-      .head_valid (head_valid[i]),
-      .head_data  (head_data[i*64 +: 64])
-    );
-  end
-
-  // Commit
-  ptb_commit #(
-    .LANES(LANES)
-  ) u_commit (
-    .clk           (clk),
-    .rst_n         (core_rst_n),
-    .scan_en       (scan_en),
-    .push_valid    (head_valid),
-    .push_data     (head_data),
-    .pop           (rob_pop),
-    .bound_stamp   (bound_stamp),
-    .bound_open    (bound_open),
-    .bound_final   (bound_final),
-    .write_count   (write_count),
-    .out_valid     (commit_valid),
-    .out_data      (commit_data),
-    .out_ready     (accept),
-    .wait_open     (wait_open),
-    .empty         (commit_empty),
-    .record_restart(record_restart)
-  );
-
-  // Filter
-  ptb_filter #(
-    .ERROR_PASS(ERROR_PASS)
-  ) u_filter (
-    .clk         (clk),
-    .rst_n       (core_rst_n),
-    .in_valid    (commit_valid),
-    .in_data     (commit_data),
-    .pred_ctrl   (pred_ctrl),
-    .pred_a      (pred_a),
-    .pred_b      (pred_b),
-    .default_keep(default_keep),
-    .row_valid   (row_valid),
-    .row_data    (row_data),
-    .pass        (pass)
-  );
-
-  // Table writer
-  // The committed count only feeds the record end word inside the unit
-  /* verilator lint_off PINCONNECTEMPTY */
-  ptb_table_writer u_table_writer (
-    .clk       (clk),
-    .rst_n     (core_rst_n),
-    .scan_en   (scan_en),
-    .row_valid (row_valid),
-    .pass      (pass),
-    .row_data  (row_data),
-    .flush_req (tw_flush_req),
-    .tbl_ready (tbl_ready),
-    .accept    (accept),
-    .flush_done(tw_flush_done),
-    .rows      (rows),
-    .committed (),
-    .pending   (tbl_pending),
-    .tbl_valid (tbl_valid),
-    .tbl_kind  (tbl_kind),
-    .tbl_data  (tbl_data)
-  );
-  /* verilator lint_on PINCONNECTEMPTY */
-
-  // Descriptor and sequencer
-  assign drained = record_idle
-                && (&rob_empty)
-                && commit_empty
-                && (&bound_final);
-
-  ptb_descriptor #(
-    .LANES(LANES)
-  ) u_descriptor (
-    .clk           (clk),
-    .rst_n         (core_rst_n),
-    .seg_start_req (seg_start_req),
-    .seg_start_ack (seg_start_ack),
-    .config_capture (config_capture),
-    .issued_last   (issued_last),
-    .record_idle   (record_idle),
-    .hold          (hold),
-    .stop          (stop),
-    .restore_valid (restore_valid),
-    .restore_lane  (restore_lane),
-    .restore_word  (restore_word),
-    .restore_data  (restore_data),
-    .save_state    (save_state),
-    .lane_flush    (lane_flush),
-    .record_restart(record_restart),
-    .split         (split),
-    .wait_open     (wait_open),
-    .stall_16      (stall_16),
-    .flush_start   (flush_start),
-    .flush_busy    (flush_busy),
-    .tw_flush_req  (tw_flush_req),
-    .tw_flush_done (tw_flush_done),
-    .drained       (drained),
-    .sw_req        (sw_req),
-    .sw_we         (sw_we),
-    .sw_addr       (sw_addr),
-    .sw_wdata      (sw_wdata),
-    .sw_ack        (sw_ack),
-    .sw_rdata      (sw_rdata),
-    .segment_active(segment_active),
-    .busy          (busy)
-  );
-
-  // Register port and register file
-  ptb_reg_port #(
-    .LANES     (LANES),
-    .STALL_FLAG(STALL_FLAG)
-  ) u_reg_port (
-    .reg_clk       (reg_clk),
-    .reg_rst_n     (reg_rst_n),
-    .reg_req       (reg_req),
-    .reg_we        (reg_we),
-    .reg_addr      (reg_addr),
-    .reg_wdata     (reg_wdata),
-    .reg_ack       (reg_ack),
-    .reg_rdata     (reg_rdata),
-    .clk           (clk),
-    .rst_n         (core_rst_n),
-    .scan_en       (scan_en),
-    .ctrl_enable   (ctrl_enable),
-    .lane_cfg      (lane_cfg),
-    .lane_bit      (lane_bit),
-    .pred_ctrl     (pred_ctrl),
-    .pred_a        (pred_a),
-    .pred_b        (pred_b),
-    .default_keep  (default_keep),
-    .flush_start   (flush_start),
-    .stamp_load    (stamp_load),
-    .stamp_value   (stamp_value),
-    .split         (split),
-    .stamp_next    (stamp_next),
-    .rows          (rows),
-    .flush_busy    (flush_busy),
-    .segment_active(segment_active),
-    .busy          (busy),
-    .tbl_pending   (tbl_pending),
-    .stall_full    (stall_full),
-    .segment_starts(segment_starts),
-    .config_capture(config_capture),
-    .sw_req        (sw_req),
-    .sw_we         (sw_we),
-    .sw_addr       (sw_addr),
-    .sw_wdata      (sw_wdata),
-    .sw_ack        (sw_ack),
-    .sw_rdata      (sw_rdata)
-  );
-
-  // Scan chains are stitched in the layout
-  assign scan_out = '0;
-
-endmodule
--- /dev/null
+++ b/rtl/asolo_ptb_c.sv
@@ -0,0 +1,385 @@
+// Asolo-PTB top, stepping C
+
+module asolo_ptb_c #(
+  parameter int LANES = 4,
+  parameter bit ERROR_PASS = 1'b1,
+  parameter bit STALL_FLAG = 1'b1,
+  parameter bit RECORD_FIX = 1'b1
+) (
+  input  logic         clk,
+  input  logic         rst_n,
+
+  // Record input
+  input  logic         rec_valid,
+  output logic         rec_ready,
+  input  logic         rec_first,
+  input  logic         rec_last,
+  input  logic [127:0] rec_data,
+
+  // Table output
+  output logic         tbl_valid,
+  input  logic         tbl_ready,
+  output logic [1:0]   tbl_kind,
+  output logic [63:0]  tbl_data,
+
+  // Register port
+  input  logic         reg_clk,
+  input  logic         rst_reg_n,
+  input  logic         reg_req,
+  input  logic         reg_we,
+  input  logic [9:0]   reg_addr,
+  input  logic [31:0]  reg_wdata,
+  output logic         reg_ack,
+  output logic [31:0]  reg_rdata,
+
+  // Test
+  input  logic         scan_en,
+  input  logic         test_mode,
+  // The chains are stitched after placement, so scan_in has no load here
+  /* verilator lint_off UNUSEDSIGNAL */
+  input  logic [7:0]   scan_in,
+  /* verilator lint_on UNUSEDSIGNAL */
+  output logic [7:0]   scan_out
+);
+
+  // Resets
+  // Each reset is also sampled as data by the other domain's synchronizer
+  /* verilator lint_off SYNCASYNCNET */
+  logic core_rst_n;
+  logic reg_rst_n;
+  /* verilator lint_on SYNCASYNCNET */
+
+  // Configuration
+  logic                ctrl_enable;
+  logic [LANES*32-1:0] lane_cfg;
+  logic [LANES*16-1:0] lane_bit;
+  logic [8*32-1:0]     pred_ctrl;
+  logic [8*21-1:0]     pred_a;
+  logic [8*21-1:0]     pred_b;
+  logic                default_keep;
+  logic                flush_start;
+  logic                stamp_load;
+  logic [31:0]         stamp_value;
+
+  // Record input to lanes
+  logic                beat_valid;
+  logic                beat_first;
+  logic                beat_last;
+  logic [31:0]         beat_stamp;
+  logic [LANES*24-1:0] lane_bits;
+  logic [31:0]         stamp_next;
+  logic                seg_start_req;
+  logic                seg_start_ack;
+  logic                  config_capture;
+  logic                issued_last;
+  logic                stall_full;
+  logic [1:0]          segment_starts;
+  logic                stall_16;
+  logic                record_idle;
+
+  // Sequencer
+  logic                 hold;
+  logic                 stop;
+  logic                 restore_valid;
+  logic [2:0]           restore_lane;
+  logic [2:0]           restore_word;
+  logic [63:0]          restore_data;
+  logic                 lane_flush;
+  logic                 record_restart;
+  logic [LANES-1:0]     split;
+  logic                 flush_busy;
+  logic                 tw_flush_req;
+  logic                 tw_flush_done;
+  logic                 drained;
+  logic                 segment_active;
+  logic                 busy;
+  logic                 sw_req;
+  logic                 sw_we;
+  logic [7:0]           sw_addr;
+  logic [63:0]          sw_wdata;
+  logic                 sw_ack;
+  logic [63:0]          sw_rdata;
+
+  // Lanes and reorder buffers
+  logic [LANES*128-1:0] save_state;
+  logic [LANES-1:0]     field_valid;
+  logic [LANES*64-1:0]  field_data;
+  logic [LANES*32-1:0]  bound_stamp;
+  logic [LANES-1:0]     bound_open;
+  logic [LANES-1:0]     bound_final;
+  logic [LANES*16-1:0]  write_count;
+  logic [LANES-1:0]     rob_room;
+  logic [LANES-1:0]     rob_empty;
+  logic [LANES-1:0]     rob_pop;
+  logic [LANES-1:0]     head_valid;
+  logic [LANES*64-1:0]  head_data;
+
+  // Commit, filter and table writer
+  logic                 commit_valid;
+  logic [63:0]          commit_data;
+  logic                 commit_empty;
+  logic [LANES-1:0]     wait_open;
+  logic                 accept;
+  logic                 row_valid;
+  logic [63:0]          row_data;
+  logic                 pass;
+  logic [31:0]          rows;
+  logic                 tbl_pending;
+
+  // Synchronize the resets
+  ptb_reset_sync u_core_reset (
+    .clk        (clk),
+    .rst_async_n(rst_n),
+    .test_mode  (test_mode),
+    .rst_n      (core_rst_n)
+  );
+
+  ptb_reset_sync u_reg_reset (
+    .clk        (reg_clk),
+    .rst_async_n(rst_reg_n),
+    .test_mode  (test_mode),
+    .rst_n      (reg_rst_n)
+  );
+
+  // Record input
+  ptb_record_in #(
+    .LANES     (LANES),
+    .RECORD_FIX(RECORD_FIX)
+  ) u_record_in (
+    .clk           (clk),
+    .rst_n         (core_rst_n),
+    .rec_valid     (rec_valid),
+    .rec_ready     (rec_ready),
+    .rec_first     (rec_first),
+    .rec_last      (rec_last),
+    .rec_data      (rec_data),
+    .enable        (ctrl_enable),
+    .stop          (stop),
+    .hold          (hold),
+    .room          (&rob_room),
+    .lane_cfg      (lane_cfg),
+    .stamp_load    (stamp_load),
+    .stamp_value   (stamp_value),
+    .record_restart(record_restart),
+    .split_seen    (|split),
+    .stamp_next    (stamp_next),
+    .seg_start_req (seg_start_req),
+    .seg_start_ack (seg_start_ack),
+    .config_capture (config_capture),
+    .stall_full    (stall_full),
+    .stall_16      (stall_16),
+    .segment_starts(segment_starts),
+    .issued_last   (issued_last),
+    .idle          (record_idle),
+    .beat_valid    (beat_valid),
+    .beat_first    (beat_first),
+    .beat_last     (beat_last),
+    .beat_stamp    (beat_stamp),
+    .lane_bits     (lane_bits)
+  );
+
+  // Lanes, each with its reorder buffer
+  for (genvar i = 0; i < LANES; i++) begin : g_lane
+    ptb_lane #(
+      .LANE      (i),
+      .RECORD_FIX(RECORD_FIX)
+    ) u_lane (
+      .clk           (clk),
+      .rst_n         (core_rst_n),
+      .scan_en       (scan_en),
+      .beat_valid    (beat_valid),
+      .beat_first    (beat_first),
+      .beat_last     (beat_last),
+      .beat_stamp    (beat_stamp),
+      .bits          (lane_bits[i*24 +: 24]),
+      .cfg           (lane_cfg[i*32 +: 32]),
+      .bit_period    (lane_bit[i*16 +: 16]),
+      .config_capture (config_capture),
+      .restore_valid (restore_valid),
+      .restore_lane  (restore_lane),
+      .restore_word  (restore_word),
+      .restore_data  (restore_data),
+      .save_state    (save_state[i*128 +: 128]),
+      .flush         (lane_flush),
+      .split         (split[i]),
+      .record_restart(record_restart),
+      .restart_stamp (stamp_next),
+      .field_valid   (field_valid[i]),
+      .field_data    (field_data[i*64 +: 64]),
+      .bound_stamp   (bound_stamp[i*32 +: 32]),
+      .bound_open    (bound_open[i]),
+      .bound_final   (bound_final[i]),
+      .write_count   (write_count[i*16 +: 16])
+    );
+
+    ptb_rob #(
+      .LANE(i)
+    ) u_rob (
+      .clk        (clk),
+      .rst_n      (core_rst_n),
+      .scan_en    (scan_en),
+      .field_valid(field_valid[i]),
+      .field_data (field_data[i*64 +: 64]),
+      .room       (rob_room[i]),
+      .empty      (rob_empty[i]),
+      .pop        (rob_pop[i]),
+      .head_valid (head_valid[i]),
+      .head_data  (head_data[i*64 +: 64])
+    );
+  end
+
+  // Commit
+  ptb_commit #(
+    .LANES(LANES)
+  ) u_commit (
+    .clk           (clk),
+    .rst_n         (core_rst_n),
+    .scan_en       (scan_en),
+    .push_valid    (head_valid),
+    .push_data     (head_data),
+    .pop           (rob_pop),
+    .bound_stamp   (bound_stamp),
+    .bound_open    (bound_open),
+    .bound_final   (bound_final),
+    .write_count   (write_count),
+    .out_valid     (commit_valid),
+    .out_data      (commit_data),
+    .out_ready     (accept),
+    .wait_open     (wait_open),
+    .empty         (commit_empty),
+    .record_restart(record_restart)
+  );
+
+  // Filter
+  ptb_filter #(
+    .ERROR_PASS(ERROR_PASS)
+  ) u_filter (
+    .clk         (clk),
+    .rst_n       (core_rst_n),
+    .in_valid    (commit_valid),
+    .in_data     (commit_data),
+    .pred_ctrl   (pred_ctrl),
+    .pred_a      (pred_a),
+    .pred_b      (pred_b),
+    .default_keep(default_keep),
+    .row_valid   (row_valid),
+    .row_data    (row_data),
+    .pass        (pass)
+  );
+
+  // Table writer
+  // The committed count only feeds the record end word inside the unit
+  /* verilator lint_off PINCONNECTEMPTY */
+  ptb_table_writer u_table_writer (
+    .clk       (clk),
+    .rst_n     (core_rst_n),
+    .scan_en   (scan_en),
+    .row_valid (row_valid),
+    .pass      (pass),
+    .row_data  (row_data),
+    .flush_req (tw_flush_req),
+    .tbl_ready (tbl_ready),
+    .accept    (accept),
+    .flush_done(tw_flush_done),
+    .rows      (rows),
+    .committed (),
+    .pending   (tbl_pending),
+    .tbl_valid (tbl_valid),
+    .tbl_kind  (tbl_kind),
+    .tbl_data  (tbl_data)
+  );
+  /* verilator lint_on PINCONNECTEMPTY */
+
+  // Descriptor and sequencer
+  assign drained = record_idle
+                && (&rob_empty)
+                && commit_empty
+                && (&bound_final);
+
+  ptb_descriptor #(
+    .LANES     (LANES),
+    .RECORD_FIX(RECORD_FIX)
+  ) u_descriptor (
+    .clk           (clk),
+    .rst_n         (core_rst_n),
+    .seg_start_req (seg_start_req),
+    .seg_start_ack (seg_start_ack),
+    .config_capture (config_capture),
+    .issued_last   (issued_last),
+    .record_idle   (record_idle),
+    .hold          (hold),
+    .stop          (stop),
+    .restore_valid (restore_valid),
+    .restore_lane  (restore_lane),
+    .restore_word  (restore_word),
+    .restore_data  (restore_data),
+    .save_state    (save_state),
+    .lane_flush    (lane_flush),
+    .record_restart(record_restart),
+    .split         (split),
+    .wait_open     (wait_open),
+    .stall_16      (stall_16),
+    .flush_start   (flush_start),
+    .flush_busy    (flush_busy),
+    .tw_flush_req  (tw_flush_req),
+    .tw_flush_done (tw_flush_done),
+    .drained       (drained),
+    .sw_req        (sw_req),
+    .sw_we         (sw_we),
+    .sw_addr       (sw_addr),
+    .sw_wdata      (sw_wdata),
+    .sw_ack        (sw_ack),
+    .sw_rdata      (sw_rdata),
+    .segment_active(segment_active),
+    .busy          (busy)
+  );
+
+  // Register port and register file
+  ptb_reg_port #(
+    .LANES     (LANES),
+    .STALL_FLAG(STALL_FLAG),
+    .RECORD_FIX(RECORD_FIX)
+  ) u_reg_port (
+    .reg_clk       (reg_clk),
+    .reg_rst_n     (reg_rst_n),
+    .reg_req       (reg_req),
+    .reg_we        (reg_we),
+    .reg_addr      (reg_addr),
+    .reg_wdata     (reg_wdata),
+    .reg_ack       (reg_ack),
+    .reg_rdata     (reg_rdata),
+    .clk           (clk),
+    .rst_n         (core_rst_n),
+    .scan_en       (scan_en),
+    .ctrl_enable   (ctrl_enable),
+    .lane_cfg      (lane_cfg),
+    .lane_bit      (lane_bit),
+    .pred_ctrl     (pred_ctrl),
+    .pred_a        (pred_a),
+    .pred_b        (pred_b),
+    .default_keep  (default_keep),
+    .flush_start   (flush_start),
+    .stamp_load    (stamp_load),
+    .stamp_value   (stamp_value),
+    .split         (split),
+    .stamp_next    (stamp_next),
+    .rows          (rows),
+    .flush_busy    (flush_busy),
+    .segment_active(segment_active),
+    .busy          (busy),
+    .tbl_pending   (tbl_pending),
+    .stall_full    (stall_full),
+    .segment_starts(segment_starts),
+    .config_capture(config_capture),
+    .sw_req        (sw_req),
+    .sw_we         (sw_we),
+    .sw_addr       (sw_addr),
+    .sw_wdata      (sw_wdata),
+    .sw_ack        (sw_ack),
+    .sw_rdata      (sw_rdata)
+  );
+
+  // Scan chains are stitched in the layout
+  assign scan_out = '0;
+
+endmodule
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -11,4 +11,4 @@
 rtl/ptb_table_writer.sv
 rtl/ptb_descriptor.sv
 rtl/ptb_reg_port.sv
-rtl/asolo_ptb_b.sv
+rtl/asolo_ptb_c.sv
