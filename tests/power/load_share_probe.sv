// Load-share probe

`timescale 1ns/1ps

// Refuse implicit nets, so that a bind naming a signal the RTL lacks stops the build
`default_nettype none

package load_share_pkg;

  localparam string DUT_SCOPE = "load_share_probe.bench.dut.";

  // Modules named by the binds below
  // A bind whose module is missing is dropped without a message, so the probe
  // top stops the run unless every module here got counters, and no other did.
  localparam int BOUND_COUNT = 13;
  localparam string BOUND_MODULES [BOUND_COUNT] = '{
    "ptb_clock_gate",
    "ptb_record_in",
    "ptb_lane",
    "ptb_rob",
    "ptb_commit",
    "ptb_filter",
    "ptb_table_writer",
    "ptb_descriptor",
    "ptb_reg_port",
    "ptb_sync",
    "ptb_reset_sync",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  };

  int counters [string];

  // Name the design scope that holds a counter
  function automatic string scope_of(string path);
    int last;
    last = path.len();
    for (int index = path.len() - 1; index >= 0; index--) begin
      if (path[index] == ".") begin
        last = index;
        break;
      end
    end
    if (path.substr(0, DUT_SCOPE.len() - 1) != DUT_SCOPE) begin
      $fatal(1, "load share: counter %s is outside %s", path, DUT_SCOPE);
    end
    if (last < DUT_SCOPE.len()) begin
      return "";
    end
    return path.substr(DUT_SCOPE.len(), last - 1);
  endfunction

  // Format a share
  function automatic string percent(longint part, longint whole);
    if (whole == 0) begin
      return "-";
    end
    return $sformatf("%0.2f", 100.0 * real'(part) / real'(whole));
  endfunction

endpackage

// Clock gates
// The bind reaches every ptb_clock_gate instance, so a gate added to the RTL
// is reported without a new line here.
bind ptb_clock_gate load_share_gate #(.MODULE_NAME("ptb_clock_gate")) ls_gate (
  .clk        (clk),
  .enable     (enable),
  .test_enable(test_enable),
  .gated_clk  (gated_clk)
);

// Bank macros
// A bank line names the bound module, the counter, the root clock, the
// register's own clock and the register. The _IF forms add the load enable as
// the RTL writes it, and the CHECK forms mark registers that feed only
// assertions.
`define LOAD(MODULE, ID, ROOT, CLOCK, VALUE) \
  bind MODULE load_share_bank #(.MODULE_NAME(`"MODULE`"), .NAME(`"VALUE`"), .CLOCK_NAME(`"CLOCK`"), \
                                .ORDER(`__LINE__)) ID ( \
    .root_clk(ROOT), .register_clk(CLOCK), .value(256'(VALUE)), .width($bits(VALUE)), .enable(1'b0));

`define LOAD_IF(MODULE, ID, ROOT, CLOCK, VALUE, ENABLE) \
  bind MODULE load_share_bank #(.MODULE_NAME(`"MODULE`"), .NAME(`"VALUE`"), .CLOCK_NAME(`"CLOCK`"), \
                                .ORDER(`__LINE__), \
                                .HAS_ENABLE(1'b1), .ENABLE_TEXT(`"ENABLE`")) ID ( \
    .root_clk(ROOT), .register_clk(CLOCK), .value(256'(VALUE)), .width($bits(VALUE)), .enable(ENABLE));

`define CHECK(MODULE, ID, ROOT, CLOCK, VALUE) \
  bind MODULE load_share_bank #(.MODULE_NAME(`"MODULE`"), .NAME(`"VALUE`"), .CLOCK_NAME(`"CLOCK`"), \
                                .ORDER(`__LINE__), \
                                .CHECK_ONLY(1'b1)) ID ( \
    .root_clk(ROOT), .register_clk(CLOCK), .value(256'(VALUE)), .width($bits(VALUE)), .enable(1'b0));

`define CHECK_IF(MODULE, ID, ROOT, CLOCK, VALUE, ENABLE) \
  bind MODULE load_share_bank #(.MODULE_NAME(`"MODULE`"), .NAME(`"VALUE`"), .CLOCK_NAME(`"CLOCK`"), \
                                .ORDER(`__LINE__), \
                                .HAS_ENABLE(1'b1), .ENABLE_TEXT(`"ENABLE`"), .CHECK_ONLY(1'b1)) ID ( \
    .root_clk(ROOT), .register_clk(CLOCK), .value(256'(VALUE)), .width($bits(VALUE)), .enable(ENABLE));

// SRAM use macro
// TAKEN is true in each cycle in which the unit passes on one word read from MACRO.
`define USE(MODULE, ID, MACRO, TAKEN) \
  bind MODULE load_share_use #(.MODULE_NAME(`"MODULE`"), .MACRO_NAME(`"MACRO`"), .TAKEN_TEXT(`"TAKEN`")) ID ( \
    .clk(clk), .taken(TAKEN));

// Record input
`LOAD(ptb_record_in, ls_port_valid, clk, clk, port_valid)
`LOAD(ptb_record_in, ls_port_beat, clk, clk, port_beat)
`LOAD_IF(ptb_record_in, ls_slot0_valid, clk, clk, slot0_valid,
  (issue && !slot1_valid) || (!issue && port_valid && !slot0_valid))
`LOAD_IF(ptb_record_in, ls_slot1_valid, clk, clk, slot1_valid,
  (issue && slot1_valid) || (!issue && port_valid && slot0_valid))
`LOAD_IF(ptb_record_in, ls_slot0_beat, clk, clk, slot0_beat,
  (issue && (slot1_valid || slot0_valid)) || (!issue && port_valid && !slot0_valid))
`LOAD_IF(ptb_record_in, ls_slot1_beat, clk, clk, slot1_beat,
  (issue && slot1_valid) || (!issue && port_valid && slot0_valid))
`LOAD(ptb_record_in, ls_rec_ready, clk, clk, rec_ready)
`LOAD_IF(ptb_record_in, ls_head_restored, clk, clk, head_restored, issue || seg_start_ack)
`LOAD(ptb_record_in, ls_seg_start_req, clk, clk, seg_start_req)
`LOAD_IF(ptb_record_in, ls_channel_select, clk, clk, channel_select, config_capture)
`LOAD_IF(ptb_record_in, ls_stamp_next, clk, clk, stamp_next, stamp_load || record_restart || issue)
`LOAD_IF(ptb_record_in, ls_restart_value, clk, clk, restart_value, stamp_load)
`LOAD(ptb_record_in, ls_beat_valid, clk, clk, beat_valid)
`LOAD(ptb_record_in, ls_issued_last, clk, clk, issued_last)
`LOAD(ptb_record_in, ls_beat_first, clk, clk, beat_first)
`LOAD(ptb_record_in, ls_beat_last, clk, clk, beat_last)
`LOAD(ptb_record_in, ls_beat_stamp, clk, clk, beat_stamp)
`LOAD(ptb_record_in, ls_lane_bits, clk, clk, lane_bits)
`LOAD(ptb_record_in, ls_stall_full, clk, clk, stall_full)
`LOAD_IF(ptb_record_in, ls_stall_count, clk, clk, stall_count,
  !stall_full || split_seen || (stall_count != 5'd16))
`LOAD(ptb_record_in, ls_stall_16, clk, clk, stall_16)
`LOAD(ptb_record_in, ls_idle, clk, clk, idle)

// Decoder lanes
// Every lane register is clocked by lane_clk, behind the lane's clock gate.
`LOAD(ptb_lane, ls_work_delayed, clk, lane_clk, work_delayed)
`LOAD(ptb_lane, ls_transport_valid, clk, lane_clk, transport_valid)
`LOAD(ptb_lane, ls_transport_bits, clk, lane_clk, transport_bits)
`LOAD(ptb_lane, ls_transport_stamp, clk, lane_clk, transport_stamp)
`LOAD_IF(ptb_lane, ls_mode, clk, lane_clk, mode, config_capture)
`LOAD_IF(ptb_lane, ls_data_invert, clk, lane_clk, data_invert, config_capture)
`LOAD_IF(ptb_lane, ls_clock_invert, clk, lane_clk, clock_invert, config_capture)
`LOAD_IF(ptb_lane, ls_select_invert, clk, lane_clk, select_invert, config_capture)
`LOAD_IF(ptb_lane, ls_char_bits, clk, lane_clk, char_bits, config_capture)
`LOAD_IF(ptb_lane, ls_parity_mode, clk, lane_clk, parity_mode, config_capture)
`LOAD_IF(ptb_lane, ls_period, clk, lane_clk, period, config_capture)
`LOAD_IF(ptb_lane, ls_layout_0, clk, lane_clk, layout[63:0], restore_hit && (restore_word == 3'd0))
`LOAD_IF(ptb_lane, ls_layout_1, clk, lane_clk, layout[127:64], restore_hit && (restore_word == 3'd1))
`LOAD_IF(ptb_lane, ls_layout_2, clk, lane_clk, layout[191:128], restore_hit && (restore_word == 3'd2))
`LOAD_IF(ptb_lane, ls_layout_3, clk, lane_clk, layout[255:192], restore_hit && (restore_word == 3'd3))
`LOAD_IF(ptb_lane, ls_state, clk, lane_clk, state,
  restore_hit || transport_valid || flush || split)
`LOAD_IF(ptb_lane, ls_position, clk, lane_clk, position, restart_pending || transport_valid)
`LOAD_IF(ptb_lane, ls_final_bound, clk, lane_clk, final_bound, flush || restart_pending)
`LOAD_IF(ptb_lane, ls_bound_hold, clk, lane_clk, bound_hold,
  (restore_hit && (restore_word == 3'd0)) || transport_valid || flush || split || restart_pending)
`LOAD(ptb_lane, ls_restart_pending, clk, lane_clk, restart_pending)
`LOAD(ptb_lane, ls_emit_valid, clk, lane_clk, emit_valid)
`LOAD(ptb_lane, ls_emission, clk, lane_clk, emission)
`LOAD(ptb_lane, ls_field_valid, clk, lane_clk, field_valid)
`LOAD_IF(ptb_lane, ls_write_count, clk, lane_clk, write_count, emit_valid)
`LOAD_IF(ptb_lane, ls_bound_stamp, clk, lane_clk, bound_stamp, !bound_hold)
`LOAD_IF(ptb_lane, ls_bound_open, clk, lane_clk, bound_open, !bound_hold)
`LOAD(ptb_lane, ls_bound_final, clk, lane_clk, bound_final)
`LOAD_IF(ptb_lane, ls_field_data, clk, lane_clk, field_data, emit_valid)

// Reorder buffers
`LOAD(ptb_rob, ls_write_pointer, clk, clk, write_pointer)
`LOAD(ptb_rob, ls_read_pointer, clk, clk, read_pointer)
`LOAD(ptb_rob, ls_credits, clk, clk, credits)
`LOAD(ptb_rob, ls_room, clk, clk, room)
`LOAD(ptb_rob, ls_empty, clk, clk, empty)
`LOAD(ptb_rob, ls_reading, clk, clk, reading)
`LOAD(ptb_rob, ls_capture_valid, clk, clk, capture_valid)
`LOAD(ptb_rob, ls_head_valid, clk, clk, head_valid)
`LOAD(ptb_rob, ls_capture_data, clk, clk, capture_data)
`LOAD(ptb_rob, ls_head_data, clk, clk, head_data)
`CHECK(ptb_rob, ls_checking, clk, clk, checking)

// Commit unit
`LOAD(ptb_commit, ls_report_open, clk, clk, report_open)
`LOAD(ptb_commit, ls_report_final, clk, clk, report_final)
`LOAD(ptb_commit, ls_report_count, clk, clk, report_count)
`LOAD(ptb_commit, ls_ready, clk, clk, ready)

// List one prefetch FIFO's banks, each slot on its own
`define FIFO_LANE(LANE) \
  `LOAD_IF(ptb_commit, ls_slot_``LANE``_0, clk, clk, g_fifo[LANE].slot[0], \
    g_fifo[LANE].push && g_fifo[LANE].slot_write[0]) \
  `LOAD_IF(ptb_commit, ls_slot_``LANE``_1, clk, clk, g_fifo[LANE].slot[1], \
    g_fifo[LANE].push && g_fifo[LANE].slot_write[1]) \
  `LOAD_IF(ptb_commit, ls_slot_``LANE``_2, clk, clk, g_fifo[LANE].slot[2], \
    g_fifo[LANE].push && g_fifo[LANE].slot_write[2]) \
  `LOAD_IF(ptb_commit, ls_slot_``LANE``_3, clk, clk, g_fifo[LANE].slot[3], \
    g_fifo[LANE].push && g_fifo[LANE].slot_write[3]) \
  `LOAD_IF(ptb_commit, ls_slot_``LANE``_4, clk, clk, g_fifo[LANE].slot[4], \
    g_fifo[LANE].push && g_fifo[LANE].slot_write[4]) \
  `LOAD_IF(ptb_commit, ls_slot_``LANE``_5, clk, clk, g_fifo[LANE].slot[5], \
    g_fifo[LANE].push && g_fifo[LANE].slot_write[5]) \
  `LOAD_IF(ptb_commit, ls_slot_``LANE``_6, clk, clk, g_fifo[LANE].slot[6], \
    g_fifo[LANE].push && g_fifo[LANE].slot_write[6]) \
  `LOAD_IF(ptb_commit, ls_payload_``LANE, clk, clk, g_fifo[LANE].payload, g_fifo[LANE].head_free) \
  `LOAD_IF(ptb_commit, ls_stamp_``LANE, clk, clk, g_fifo[LANE].stamp, g_fifo[LANE].head_free) \
  `LOAD(ptb_commit, ls_valid_``LANE, clk, clk, g_fifo[LANE].valid) \
  `LOAD(ptb_commit, ls_count_``LANE, clk, clk, g_fifo[LANE].count) \
  `LOAD_IF(ptb_commit, ls_slot_read_``LANE, clk, clk, g_fifo[LANE].slot_read, g_fifo[LANE].refill) \
  `LOAD_IF(ptb_commit, ls_slot_write_``LANE, clk, clk, g_fifo[LANE].slot_write, g_fifo[LANE].keep) \
  `LOAD(ptb_commit, ls_received_``LANE, clk, clk, g_fifo[LANE].received)

`FIFO_LANE(0)
`FIFO_LANE(1)
`FIFO_LANE(2)
`FIFO_LANE(3)

`LOAD(ptb_commit, ls_out_valid, clk, clk, out_valid)
`LOAD(ptb_commit, ls_pop, clk, clk, pop)
`LOAD(ptb_commit, ls_wait_open, clk, clk, wait_open)
`LOAD(ptb_commit, ls_empty, clk, clk, empty)
`LOAD_IF(ptb_commit, ls_out_data, clk, clk, out_data, commit)
`CHECK(ptb_commit, ls_report_stamp, clk, clk, report_stamp)
`CHECK(ptb_commit, ls_checking, clk, clk, checking)
`CHECK(ptb_commit, ls_restart_delay, clk, clk, restart_delay)
`CHECK_IF(ptb_commit, ls_last_valid, clk, clk, last_valid, record_restart || commit)
`CHECK_IF(ptb_commit, ls_last_stamp, clk, clk, last_stamp, !record_restart && commit)
`CHECK_IF(ptb_commit, ls_last_lane, clk, clk, last_lane, !record_restart && commit)

// Filter
`LOAD(ptb_filter, ls_row_valid, clk, clk, row_valid)
`LOAD(ptb_filter, ls_row_data, clk, clk, row_data)
`LOAD(ptb_filter, ls_match_q, clk, clk, match_q)
`LOAD(ptb_filter, ls_keep_q, clk, clk, keep_q)
`LOAD(ptb_filter, ls_default_keep_q, clk, clk, default_keep_q)

// Table writer
`LOAD_IF(ptb_table_writer, ls_page_rows_0, clk, clk, page_rows[0], page_free[0] || page_write[0])
`LOAD_IF(ptb_table_writer, ls_closed_0, clk, clk, closed[0], page_free[0] || page_close[0])
`LOAD_IF(ptb_table_writer, ls_page_stamp_0, clk, clk, page_stamp[0],
  row_valid && fill_select[0] && (page_rows[0] == 9'd0))
`LOAD_IF(ptb_table_writer, ls_page_rows_1, clk, clk, page_rows[1], page_free[1] || page_write[1])
`LOAD_IF(ptb_table_writer, ls_closed_1, clk, clk, closed[1], page_free[1] || page_close[1])
`LOAD_IF(ptb_table_writer, ls_page_stamp_1, clk, clk, page_stamp[1],
  row_valid && fill_select[1] && (page_rows[1] == 9'd0))
`LOAD_IF(ptb_table_writer, ls_fill_page, clk, clk, fill_page, |page_close)
`LOAD_IF(ptb_table_writer, ls_flush_wait, clk, clk, flush_wait, flush_req || flush_close)
`LOAD_IF(ptb_table_writer, ls_end_due, clk, clk, end_due,
  flush_close || (issue && (issue_kind == KIND_END)))
`LOAD(ptb_table_writer, ls_accept, clk, clk, accept)
`LOAD_IF(ptb_table_writer, ls_rows, clk, clk, rows, record_clear || (row_valid && pass))
`LOAD(ptb_table_writer, ls_rows_upper_next, clk, clk, rows_upper_next)
`LOAD_IF(ptb_table_writer, ls_committed, clk, clk, committed, record_clear || row_valid)
`LOAD(ptb_table_writer, ls_drain_state, clk, clk, drain_state)
`LOAD_IF(ptb_table_writer, ls_drain_page, clk, clk, drain_page,
  (drain_state == DRAIN_ROWS) && issue && drain_last_row)
`LOAD_IF(ptb_table_writer, ls_drain_addr, clk, clk, drain_addr,
  ((drain_state == DRAIN_IDLE) && issue && (issue_kind == KIND_HEADER))
  || ((drain_state == DRAIN_ROWS) && issue))
`LOAD_IF(ptb_table_writer, ls_index_last, clk, clk, index_last,
  (drain_state == DRAIN_ROWS) && issue && drain_group_end)
`LOAD_IF(ptb_table_writer, ls_page_number, clk, clk, page_number,
  ((drain_state == DRAIN_ROWS) && issue && !drain_group_end && drain_last_row)
  || ((drain_state == DRAIN_INDEX) && issue && index_last)
  || ((drain_state == DRAIN_END) && record_clear))
`LOAD(ptb_table_writer, ls_flush_done, clk, clk, flush_done)
`LOAD(ptb_table_writer, ls_read_valid, clk, clk, read_valid)
`LOAD(ptb_table_writer, ls_word_valid, clk, clk, word_valid)
`LOAD(ptb_table_writer, ls_read_kind, clk, clk, read_kind)
`LOAD(ptb_table_writer, ls_read_page, clk, clk, read_page)
`LOAD(ptb_table_writer, ls_read_first, clk, clk, read_first)
`LOAD(ptb_table_writer, ls_read_word, clk, clk, read_word)
`LOAD(ptb_table_writer, ls_word_kind, clk, clk, word_kind)
`LOAD(ptb_table_writer, ls_word_page, clk, clk, word_page)
`LOAD(ptb_table_writer, ls_word_first, clk, clk, word_first)
`LOAD(ptb_table_writer, ls_word_generated, clk, clk, word_generated)
`LOAD(ptb_table_writer, ls_capture_0, clk, clk, capture[0])
`LOAD(ptb_table_writer, ls_capture_1, clk, clk, capture[1])
`LOAD_IF(ptb_table_writer, ls_group_stamp, clk, clk, group_stamp,
  word_valid && (word_kind == KIND_ROW) && word_first)
`LOAD_IF(ptb_table_writer, ls_write_pointer, clk, clk, write_pointer, word_valid)
`LOAD_IF(ptb_table_writer, ls_skid_0, clk, clk, skid[0], word_valid && (write_pointer[1:0] == 2'd0))
`LOAD_IF(ptb_table_writer, ls_skid_1, clk, clk, skid[1], word_valid && (write_pointer[1:0] == 2'd1))
`LOAD_IF(ptb_table_writer, ls_skid_2, clk, clk, skid[2], word_valid && (write_pointer[1:0] == 2'd2))
`LOAD_IF(ptb_table_writer, ls_skid_3, clk, clk, skid[3], word_valid && (write_pointer[1:0] == 2'd3))
`LOAD_IF(ptb_table_writer, ls_tbl_valid, clk, clk, tbl_valid, output_load)
`LOAD_IF(ptb_table_writer, ls_output_tag, clk, clk, output_tag, output_load)
`LOAD_IF(ptb_table_writer, ls_tbl_kind, clk, clk, tbl_kind, output_load)
`LOAD_IF(ptb_table_writer, ls_tbl_data, clk, clk, tbl_data, output_load)
`LOAD(ptb_table_writer, ls_pending, clk, clk, pending)
`CHECK(ptb_table_writer, ls_checking, clk, clk, checking)

// Descriptor and sequencer
`LOAD(ptb_descriptor, ls_seq_state, clk, clk, seq_state)
`LOAD_IF(ptb_descriptor, ls_lane_q, clk, clk, lane_q,
  ((seq_state == SEQ_IDLE) && !issued_last && restore_start)
  || ((seq_state == SEQ_SAVE_WAIT) && save_start)
  || ((seq_state == SEQ_SAVE) && !save_last && (word_q == 3'd5))
  || ((seq_state == SEQ_RESTORE) && !restore_last && restore_word_end))
`LOAD_IF(ptb_descriptor, ls_word_q, clk, clk, word_q,
  ((seq_state == SEQ_IDLE) && !issued_last && restore_start)
  || ((seq_state == SEQ_SAVE_WAIT) && save_start)
  || ((seq_state == SEQ_SAVE) && !save_last)
  || ((seq_state == SEQ_RESTORE) && !restore_last))
`LOAD_IF(ptb_descriptor, ls_save_delay_q, clk, clk, save_delay_q,
  ((seq_state == SEQ_IDLE) && issued_last) || ((seq_state == SEQ_SAVE_WAIT) && (save_delay_q != '0)))
`LOAD(ptb_descriptor, ls_flush_state, clk, clk, flush_state)
`LOAD_IF(ptb_descriptor, ls_flush_delay_q, clk, clk, flush_delay_q,
  ((flush_state == FLUSH_DRAIN) && record_idle && (seq_state == SEQ_IDLE) && !issued_last && !seg_start_req)
  || (flush_state == FLUSH_PIPE)
  || ((flush_state == FLUSH_LANES) && (flush_delay_q != '0)))
`LOAD_IF(ptb_descriptor, ls_saved_q, clk, clk, saved_q,
  lane_flush || ((seq_state == SEQ_SAVE) && (word_q == 3'd5)))
`LOAD_IF(ptb_descriptor, ls_sw_taken_q, clk, clk, sw_taken_q, sw_grant || !sw_req)
`LOAD_IF(ptb_descriptor, ls_restore_taken_q, clk, clk, restore_taken_q, restore_start || !seg_start_req)
`LOAD_IF(ptb_descriptor, ls_split_gap_q, clk, clk, split_gap_q, split_fire || (split_gap_q != '0))
`LOAD(ptb_descriptor, ls_ram_enable_q, clk, clk, ram_enable_q)
`LOAD(ptb_descriptor, ls_ram_write_q, clk, clk, ram_write_q)
`LOAD(ptb_descriptor, ls_issue_restore_q, clk, clk, issue_restore_q)
`LOAD(ptb_descriptor, ls_issue_last_q, clk, clk, issue_last_q)
`LOAD(ptb_descriptor, ls_issue_sw_q, clk, clk, issue_sw_q)
`LOAD(ptb_descriptor, ls_ram_addr_q, clk, clk, ram_addr_q)
`LOAD(ptb_descriptor, ls_ram_wdata_q, clk, clk, ram_wdata_q)
`LOAD(ptb_descriptor, ls_read_restore_q, clk, clk, read_restore_q)
`LOAD(ptb_descriptor, ls_read_last_q, clk, clk, read_last_q)
`LOAD(ptb_descriptor, ls_read_sw_q, clk, clk, read_sw_q)
`LOAD(ptb_descriptor, ls_read_sw_data_q, clk, clk, read_sw_data_q)
`LOAD(ptb_descriptor, ls_read_addr_q, clk, clk, read_addr_q)
`LOAD_IF(ptb_descriptor, ls_rdata_q, clk, clk, rdata_q, read_restore_q || read_sw_data_q)
`LOAD(ptb_descriptor, ls_restore_valid, clk, clk, restore_valid)
`LOAD(ptb_descriptor, ls_restore_lane, clk, clk, restore_lane)
`LOAD(ptb_descriptor, ls_restore_word, clk, clk, restore_word)
`LOAD(ptb_descriptor, ls_seg_start_ack, clk, clk, seg_start_ack)
`LOAD(ptb_descriptor, ls_config_capture, clk, clk, config_capture)
`LOAD(ptb_descriptor, ls_sw_ack, clk, clk, sw_ack)
`LOAD(ptb_descriptor, ls_lane_flush, clk, clk, lane_flush)
`LOAD(ptb_descriptor, ls_tw_flush_req, clk, clk, tw_flush_req)
`LOAD(ptb_descriptor, ls_record_restart, clk, clk, record_restart)
`LOAD_IF(ptb_descriptor, ls_segment_active, clk, clk, segment_active,
  issued_last || lane_flush || seg_start_ack)
`LOAD(ptb_descriptor, ls_split, clk, clk, split)

// Register port, reg_clk side
`LOAD(ptb_reg_port, ls_reg_ack, reg_clk, reg_clk, reg_ack)
`LOAD_IF(ptb_reg_port, ls_rdata_q, reg_clk, reg_clk, rdata_q, ack_seen && core_up && !reg_ack)

// Register port, clk side
`LOAD(ptb_reg_port, ls_core_state, clk, clk, core_state)
`LOAD_IF(ptb_reg_port, ls_core_ack_q, clk, clk, core_ack_q,
  ((core_state == CORE_ACCESS) && !(access_we && (access_addr == ADDR_DESC_CMD)) && reg_up)
  || ((core_state == CORE_DESC) && sw_ack && reg_up)
  || ((core_state == CORE_ACK) && (!req_seen || !reg_up)))
`LOAD_IF(ptb_reg_port, ls_sw_req, clk, clk, sw_req,
  ((core_state == CORE_ACCESS) && access_we && (access_addr == ADDR_DESC_CMD))
  || ((core_state == CORE_DESC) && sw_ack))
`LOAD_IF(ptb_reg_port, ls_sw_we, clk, clk, sw_we,
  (core_state == CORE_ACCESS) && access_we && (access_addr == ADDR_DESC_CMD))
`LOAD_IF(ptb_reg_port, ls_access_we, clk, clk, access_we, (core_state == CORE_IDLE) && req_seen && reg_up)
`LOAD_IF(ptb_reg_port, ls_access_addr, clk, clk, access_addr, (core_state == CORE_IDLE) && req_seen && reg_up)
`LOAD_IF(ptb_reg_port, ls_access_wdata, clk, clk, access_wdata, (core_state == CORE_IDLE) && req_seen && reg_up)
`LOAD_IF(ptb_reg_port, ls_core_rdata_q, clk, clk, core_rdata_q, core_state == CORE_ACCESS)
`LOAD_IF(ptb_reg_port, ls_ctrl_enable, clk, clk, ctrl_enable, write_strobe && (access_addr == ADDR_CTRL))
`LOAD_IF(ptb_reg_port, ls_default_keep, clk, clk, default_keep, write_strobe && (access_addr == ADDR_FILTER))
`LOAD(ptb_reg_port, ls_flush_start, clk, clk, flush_start)
`LOAD(ptb_reg_port, ls_stamp_load, clk, clk, stamp_load)
`LOAD_IF(ptb_reg_port, ls_desc_addr_q, clk, clk, desc_addr_q, write_strobe && (access_addr == ADDR_DESC_ADDR))
`LOAD_IF(ptb_reg_port, ls_desc_wlo_q, clk, clk, desc_wlo_q, write_strobe && (access_addr == ADDR_DESC_WLO))
`LOAD_IF(ptb_reg_port, ls_desc_whi_q, clk, clk, desc_whi_q, write_strobe && (access_addr == ADDR_DESC_WHI))

// List one lane's configuration registers
`define LANE_REGISTERS(LANE) \
  `LOAD_IF(ptb_reg_port, ls_lane_cfg_q_``LANE, clk, clk, lane_cfg_q[LANE], \
    write_strobe && (access_addr == ADDR_LANE_CFG + 10'd``LANE)) \
  `LOAD_IF(ptb_reg_port, ls_lane_bit_q_``LANE, clk, clk, lane_bit_q[LANE], \
    write_strobe && (access_addr == ADDR_LANE_BIT + 10'd``LANE))

`LANE_REGISTERS(0)
`LANE_REGISTERS(1)
`LANE_REGISTERS(2)
`LANE_REGISTERS(3)

// List one predicate's registers
`define PREDICATE(PRED) \
  `LOAD_IF(ptb_reg_port, ls_pred_flags_q_``PRED, clk, clk, pred_flags_q[PRED], \
    write_strobe && (access_addr == ADDR_PRED + 10'd4 * 10'd``PRED)) \
  `LOAD_IF(ptb_reg_port, ls_pred_lanes_q_``PRED, clk, clk, pred_lanes_q[PRED], \
    write_strobe && (access_addr == ADDR_PRED + 10'd4 * 10'd``PRED)) \
  `LOAD_IF(ptb_reg_port, ls_pred_fields_q_``PRED, clk, clk, pred_fields_q[PRED], \
    write_strobe && (access_addr == ADDR_PRED + 10'd4 * 10'd``PRED)) \
  `LOAD_IF(ptb_reg_port, ls_pred_a_q_``PRED, clk, clk, pred_a_q[PRED], \
    write_strobe && (access_addr == ADDR_PRED + 10'd4 * 10'd``PRED + 10'd1)) \
  `LOAD_IF(ptb_reg_port, ls_pred_b_q_``PRED, clk, clk, pred_b_q[PRED], \
    write_strobe && (access_addr == ADDR_PRED + 10'd4 * 10'd``PRED + 10'd2))

`PREDICATE(0)
`PREDICATE(1)
`PREDICATE(2)
`PREDICATE(3)
`PREDICATE(4)
`PREDICATE(5)
`PREDICATE(6)
`PREDICATE(7)

`LOAD_IF(ptb_reg_port, ls_splits_q, clk, clk, splits_q,
  (write_strobe && (access_addr == ADDR_SPLITS)) || (split != '0))
`LOAD_IF(ptb_reg_port, ls_desc_rdata_q, clk, clk, desc_rdata_q,
  (core_state == CORE_DESC) && sw_ack && !sw_we)

// Synchronizers
// Each instance counts against its own clock, which is reg_clk for some.
`LOAD(ptb_sync, ls_stage1_q, clk, clk, stage1_q)
`LOAD(ptb_sync, ls_stage2_q, clk, clk, stage2_q)
`LOAD(ptb_reset_sync, ls_stage1_q, clk, clk, stage1_q)
`LOAD(ptb_reset_sync, ls_stage2_q, clk, clk, stage2_q)

// SRAM macros at their pins
bind RM_IHPSG13_2P_256x32_c2_bm_bist load_share_sram #(
  .MODULE_NAME("RM_IHPSG13_2P_256x32_c2_bm_bist")
) ls_sram (
  .a_clk (A_CLK),
  .a_men (A_MEN),
  .a_wen (A_WEN),
  .a_ren (A_REN),
  .a_addr(A_ADDR),
  .b_clk (B_CLK),
  .b_men (B_MEN),
  .b_wen (B_WEN),
  .b_ren (B_REN),
  .b_addr(B_ADDR)
);

bind RM_IHPSG13_1P_256x64_c2_bm_bist load_share_sram #(
  .MODULE_NAME("RM_IHPSG13_1P_256x64_c2_bm_bist"),
  .PORTS      (1)
) ls_sram (
  .a_clk (A_CLK),
  .a_men (A_MEN),
  .a_wen (A_WEN),
  .a_ren (A_REN),
  .a_addr(A_ADDR),
  .b_clk (1'b0),
  .b_men (1'b0),
  .b_wen (1'b0),
  .b_ren (1'b0),
  .b_addr(8'd0)
);

// SRAM reads passed on
// A reorder buffer read is used once the commit unit takes its field (pop).
`USE(ptb_rob, ls_low_use, u_low.u_macro, pop)
`USE(ptb_rob, ls_high_use, u_high.u_macro, pop)

// A descriptor read is used once a lane takes it from the restore bus or
// the register file takes it with sw_ack.
`USE(ptb_descriptor, ls_ram_use, u_desc_ram.u_macro,
  (restore_valid && (restore_lane < 3'(LANES))) || (sw_ack && !sw_we))

// A page read is used once its row enters the output skid buffer.
`USE(ptb_table_writer, ls_page0_use, u_page0.u_macro, word_valid && (word_kind == KIND_ROW) && !word_page)
`USE(ptb_table_writer, ls_page1_use, u_page1.u_macro, word_valid && (word_kind == KIND_ROW) && word_page)

// Register bank
module load_share_bank #(
  parameter string MODULE_NAME = "",
  parameter string NAME = "",
  parameter string CLOCK_NAME = "clk",
  parameter int    ORDER = 0,
  parameter bit    HAS_ENABLE = 1'b0,
  parameter string ENABLE_TEXT = "",
  parameter bit    CHECK_ONLY = 1'b0
) (
  input logic         root_clk,
  input logic         register_clk,
  input logic [255:0] value,
  input int           width,
  input logic         enable
);

  longint       cycles = 0;
  longint       clocked = 0;
  longint       changes = 0;
  longint       enabled = 0;
  logic [255:0] last_value;

  initial begin
    load_share_pkg::counters[MODULE_NAME]++;
  end

  // Compare with the value of the cycle before
  always @(posedge root_clk) begin
    if (width > 256) begin
      $fatal(1, "load share: %s is %0d bits wide, more than the counter takes", NAME, width);
    end
    if ((cycles != 0) && (value != last_value)) begin
      changes++;
    end
    last_value = value;
    cycles++;
  end

  // Count the edges that reach the register, and those that load it
  always @(posedge register_clk) begin
    clocked++;
    if (enable) begin
      enabled++;
    end
  end

  // Print the bank line
  final begin
    $display("LOAD_SHARE\tbank\t%s\t%s\t%s\t%0d\t%0d\t%0d\t%0d\t%s\t%s\t%0d\t%s\t%s\t%s",
             load_share_pkg::scope_of($sformatf("%m")), NAME, CLOCK_NAME, width,
             cycles, clocked, changes, HAS_ENABLE ? $sformatf("%0d", enabled) : "-",
             CHECK_ONLY ? "check" : "logic", ORDER,
             load_share_pkg::percent(changes, cycles),
             HAS_ENABLE ? load_share_pkg::percent(enabled, cycles) : "-",
             HAS_ENABLE ? ENABLE_TEXT : "-");
  end

endmodule

// Clock gate
module load_share_gate #(
  parameter string MODULE_NAME = ""
) (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  longint cycles = 0;
  longint open = 0;
  longint test_open = 0;
  longint pulses = 0;

  initial begin
    load_share_pkg::counters[MODULE_NAME]++;
  end

  // Count cycles with the enable high
  always @(posedge clk) begin
    cycles++;
    if (enable) begin
      open++;
    end
    if (test_enable) begin
      test_open++;
    end
  end

  // Count gated edges
  always @(posedge gated_clk) begin
    pulses++;
  end

  // Print the gate line
  final begin
    $display("LOAD_SHARE\tgate\t%s\t%0d\t%0d\t%0d\t%0d\t%s",
             load_share_pkg::scope_of($sformatf("%m")), cycles, open, test_open, pulses,
             load_share_pkg::percent(open, cycles));
  end

endmodule

// SRAM macro
module load_share_sram #(
  parameter string MODULE_NAME = "",
  parameter int    PORTS = 2
) (
  input logic       a_clk,
  input logic       a_men,
  input logic       a_wen,
  input logic       a_ren,
  input logic [7:0] a_addr,
  input logic       b_clk,
  input logic       b_men,
  input logic       b_wen,
  input logic       b_ren,
  input logic [7:0] b_addr
);

  localparam int WORDS = 256;

  string  scope;
  longint writes = 0;
  longint overwritten = 0;
  longint reads_a = 0;
  longint reads_b = 0;
  longint idle_enables_a = 0;
  longint idle_enables_b = 0;
  longint edges_a = 0;
  longint edges_b = 0;
  longint idle_edges_a = 0;
  longint idle_edges_b = 0;

  // Time of each word's last write and last read, -1 for never
  realtime written_at [WORDS];
  realtime read_at_a [WORDS];
  realtime read_at_b [WORDS];

  initial begin
    load_share_pkg::counters[MODULE_NAME]++;
    scope = load_share_pkg::scope_of($sformatf("%m"));
    for (int word = 0; word < WORDS; word++) begin
      written_at[word] = -1.0;
      read_at_a[word] = -1.0;
      read_at_b[word] = -1.0;
    end
  end

  // Find words written since their last read
  function automatic bit unread(int word);
    return (written_at[word] >= 0.0)
        && (written_at[word] > read_at_a[word])
        && (written_at[word] > read_at_b[word]);
  endfunction

  function automatic int unread_words();
    int count;
    count = 0;
    for (int word = 0; word < WORDS; word++) begin
      count += int'(unread(word));
    end
    return count;
  endfunction

  // Count port A
  // A write with the read enable also set writes through, so it counts as both.
  always @(posedge a_clk) begin
    edges_a++;
    if (!a_men) begin
      idle_edges_a++;
    end else begin
      if (a_wen) begin
        writes++;
        if (unread(a_addr)) begin
          overwritten++;
        end
        written_at[a_addr] = $realtime;
      end
      if (a_ren) begin
        reads_a++;
        read_at_a[a_addr] = $realtime;
      end
      if (!a_wen && !a_ren) begin
        idle_enables_a++;
      end
    end
  end

  // Count port B, which this design only reads
  always @(posedge b_clk) begin
    if (PORTS == 2) begin
      edges_b++;
      if (!b_men) begin
        idle_edges_b++;
      end else begin
        if (b_wen) begin
          $fatal(1, "load share: %s writes on port B, which the counter does not follow", scope);
        end
        if (b_ren) begin
          reads_b++;
          read_at_b[b_addr] = $realtime;
        end else begin
          idle_enables_b++;
        end
      end
    end
  end

  // Print the macro line
  final begin
    $display("LOAD_SHARE\tsram\t%s\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d", scope, reads_a + reads_b, writes,
             overwritten, unread_words(), idle_enables_a + idle_enables_b, edges_a + edges_b,
             idle_edges_a + idle_edges_b);
  end

endmodule

// SRAM reads passed on by a unit
module load_share_use #(
  parameter string MODULE_NAME = "",
  parameter string MACRO_NAME = "",
  parameter string TAKEN_TEXT = ""
) (
  input logic clk,
  input logic taken
);

  longint words = 0;

  initial begin
    load_share_pkg::counters[MODULE_NAME]++;
  end

  // Count words passed on
  always @(posedge clk) begin
    if (taken) begin
      words++;
    end
  end

  // Print the use line
  final begin
    $display("LOAD_SHARE\tuse\t%s.%s\t%0d\t%s", load_share_pkg::scope_of($sformatf("%m")), MACRO_NAME,
             words, TAKEN_TEXT);
  end

endmodule

// Probe top
module load_share_probe;

  ptb_tb bench ();

  longint clk_cycles = 0;
  longint reg_clk_cycles = 0;

  // Count both clocks
  always @(posedge bench.clk) begin
    clk_cycles++;
  end

  always @(posedge bench.reg_clk) begin
    reg_clk_cycles++;
  end

  // Check that every bound module got counters, and no other
  initial begin
    #1;
    for (int index = 0; index < load_share_pkg::BOUND_COUNT; index++) begin
      if (!load_share_pkg::counters.exists(load_share_pkg::BOUND_MODULES[index])) begin
        $fatal(1, "load share: no instance of %s took its counters", load_share_pkg::BOUND_MODULES[index]);
      end
    end
    foreach (load_share_pkg::counters[name]) begin
      if (!(name inside {load_share_pkg::BOUND_MODULES})) begin
        $fatal(1, "load share: counters bound into %s, which the module list lacks", name);
      end
    end
  end

  // Print the run line
  final begin
    $display("LOAD_SHARE\trun\t%0d\t%0d\t%0.3f", clk_cycles, reg_clk_cycles, $realtime);
  end

endmodule

`default_nettype wire
