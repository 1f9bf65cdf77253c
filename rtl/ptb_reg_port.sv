// Register port and register file

module ptb_reg_port #(
  parameter int LANES = 6,
  parameter bit STALL_FLAG = 1'b0,
  parameter bit RECORD_FIX = 1'b0
) (
  // Register port on reg_clk
  input  logic                reg_clk,
  // Each reset is also sampled as data by the other domain's synchronizer
  /* verilator lint_off SYNCASYNCNET */
  input  logic                reg_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                reg_req,
  input  logic                reg_we,
  input  logic [9:0]          reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata,

  // Core side
  input  logic                clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                scan_en,

  // Configuration
  output logic                ctrl_enable,
  output logic [LANES*32-1:0] lane_cfg,
  output logic [LANES*16-1:0] lane_bit,
  output logic [8*32-1:0]     pred_ctrl,
  output logic [8*21-1:0]     pred_a,
  output logic [8*21-1:0]     pred_b,
  output logic                default_keep,
  output logic                flush_start,
  output logic                stamp_load,
  output logic [31:0]         stamp_value,

  // Status
  input  logic [LANES-1:0]    split,
  input  logic [31:0]         stamp_next,
  input  logic [31:0]         rows,
  input  logic                flush_busy,
  input  logic                segment_active,
  input  logic                busy,
  input  logic                tbl_pending,
  input  logic                stall_full,
  input  logic [1:0]          segment_starts,
  input  logic                config_capture,

  // Descriptor access
  output logic                sw_req,
  output logic                sw_we,
  output logic [7:0]          sw_addr,
  output logic [63:0]         sw_wdata,
  input  logic                sw_ack,
  input  logic [63:0]         sw_rdata
);

  localparam logic [9:0]  ADDR_ID        = 10'h000;
  localparam logic [9:0]  ADDR_CTRL      = 10'h001;
  localparam logic [9:0]  ADDR_STATUS    = 10'h002;
  localparam logic [9:0]  ADDR_STAMP     = 10'h003;
  localparam logic [9:0]  ADDR_SPLITS    = 10'h004;
  localparam logic [9:0]  ADDR_ROWS      = 10'h005;
  localparam logic [9:0]  ADDR_FILTER    = 10'h006;
  localparam logic [9:0]  ADDR_LANE_CFG  = 10'h008;
  localparam logic [9:0]  ADDR_LANE_BIT  = 10'h010;
  localparam logic [9:0]  ADDR_PRED      = 10'h020;
  localparam logic [9:0]  ADDR_DESC_ADDR = 10'h040;
  localparam logic [9:0]  ADDR_DESC_WLO  = 10'h041;
  localparam logic [9:0]  ADDR_DESC_WHI  = 10'h042;
  localparam logic [9:0]  ADDR_DESC_CMD  = 10'h043;
  localparam logic [9:0]  ADDR_DESC_RLO  = 10'h044;
  localparam logic [9:0]  ADDR_DESC_RHI  = 10'h045;
  localparam logic [31:0] ID_VALUE       = {24'h5054_42, 4'(LANES > 4), 2'b00, RECORD_FIX, 1'b1};

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_DESC,
    CORE_ACK
  } core_state_t;

  // Handshake, register port side
  logic        core_up;
  logic        ack_seen;
  logic        answered_q;
  logic [31:0] rdata_q;

  // Handshake, core side
  core_state_t core_state;
  logic        req_seen;
  logic        reg_up;
  logic        core_up_seen;
  logic        answered_seen;
  logic        answered_hold;
  logic        take_request;
  logic        setup_write;
  logic        setup_hold;
  logic [1:0]  starts_ahead;
  logic        core_ack_q;
  logic        access_we;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] core_rdata_q;
  logic [31:0] read_value;
  logic        write_strobe;

  // Register file
  logic [22:0] lane_cfg_q [LANES];
  logic [15:0] lane_bit_q [LANES];
  logic [2:0]  pred_flags_q [8];
  logic [5:0]  pred_lanes_q [8];
  logic [15:0] pred_fields_q [8];
  logic [20:0] pred_a_q [8];
  logic [20:0] pred_b_q [8];
  logic [31:0] splits_q;
  logic [7:0]  desc_addr_q;
  logic [31:0] desc_wlo_q;
  logic [31:0] desc_whi_q;
  logic [63:0] desc_rdata_q;
  logic        stall_seen;

  // Register file clocks
  logic        desc_read_done;
  logic        lane_config_write;
  logic        predicate_write;
  logic        control_clk;
  logic        lane_config_clk;
  logic        predicate_clk;

  // See the core reset and the acknowledge on reg_clk.
  // The core reset clears core_up at once, however short it is, and core_up
  // rises three reg_clk edges after the release. By then the acknowledge
  // synchronizer holds only values sampled after the reset asserted, and a
  // request whose acknowledge was shown has been marked answered for two edges.
  ptb_sync #(
    .STAGES(3)
  ) u_core_reset_sync (
    .clk  (reg_clk),
    .rst_n(rst_n),
    .d    (1'b1),
    .q    (core_up)
  );

  ptb_sync u_ack_sync (
    .clk  (reg_clk),
    .rst_n(reg_rst_n),
    .d    (core_ack_q),
    .q    (ack_seen)
  );

  // Drop the acknowledge while the core is seen in reset
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= ack_seen && core_up;
    end
  end

  // Mark a request once its acknowledge is shown.
  // The mark lasts while reg_req stays high, so a core reset that drops the
  // acknowledge does not make the same request look new to the core.
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      answered_q <= 1'b0;
    end else begin
      answered_q <= reg_req && (answered_q || reg_ack);
    end
  end

  // Take read data as the acknowledge rises, when the core copy is stable.
  // core_up stays out of the enable: a core reset that clears it near this
  // edge must not leave reg_ack rising with old data.
  always_ff @(posedge reg_clk) begin
    if (ack_seen && !reg_ack) begin
      rdata_q <= core_rdata_q;
    end
  end

  assign reg_rdata = rdata_q;

  // See the request and the register port reset on clk
  ptb_sync u_req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (reg_req),
    .q    (req_seen)
  );

  ptb_sync u_reg_reset_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (reg_rst_n),
    .q    (reg_up)
  );

  ptb_sync u_answered_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (answered_q),
    .q    (answered_seen)
  );

  ptb_sync u_core_up_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (core_up),
    .q    (core_up_seen)
  );

  // Keep an answered request marked until the request falls.
  // The mark and the request fall through separate synchronizers, so the
  // mark alone could fall first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answered_hold <= 1'b0;
    end else begin
      answered_hold <= req_seen && (answered_hold || answered_seen);
    end
  end

  // Take a new request.
  // After a core reset the core waits until the port side has seen it end,
  // so that a request whose acknowledge was shown is marked answered first.
  // A descriptor command left by a register port reset still owns sw_req, so
  // the next access waits for its end.
  assign take_request = (core_state == CORE_IDLE)
                     && req_seen
                     && reg_up
                     && core_up_seen
                     && !answered_seen
                     && !answered_hold
                     && !sw_req;

  // Hold set-up writes that would reach a taken segment start.
  // A beat with rec_first copies LANE_CFG, LANE_BIT and its layout when its
  // restore begins, which can be long after it was taken if a beat ahead of
  // it waits. Lane set-up writes and descriptor writes wait until the restores
  // of the segment starts held when the request was taken have begun, so each
  // of those segments decodes with the set-up it had when its first beat was
  // taken. Starts taken later do not count, so one-beat segments streaming
  // behind the write can't hold it. Descriptor reads never wait here.
  assign setup_write = access_we
                    && (((access_addr[9:5] == 5'd0) && (access_addr[4:3] != 2'd0))
                     || ((access_addr == ADDR_DESC_CMD) && access_wdata[0]));
  assign setup_hold = setup_write && (starts_ahead != 2'd0);

  // Count down the restores the request waits for.
  // A restore that begins in the cycle the request is taken is not waited for.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      starts_ahead <= '0;
    end else if (take_request) begin
      if (config_capture && (segment_starts != 2'd0)) begin
        starts_ahead <= segment_starts - 2'd1;
      end else begin
        starts_ahead <= segment_starts;
      end
    end else if (config_capture && (starts_ahead != 2'd0)) begin
      starts_ahead <= starts_ahead - 2'd1;
    end
  end

  // Run the core side of the handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      core_ack_q <= 1'b0;
      sw_req <= 1'b0;
      sw_we <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (take_request) begin
            core_state <= CORE_ACCESS;
          end
        end
        CORE_ACCESS: begin
          if (setup_hold) begin
            if (!reg_up) begin
              core_state <= CORE_IDLE;
            end
          end else if (access_we && (access_addr == ADDR_DESC_CMD)) begin
            core_state <= CORE_DESC;
            sw_req <= 1'b1;
            sw_we <= access_wdata[0];
          end else if (reg_up) begin
            core_state <= CORE_ACK;
            core_ack_q <= 1'b1;
          end else begin
            core_state <= CORE_IDLE;
          end
        end
        // Leave a waiting command to finish alone when the port is reset
        CORE_DESC: begin
          if (!reg_up) begin
            core_state <= CORE_IDLE;
          end else if (sw_ack) begin
            core_state <= CORE_ACK;
            core_ack_q <= 1'b1;
          end
        end
        CORE_ACK: begin
          if (!req_seen || !reg_up) begin
            core_state <= CORE_IDLE;
            core_ack_q <= 1'b0;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
      if (sw_ack) begin
        sw_req <= 1'b0;
      end
    end
  end

  // Capture the held request fields once the request is seen
  always_ff @(posedge clk) begin
    if (take_request) begin
      access_we <= reg_we;
      access_addr <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

  assign write_strobe = (core_state == CORE_ACCESS) && access_we;

  // Select read data
  always_comb begin
    read_value = '0;
    case (access_addr)
      ADDR_ID:        read_value = ID_VALUE;
      ADDR_CTRL:      read_value = {30'd0, flush_busy, ctrl_enable};
      ADDR_STATUS:    read_value = {27'd0, tbl_pending, busy, stall_seen, segment_active, flush_busy};
      ADDR_STAMP:     read_value = stamp_next;
      ADDR_SPLITS:    read_value = splits_q;
      ADDR_ROWS:      read_value = rows;
      ADDR_FILTER:    read_value = {31'd0, default_keep};
      ADDR_DESC_ADDR: read_value = {24'd0, desc_addr_q};
      ADDR_DESC_WLO:  read_value = desc_wlo_q;
      ADDR_DESC_WHI:  read_value = desc_whi_q;
      ADDR_DESC_RLO:  read_value = desc_rdata_q[31:0];
      ADDR_DESC_RHI:  read_value = desc_rdata_q[63:32];
      default: begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (access_addr == ADDR_LANE_CFG + 10'(lane)) begin
            read_value = {9'd0, lane_cfg_q[lane]};
          end
          if (access_addr == ADDR_LANE_BIT + 10'(lane)) begin
            read_value = {16'd0, lane_bit_q[lane]};
          end
        end
        for (int pred = 0; pred < 8; pred++) begin
          if (access_addr == ADDR_PRED + 10'(4 * pred)) begin
            read_value = {pred_fields_q[pred], 7'd0, pred_lanes_q[pred], pred_flags_q[pred]};
          end
          if (access_addr == ADDR_PRED + 10'(4 * pred + 1)) begin
            read_value = {11'd0, pred_a_q[pred]};
          end
          if (access_addr == ADDR_PRED + 10'(4 * pred + 2)) begin
            read_value = {11'd0, pred_b_q[pred]};
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_state == CORE_ACCESS) begin
      core_rdata_q <= read_value;
    end
  end

  // Gate the register file's clocks
  // Each group of registers is clocked only in the cycle of a write to its
  // addresses, and the control group also when descriptor read data arrives.
  // The load enables inside stay as they are. The gates stay open while the
  // core is in reset, so the reset value is also taken on a clock edge and a
  // simulation that starts in reset, with no reset edge, still sees it.
  assign desc_read_done = sw_ack && !sw_we;
  // A held set-up write stays in the access state, so its group is clocked
  // only once the hold ends. Other writes are never held.
  assign lane_config_write = write_strobe && !setup_hold && (access_addr[9:5] == 5'd0) && (access_addr[4:3] != 2'd0);
  assign predicate_write = write_strobe && (access_addr[9:5] == 5'd1);

  ptb_clock_gate u_control_gate (
    .clk        (clk),
    .enable     (write_strobe || desc_read_done || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  ptb_clock_gate u_lane_config_gate (
    .clk        (clk),
    .enable     (lane_config_write || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (lane_config_clk)
  );

  ptb_clock_gate u_predicate_gate (
    .clk        (clk),
    .enable     (predicate_write || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (predicate_clk)
  );

  // Raise the command pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_start <= 1'b0;
      stamp_load <= 1'b0;
    end else begin
      flush_start <= write_strobe && (access_addr == ADDR_CTRL) && access_wdata[1];
      stamp_load <= write_strobe && (access_addr == ADDR_STAMP);
    end
  end

  // Write control registers
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      default_keep <= 1'b1;
      desc_addr_q <= '0;
      desc_wlo_q <= '0;
      desc_whi_q <= '0;
    end else if (write_strobe) begin
      case (access_addr)
        ADDR_CTRL:      ctrl_enable <= access_wdata[0];
        ADDR_FILTER:    default_keep <= access_wdata[0];
        ADDR_DESC_ADDR: desc_addr_q <= access_wdata[7:0];
        ADDR_DESC_WLO:  desc_wlo_q <= access_wdata;
        ADDR_DESC_WHI:  desc_whi_q <= access_wdata;
        default: ;
      endcase
    end
  end

  // Write lane configuration
  always_ff @(posedge lane_config_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_cfg_q[lane] <= '0;
        lane_bit_q[lane] <= '0;
      end
    end else if (write_strobe) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (access_addr == ADDR_LANE_CFG + 10'(lane)) begin
          lane_cfg_q[lane] <= access_wdata[22:0];
        end
        if (access_addr == ADDR_LANE_BIT + 10'(lane)) begin
          lane_bit_q[lane] <= access_wdata[15:0];
        end
      end
    end
  end

  // Write predicates
  always_ff @(posedge predicate_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int pred = 0; pred < 8; pred++) begin
        pred_flags_q[pred] <= '0;
        pred_lanes_q[pred] <= '0;
        pred_fields_q[pred] <= '0;
        pred_a_q[pred] <= '0;
        pred_b_q[pred] <= '0;
      end
    end else if (write_strobe) begin
      for (int pred = 0; pred < 8; pred++) begin
        if (access_addr == ADDR_PRED + 10'(4 * pred)) begin
          pred_flags_q[pred] <= access_wdata[2:0];
          pred_lanes_q[pred] <= access_wdata[8:3];
          pred_fields_q[pred] <= access_wdata[31:16];
        end
        if (access_addr == ADDR_PRED + 10'(4 * pred + 1)) begin
          pred_a_q[pred] <= access_wdata[20:0];
        end
        if (access_addr == ADDR_PRED + 10'(4 * pred + 2)) begin
          pred_b_q[pred] <= access_wdata[20:0];
        end
      end
    end
  end

  // Count splits, clear on any write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      splits_q <= '0;
    end else if (write_strobe && (access_addr == ADDR_SPLITS)) begin
      splits_q <= {31'd0, (split != '0)};
    end else if (split != '0) begin
      splits_q <= splits_q + 1'b1;
    end
  end

  // Keep the stall flag until software writes 1 to STATUS bit 2. A stall in
  // the same cycle wins over the clearing write, so no stall goes unseen.
  if (STALL_FLAG) begin : g_stall_flag
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stall_seen <= 1'b0;
      end else if (stall_full) begin
        stall_seen <= 1'b1;
      end else if (write_strobe && (access_addr == ADDR_STATUS) && access_wdata[2]) begin
        stall_seen <= 1'b0;
      end
    end
  end else begin : g_no_stall_flag
    assign stall_seen = 1'b0;
  end

  // Keep descriptor read data
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_rdata_q <= '0;
    end else if (desc_read_done) begin
      desc_rdata_q <= sw_rdata;
    end
  end

  // Pack the outputs
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_cfg[lane*32 +: 32] = {9'd0, lane_cfg_q[lane]};
      lane_bit[lane*16 +: 16] = lane_bit_q[lane];
    end
    for (int pred = 0; pred < 8; pred++) begin
      pred_ctrl[pred*32 +: 32] = {pred_fields_q[pred], 7'd0, pred_lanes_q[pred], pred_flags_q[pred]};
      pred_a[pred*21 +: 21] = pred_a_q[pred];
      pred_b[pred*21 +: 21] = pred_b_q[pred];
    end
  end

  assign stamp_value = access_wdata;
  assign sw_addr = desc_addr_q;
  assign sw_wdata = {desc_whi_q, desc_wlo_q};

endmodule
