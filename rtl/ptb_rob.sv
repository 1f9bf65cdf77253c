// Reorder buffer

module ptb_rob #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        field_valid,
  input  logic [63:0] field_data,
  output logic        room,
  output logic        empty,
  input  logic        pop,
  output logic        head_valid,
  output logic [63:0] head_data
);

  localparam int DEPTH = 256;
  localparam int CREDITS = 8;
  localparam int ROOM_ENTRIES = 16;

  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic [8:0]  stored;
  logic [8:0]  stored_next;
  logic [3:0]  credits;
  logic        read;
  logic        reading;
  logic [63:0] read_data;
  logic        capture_valid;
  logic [63:0] capture_data;
  logic        capture_clk;
  logic        head_clk;

  // Issue a read on a credit
  // The entry at the write pointer is never read, so an entry is read at the
  // earliest in the cycle after its write.
  assign stored = write_pointer - read_pointer;
  assign read = (write_pointer != read_pointer) && (credits != 4'd0);

  // Store each field in two macros
  ptb_sram_2p_256x32 u_low (
    .clk_a   (clk),
    .write_a (field_valid),
    .addr_a  (write_pointer[7:0]),
    .wdata_a (field_data[31:0]),
    .clk_b   (clk),
    .read_b  (read),
    .addr_b  (read_pointer[7:0]),
    .rdata_b (read_data[31:0])
  );

  ptb_sram_2p_256x32 u_high (
    .clk_a   (clk),
    .write_a (field_valid),
    .addr_a  (write_pointer[7:0]),
    .wdata_a (field_data[63:32]),
    .clk_b   (clk),
    .read_b  (read),
    .addr_b  (read_pointer[7:0]),
    .rdata_b (read_data[63:32])
  );

  // Advance pointers and credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      read_pointer <= 9'd0;
      credits <= 4'(CREDITS);
    end else begin
      write_pointer <= write_pointer + 9'(field_valid);
      read_pointer <= read_pointer + 9'(read);
      credits <= credits - 4'(read) + 4'(pop);
    end
  end

  // Report room and empty for the next cycle
  assign stored_next = stored + 9'(field_valid) - 9'(read);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room <= 1'b1;
      empty <= 1'b1;
    end else begin
      room <= stored_next <= 9'(DEPTH - ROOM_ENTRIES);
      empty <= (stored_next == 9'd0) && !read && !reading && !capture_valid;
    end
  end

  // Capture at the macro pins
  // The macro drives the word in the cycle after the read, and the capture
  // register takes it at the end of that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      capture_valid <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      reading <= read;
      capture_valid <= reading;
      head_valid <= capture_valid;
    end
  end

  // Clock the capture register only in the cycle that the macro drives a word
  ptb_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (reading),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= read_data;
  end

  // Transport to the commit unit
  ptb_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (capture_valid),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= capture_data;
  end

  // Check writes and credits
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (checking !== 1'b1)
      !(field_valid && (stored == 9'(DEPTH))))
    else $error("reorder buffer %0d: field written while full", LANE);

  assert property (@(posedge clk) disable iff (checking !== 1'b1)
      !(pop && !read && (credits == 4'(CREDITS))))
    else $error("reorder buffer %0d: credit returned with none spent", LANE);

endmodule
