// Descriptor SRAM and segment sequencer

module ptb_descriptor #(
  parameter int LANES      = 6,
  parameter int LANE_DELAY = 2,
  parameter bit RECORD_FIX = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // Restore handshake with the record input
  input  logic                 seg_start_req,
  output logic                 seg_start_ack,
  output logic                 config_capture,
  input  logic                 issued_last,
  input  logic                 record_idle,
  output logic                 hold,
  output logic                 stop,

  // Restore bus and saved state
  output logic                 restore_valid,
  output logic [2:0]           restore_lane,
  output logic [2:0]           restore_word,
  output logic [63:0]          restore_data,
  input  logic [LANES*128-1:0] save_state,

  // Lane control
  output logic                 lane_flush,
  output logic                 record_restart,
  output logic [LANES-1:0]     split,
  input  logic [LANES-1:0]     wait_open,
  input  logic                 stall_16,

  // Flush
  input  logic                 flush_start,
  output logic                 flush_busy,
  output logic                 tw_flush_req,
  input  logic                 tw_flush_done,
  input  logic                 drained,

  // Software access
  input  logic                 sw_req,
  input  logic                 sw_we,
  input  logic [7:0]           sw_addr,
  input  logic [63:0]          sw_wdata,
  output logic                 sw_ack,
  output logic [63:0]          sw_rdata,

  // Status
  output logic                 segment_active,
  output logic                 busy
);

  // A lane shows a beat in save_state LANE_DELAY cycles after beat_valid (at least 2).
  // Its bound turns final about as late after a flush pulse, and the reorder
  // buffer reports the closing field one cycle after that, so drained is trusted
  // only from LANE_DELAY + 2 cycles after the pulse.
  localparam int DELAY_BITS = $clog2(LANE_DELAY + 3);
  localparam logic [DELAY_BITS-1:0] DELAY_LOAD = DELAY_BITS'(LANE_DELAY - 2);
  localparam logic [DELAY_BITS-1:0] SETTLE_LOAD = DELAY_BITS'(LANE_DELAY + 2);
  localparam logic [2:0] LAST_LANE = 3'(LANES - 1);
  localparam logic [4:0] SPLIT_GAP = 5'd16;

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_SAVE_WAIT,
    SEQ_SAVE,
    SEQ_RESTORE,
    SEQ_RESTORE_END
  } seq_state_t;

  typedef enum logic [2:0] {
    FLUSH_IDLE,
    FLUSH_DRAIN,
    FLUSH_PIPE,
    FLUSH_LANES,
    FLUSH_TABLE,
    FLUSH_RESTART
  } flush_state_t;

  seq_state_t   seq_state;
  flush_state_t flush_state;

  logic [2:0]            lane_q;
  logic [2:0]            word_q;
  logic [DELAY_BITS-1:0] save_delay_q;
  logic [DELAY_BITS-1:0] flush_delay_q;
  logic [LANES-1:0]      saved_q;
  logic [7:0]            saved_wide;
  logic                  sw_taken_q;
  logic                  restore_taken_q;
  logic [4:0]            split_gap_q;

  logic        ram_enable_q;
  logic        ram_write_q;
  logic [7:0]  ram_addr_q;
  logic [63:0] ram_wdata_q;
  logic [63:0] ram_rdata;
  logic [63:0] rdata_q;

  logic       issue_restore_q;
  logic       issue_last_q;
  logic       issue_sw_q;
  logic       read_restore_q;
  logic       read_last_q;
  logic       read_sw_q;
  logic       read_sw_data_q;
  logic [5:0] read_addr_q;

  logic        port_free;
  logic        sw_grant;
  logic        save_start;
  logic        restore_start;
  logic        restore_word_end;
  logic        restore_last;
  logic        save_last;
  logic        flush_hold;
  logic        split_fire;
  logic [63:0] save_word;

  assign saved_wide = 8'(saved_q);

  // Arbitrate the SRAM port
  assign port_free = (seq_state == SEQ_IDLE) || (seq_state == SEQ_SAVE_WAIT);
  assign sw_grant = port_free && sw_req && !sw_taken_q;
  assign save_start = (seq_state == SEQ_SAVE_WAIT) && (save_delay_q == '0) && !sw_grant;
  assign restore_start = (seq_state == SEQ_IDLE)
                      && seg_start_req
                      && !restore_taken_q
                      && !issued_last
                      && !sw_grant;

  // Step through the lane words
  assign restore_word_end = (word_q == 3'd5) || ((word_q == 3'd3) && !saved_wide[lane_q]);
  assign restore_last = restore_word_end && (lane_q == LAST_LANE);
  assign save_last = (word_q == 3'd5) && (lane_q == LAST_LANE);

  // Pick the state word to save
  always_comb begin
    save_word = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_q == 3'(lane)) begin
        save_word = word_q[0] ? save_state[lane*128+64 +: 64] : save_state[lane*128 +: 64];
      end
    end
  end

  // Sequence restore and save
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_state <= SEQ_IDLE;
      lane_q <= '0;
      word_q <= '0;
      save_delay_q <= '0;
    end else begin
      case (seq_state)
        SEQ_IDLE: begin
          if (issued_last) begin
            seq_state <= SEQ_SAVE_WAIT;
            save_delay_q <= DELAY_LOAD;
          end else if (restore_start) begin
            seq_state <= SEQ_RESTORE;
            lane_q <= '0;
            word_q <= '0;
          end
        end
        SEQ_SAVE_WAIT: begin
          if (save_delay_q != '0) begin
            save_delay_q <= save_delay_q - 1'b1;
          end
          if (save_start) begin
            seq_state <= SEQ_SAVE;
            lane_q <= '0;
            word_q <= 3'd4;
          end
        end
        SEQ_SAVE: begin
          if (save_last) begin
            seq_state <= SEQ_IDLE;
          end else if (word_q == 3'd5) begin
            lane_q <= lane_q + 1'b1;
            word_q <= 3'd4;
          end else begin
            word_q <= 3'd5;
          end
        end
        SEQ_RESTORE: begin
          if (restore_last) begin
            seq_state <= SEQ_RESTORE_END;
          end else if (restore_word_end) begin
            lane_q <= lane_q + 1'b1;
            word_q <= '0;
          end else begin
            word_q <= word_q + 1'b1;
          end
        end
        SEQ_RESTORE_END: begin
          if (read_last_q) begin
            seq_state <= SEQ_IDLE;
          end
        end
        default: begin
          seq_state <= SEQ_IDLE;
        end
      endcase
    end
  end

  // Take each request once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sw_taken_q <= 1'b0;
      restore_taken_q <= 1'b0;
    end else begin
      if (sw_grant) begin
        sw_taken_q <= 1'b1;
      end else if (!sw_req) begin
        sw_taken_q <= 1'b0;
      end
      if (restore_start) begin
        restore_taken_q <= 1'b1;
      end else if (!seg_start_req) begin
        restore_taken_q <= 1'b0;
      end
    end
  end

  // Mark lanes saved
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saved_q <= '0;
    end else if (lane_flush) begin
      saved_q <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if ((seq_state == SEQ_SAVE) && (word_q == 3'd5) && (lane_q == 3'(lane))) begin
          saved_q[lane] <= 1'b1;
        end
      end
    end
  end

  // Drive the SRAM port from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable_q <= 1'b0;
      ram_write_q <= 1'b0;
      issue_restore_q <= 1'b0;
      issue_last_q <= 1'b0;
      issue_sw_q <= 1'b0;
    end else begin
      ram_enable_q <= sw_grant || (seq_state == SEQ_SAVE) || (seq_state == SEQ_RESTORE);
      ram_write_q <= sw_grant ? sw_we : (seq_state == SEQ_SAVE);
      issue_restore_q <= (seq_state == SEQ_RESTORE);
      issue_last_q <= (seq_state == SEQ_RESTORE) && restore_last;
      issue_sw_q <= sw_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (sw_grant) begin
      ram_addr_q <= sw_addr;
      ram_wdata_q <= sw_wdata;
    end else begin
      ram_addr_q <= {2'b00, lane_q, word_q};
      ram_wdata_q <= save_word;
    end
  end

  ptb_sram_1p_256x64 u_desc_ram (
    .clk   (clk),
    .enable(ram_enable_q),
    .write (ram_write_q),
    .addr  (ram_addr_q),
    .wdata (ram_wdata_q),
    .rdata (ram_rdata)
  );

  // Track reads through the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_restore_q <= 1'b0;
      read_last_q <= 1'b0;
      read_sw_q <= 1'b0;
      read_sw_data_q <= 1'b0;
    end else begin
      read_restore_q <= issue_restore_q;
      read_last_q <= issue_last_q;
      read_sw_q <= issue_sw_q;
      read_sw_data_q <= issue_sw_q && !ram_write_q;
    end
  end

  always_ff @(posedge clk) begin
    read_addr_q <= ram_addr_q[5:0];
  end

  // Capture read data
  always_ff @(posedge clk) begin
    if (read_restore_q || read_sw_data_q) begin
      rdata_q <= ram_rdata;
    end
  end

  // Present restore words and acknowledges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restore_valid <= 1'b0;
      restore_lane <= '0;
      restore_word <= '0;
      seg_start_ack <= 1'b0;
      config_capture <= 1'b0;
      sw_ack <= 1'b0;
    end else begin
      restore_valid <= read_restore_q;
      restore_lane <= read_addr_q[5:3];
      restore_word <= read_addr_q[2:0];
      seg_start_ack <= read_last_q;
      config_capture <= restore_start;
      sw_ack <= read_sw_q;
    end
  end

  assign restore_data = rdata_q;
  assign sw_rdata = rdata_q;

  // Sequence the flush
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_state <= FLUSH_IDLE;
      flush_delay_q <= '0;
      lane_flush <= 1'b0;
      tw_flush_req <= 1'b0;
      record_restart <= 1'b0;
    end else begin
      lane_flush <= 1'b0;
      tw_flush_req <= 1'b0;
      record_restart <= 1'b0;
      case (flush_state)
        FLUSH_IDLE: begin
          if (flush_start) begin
            flush_state <= FLUSH_DRAIN;
          end
        end
        FLUSH_DRAIN: begin
          if (record_idle && (seq_state == SEQ_IDLE) && !issued_last && !seg_start_req) begin
            flush_state <= FLUSH_PIPE;
            flush_delay_q <= DELAY_LOAD;
          end
        end
        FLUSH_PIPE: begin
          if (flush_delay_q == '0) begin
            flush_state <= FLUSH_LANES;
            flush_delay_q <= SETTLE_LOAD;
            lane_flush <= 1'b1;
          end else begin
            flush_delay_q <= flush_delay_q - 1'b1;
          end
        end
        FLUSH_LANES: begin
          if (flush_delay_q != '0) begin
            flush_delay_q <= flush_delay_q - 1'b1;
          end else if (drained) begin
            flush_state <= FLUSH_TABLE;
            tw_flush_req <= 1'b1;
          end
        end
        FLUSH_TABLE: begin
          if (tw_flush_done) begin
            flush_state <= FLUSH_RESTART;
            record_restart <= 1'b1;
          end
        end
        FLUSH_RESTART: begin
          flush_state <= FLUSH_IDLE;
        end
        default: begin
          flush_state <= FLUSH_IDLE;
        end
      endcase
    end
  end

  // Keep accepted beats flowing while the flush drains the record input
  assign flush_hold = (flush_state != FLUSH_IDLE) && (flush_state != FLUSH_DRAIN);

  // Stop issue in the cycle of the last beat, before the registered state catches up
  assign hold = issued_last || (seq_state != SEQ_IDLE) || flush_hold;

  // Refuse new beats for the whole flush
  assign flush_busy = (flush_state != FLUSH_IDLE);
  assign stop = flush_busy;
  assign busy = (seq_state != SEQ_IDLE);

  // Track the active segment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_active <= 1'b0;
    end else if (issued_last || lane_flush) begin
      segment_active <= 1'b0;
    end else if (seg_start_ack) begin
      segment_active <= 1'b1;
    end
  end

  // Split a blocking open field, then wait out the gap.
  // With the record input fix a split may also fire between segments, so a
  // full buffer behind a beat outside a segment still drains.
  assign split_fire = (segment_active || RECORD_FIX)
                   && (seq_state == SEQ_IDLE)
                   && !issued_last
                   && stall_16
                   && (wait_open != '0)
                   && (split_gap_q == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split <= '0;
      split_gap_q <= '0;
    end else begin
      split <= split_fire ? wait_open : '0;
      if (split_fire) begin
        split_gap_q <= SPLIT_GAP;
      end else if (split_gap_q != '0) begin
        split_gap_q <= split_gap_q - 1'b1;
      end
    end
  end

endmodule
