// Commit unit

module ptb_commit #(
  parameter int LANES = 6
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [LANES-1:0]    push_valid,
  input  logic [LANES*64-1:0] push_data,
  output logic [LANES-1:0]    pop,
  input  logic [LANES*32-1:0] bound_stamp,
  input  logic [LANES-1:0]    bound_open,
  input  logic [LANES-1:0]    bound_final,
  input  logic [LANES*16-1:0] write_count,
  output logic                out_valid,
  output logic [63:0]         out_data,
  input  logic                out_ready,
  output logic [LANES-1:0]    wait_open,
  output logic                empty,
  input  logic                record_restart
);

  // The head register holds one entry, so the storage holds seven
  localparam int SLOTS = 7;
  localparam int LANE_BITS = $clog2(LANES);

  logic [LANES-1:0]            report_open;
  logic [LANES-1:0]            report_final;
  logic [LANES-1:0][15:0]      report_count;
  logic                        ready;

  logic [LANES-1:0]            head_valid;
  logic [LANES-1:0][63:0]      head_data;
  logic [LANES-1:0]            fifo_full;

  logic [LANES-1:0][31:0]      key;
  logic [LANES-1:0]            transparent;
  logic [LANES-1:0]            blocking;
  logic [LANES-1:0][LANES-1:0] precedes;
  logic [LANES-1:0]            oldest;
  logic [LANES-1:0]            take;
  logic                        go;
  logic                        commit;
  logic [63:0]                 selected;

  function automatic logic older(input logic [31:0] a, input logic [31:0] b);
    return $signed(a - b) < 0;
  endfunction

  // Register the bound reports together
  // The bound stamp goes straight into the key registers below, so it keeps
  // the same delay as the flags and the count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_open <= '0;
      report_final <= '1;
      report_count <= '0;
      ready <= 1'b0;
    end else begin
      report_open <= bound_open;
      report_final <= bound_final;
      report_count <= write_count;
      ready <= out_ready;
    end
  end

  // Prefetch FIFOs
  // The head register of each lane holds the key: the head stamp, or the
  // bound while the FIFO is empty. The decision then starts at flip-flops.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_fifo
    logic [SLOTS-1:0][63:0] slot;
    logic [SLOTS-1:0] slot_read;
    logic [SLOTS-1:0] slot_write;
    logic [2:0]  count;
    logic [15:0] received;
    logic        valid;
    logic [31:0] stamp;
    logic [31:0] payload;
    logic        push;
    logic [63:0] incoming;
    logic        stored;
    logic        head_free;
    logic        refill;
    logic        keep;
    logic [63:0] oldest_slot;
    logic [63:0] next_data;

    assign push = push_valid[lane];
    assign incoming = push_data[lane*64 +: 64];
    assign stored = count != 3'd0;
    assign head_free = !valid || take[lane];

    // Refill the head from the storage, or from the push when the storage is empty
    assign refill = head_free && stored;
    assign keep = push && !(head_free && !stored);

    always_comb begin
      oldest_slot = '0;
      for (int index = 0; index < SLOTS; index++) begin
        oldest_slot = oldest_slot | ({64{slot_read[index]}} & slot[index]);
      end
    end

    assign next_data = stored ? oldest_slot : incoming;

    // Write every push into the storage
    // The slot at the write pointer is always free, and a push that goes
    // straight to the head leaves the pointer where it is. Each slot's clock
    // runs only in the cycle of its write, so the slot has no load enable.
    for (genvar index = 0; index < SLOTS; index++) begin : g_slot
      logic slot_clk;

      ptb_clock_gate u_slot_gate (
        .clk        (clk),
        .enable     (push && slot_write[index]),
        .test_enable(scan_en),
        .gated_clk  (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot[index] <= incoming;
      end
    end

    always_ff @(posedge clk) begin
      if (head_free) begin
        payload <= next_data[31:0];
      end
    end

    // Load the key from the new head, or from the bound report
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stamp <= '0;
      end else if (head_free) begin
        stamp <= (stored || push) ? next_data[63:32] : bound_stamp[lane*32 +: 32];
      end
    end

    // Advance the pointers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
        count <= 3'd0;
        slot_read <= SLOTS'(1);
        slot_write <= SLOTS'(1);
        received <= 16'd0;
      end else begin
        valid <= !head_free || stored || push;
        count <= count + 3'(keep) - 3'(refill);
        if (refill) begin
          slot_read <= {slot_read[SLOTS-2:0], slot_read[SLOTS-1]};
        end
        if (keep) begin
          slot_write <= {slot_write[SLOTS-2:0], slot_write[SLOTS-1]};
        end
        received <= received + 16'(push);
      end
    end

    assign head_valid[lane] = valid;
    assign head_data[lane] = {stamp, payload};
    assign key[lane] = stamp;
    assign fifo_full[lane] = valid && (count == 3'(SLOTS));

    // Classify the lane
    assign transparent[lane] = !valid && report_final[lane];
    assign blocking[lane] = !valid && (received != report_count[lane]);
  end

  // Compare every pair of keys
  // Lane a precedes lane b when b's key is not older than a's, with ties
  // going to the lower lane. The subtractions (fifteen at six lanes) run side
  // by side.
  for (genvar first = 0; first < LANES; first++) begin : g_first
    assign precedes[first][first] = 1'b1;
    for (genvar second = first + 1; second < LANES; second++) begin : g_second
      logic second_older;

      assign second_older = older(key[second], key[first]);
      assign precedes[first][second] = !second_older;
      assign precedes[second][first] = second_older;
    end
  end

  // Select the oldest lane that is not transparent
  for (genvar lane = 0; lane < LANES; lane++) begin : g_oldest
    assign oldest[lane] = !transparent[lane] && (&(precedes[lane] | transparent));
  end

  // Commit the head of the oldest lane
  assign go = ready && !(|blocking);
  assign take = oldest & head_valid & {LANES{go}};
  assign commit = |take;

  always_comb begin
    selected = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      selected = selected | ({64{oldest[lane] && head_valid[lane]}} & head_data[lane]);
    end
  end

  // Drive the outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      pop <= '0;
      wait_open <= '0;
      empty <= 1'b1;
    end else begin
      out_valid <= commit;
      pop <= take;
      wait_open <= oldest & ~head_valid & report_open;
      empty <= !(|head_valid) && !(|push_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      out_data <= selected;
    end
  end

  // Track the last bound and the last commit for the checks below
  logic [LANES-1:0][31:0] report_stamp;
  logic                 checking;
  logic [1:0]           restart_delay;
  logic                 last_valid;
  logic [31:0]          last_stamp;
  logic [LANE_BITS-1:0] last_lane;
  logic [LANE_BITS-1:0] selected_lane;
  logic                 ordered;
  logic                 single;
  logic [LANES-1:0]     settled;

  always_comb begin
    selected_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (take[lane]) begin
        selected_lane = LANE_BITS'(lane);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
      report_stamp <= '0;
      restart_delay <= '0;
      last_valid <= 1'b0;
      last_stamp <= '0;
      last_lane <= '0;
    end else begin
      checking <= 1'b1;
      report_stamp <= bound_stamp;
      restart_delay <= {restart_delay[0], record_restart};
      if (record_restart) begin
        last_valid <= 1'b0;
      end else if (commit) begin
        last_valid <= 1'b1;
        last_stamp <= selected[63:32];
        last_lane <= selected_lane;
      end
    end
  end

  // Check that commits keep stamp order within a record
  assign ordered = commit && last_valid && !record_restart;

  assert property (@(posedge clk) disable iff (checking !== 1'b1)
      !ordered || !older(selected[63:32], last_stamp))
    else $error("commit: stamp %h after %h", selected[63:32], last_stamp);

  assert property (@(posedge clk) disable iff (checking !== 1'b1)
      !ordered || (selected[63:32] != last_stamp) || (selected_lane >= last_lane))
    else $error("commit: lane %0d after lane %0d at equal stamp", selected_lane, last_lane);

  // Check that the keys form one order
  // Live stamps lie within 2^31 samples of each other, so exactly one lane
  // that is not transparent holds the oldest key.
  assign single = (oldest != '0) && ((oldest & (oldest - 1'b1)) == '0);

  assert property (@(posedge clk) disable iff (checking !== 1'b1)
      (&transparent) || single)
    else $error("commit: no single oldest key among lanes %b", ~transparent);

  // Check the bounds and the FIFOs of each lane
  // A bound may fall only at a record start, which a lane applies in the
  // cycle after record_restart, so two cycles after it are not checked.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    assign settled[lane] = !record_restart && (restart_delay == 2'd0)
                           && !bound_final[lane] && !report_final[lane];

    assert property (@(posedge clk) disable iff (checking !== 1'b1)
        !settled[lane] || !older(bound_stamp[lane*32 +: 32], report_stamp[lane]))
      else $error("commit: bound of lane %0d fell from %h to %h", lane,
                  report_stamp[lane], bound_stamp[lane*32 +: 32]);

    assert property (@(posedge clk) disable iff (checking !== 1'b1)
        !(push_valid[lane] && fifo_full[lane] && !take[lane]))
      else $error("commit: prefetch FIFO of lane %0d overflowed", lane);
  end

endmodule
