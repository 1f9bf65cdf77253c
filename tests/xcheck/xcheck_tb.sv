// Unknown values after reset

`timescale 1ns/1ps

// The top, its lane count and the record input fix come from defines, as in the testbench:
// DUT_MODULE (asolo_ptb, asolo_ptb_b, asolo_ptb_c or asolo_ptb6), DUT_LANES (4 to 6) and
// DUT_RECORD_FIX (1 in asolo_ptb_c and asolo_ptb6).
`ifndef DUT_MODULE
`define DUT_MODULE asolo_ptb
`endif
`ifndef DUT_RECORD_FIX
`define DUT_RECORD_FIX 0
`endif
`ifndef DUT_LANES
`define DUT_LANES 4
`endif

module xcheck_tb;

  localparam realtime CLK_PERIOD = 7.2727ns;
  localparam realtime REG_PERIOD = 20ns;
  localparam int MOST_REPORTS = 10;
  localparam int LANES = `DUT_LANES;
  localparam logic [31:0] ID_VALUE = {24'h5054_42, 4'(LANES > 4), 2'b00, 1'(`DUT_RECORD_FIX), 1'b1};
  // seven prefetch FIFO slot gates, four layout word gates, and the lane, capture and head gates
  // a lane; four skid entry gates, the page gate and three register file gates
  localparam int GATES = LANES * 14 + 8;

  // register addresses
  localparam bit [9:0] ID = 10'h000;
  localparam bit [9:0] CTRL = 10'h001;
  localparam bit [9:0] STATUS = 10'h002;
  localparam bit [9:0] STAMP = 10'h003;
  localparam bit [9:0] ROWS = 10'h005;
  localparam bit [9:0] FILTER = 10'h006;
  localparam bit [9:0] LANE_CFG = 10'h008;
  localparam bit [9:0] LANE_BIT = 10'h010;
  localparam bit [9:0] DESC_ADDR = 10'h040;
  localparam bit [9:0] DESC_WLO = 10'h041;
  localparam bit [9:0] DESC_WHI = 10'h042;
  localparam bit [9:0] DESC_CMD = 10'h043;
  localparam bit [9:0] DESC_RLO = 10'h044;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n;
  logic         rst_reg_n;
  logic         rec_valid;
  logic         rec_first;
  logic         rec_last;
  logic [127:0] rec_data;
  logic         tbl_ready;
  logic         reg_req;
  logic         reg_we;
  logic [9:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  wire          rec_ready;
  wire          tbl_valid;
  wire  [1:0]   tbl_kind;
  wire  [63:0]  tbl_data;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [7:0]   scan_out;

  `DUT_MODULE dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;
  initial begin
    #3.1ns;
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // check from the second edge of each clock after the inputs are driven
  bit      core_checking;
  bit      reg_checking;
  bit      reading;
  int      findings;
  longint  core_edges;
  longint  reg_edges;
  int      table_words;
  int      kinds [4];

  function automatic void finding(string text);
    if (findings < MOST_REPORTS) $display("xcheck: %t %s", $realtime, text);
    findings++;
  endfunction

  always @(clk) if (core_checking) begin
    core_edges++;
    if ($isunknown(rec_ready)) finding($sformatf("rec_ready is %b", rec_ready));
    if ($isunknown(tbl_valid)) finding($sformatf("tbl_valid is %b", tbl_valid));
    if ($isunknown(tbl_kind)) finding($sformatf("tbl_kind is %b", tbl_kind));
  end

  // Judge data mid-cycle, where a gate netlist has settled as well as the RTL.
  always @(negedge clk) if (core_checking && tbl_valid === 1'b1) begin
    if ($isunknown(tbl_data)) finding($sformatf("tbl_data is %h while tbl_valid is 1", tbl_data));
    if (tbl_ready === 1'b1) begin
      table_words++;
      if (!$isunknown(tbl_kind)) kinds[tbl_kind]++;
    end
  end

  always @(reg_clk) if (reg_checking) begin
    reg_edges++;
    if ($isunknown(reg_ack)) finding($sformatf("reg_ack is %b", reg_ack));
  end

  always @(negedge reg_clk) if (reg_checking && reading && reg_ack === 1'b1 && $isunknown(reg_rdata))
    finding($sformatf("reg_rdata is %h while reg_ack is 1 after a read", reg_rdata));

  // Judge every clock gate's enable at each falling clk edge, where its latch takes it, from the
  // first rising edge after the core reset is released. The gates are named as the RTL names them.
  bit      gate_checking;
  longint  gate_samples;

  task automatic check_gate(string name, logic enable);
    gate_samples++;
    if ($isunknown(enable)) finding($sformatf("clock gate %s has enable %b", name, enable));
  endtask

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_gates
    for (genvar slot = 0; slot < 7; slot++) begin : g_slot
      always @(negedge clk) if (gate_checking)
        check_gate($sformatf("u_commit.g_fifo[%0d].g_slot[%0d]", lane, slot),
                   dut.u_commit.g_fifo[lane].g_slot[slot].u_slot_gate.enable);
    end
    for (genvar word = 0; word < 4; word++) begin : g_word
      always @(negedge clk) if (gate_checking)
        check_gate($sformatf("g_lane[%0d].u_lane.g_layout[%0d]", lane, word),
                   dut.g_lane[lane].u_lane.g_layout[word].u_layout_gate.enable);
    end
    always @(negedge clk) if (gate_checking) begin
      check_gate($sformatf("g_lane[%0d].u_lane.u_clock_gate", lane), dut.g_lane[lane].u_lane.u_clock_gate.enable);
      check_gate($sformatf("g_lane[%0d].u_rob.u_capture_gate", lane), dut.g_lane[lane].u_rob.u_capture_gate.enable);
      check_gate($sformatf("g_lane[%0d].u_rob.u_head_gate", lane), dut.g_lane[lane].u_rob.u_head_gate.enable);
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_skid_gates
    always @(negedge clk) if (gate_checking)
      check_gate($sformatf("u_table_writer.g_skid[%0d]", entry), dut.u_table_writer.g_skid[entry].u_skid_gate.enable);
  end

  always @(negedge clk) if (gate_checking) begin
    check_gate("u_table_writer.u_page_gate", dut.u_table_writer.u_page_gate.enable);
    check_gate("u_reg_port.u_control_gate", dut.u_reg_port.u_control_gate.enable);
    check_gate("u_reg_port.u_lane_config_gate", dut.u_reg_port.u_lane_config_gate.enable);
    check_gate("u_reg_port.u_predicate_gate", dut.u_reg_port.u_predicate_gate.enable);
  end

  // register access, four-phase
  task automatic access(input bit write, input bit [9:0] address, input bit [31:0] value,
                        output logic [31:0] read_value);
    int waited;
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = value;
    reading = !write;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      if (++waited > 500) $fatal(1, "xcheck: no acknowledge for register %03h", address);
    end
    read_value = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      if (++waited > 1000) $fatal(1, "xcheck: acknowledge of register %03h stays high", address);
    end
    reading = 1'b0;
  endtask

  task automatic write_register(bit [9:0] address, bit [31:0] value);
    logic [31:0] unused;
    access(1'b1, address, value, unused);
  endtask

  task automatic read_register(input bit [9:0] address, output logic [31:0] value);
    access(1'b0, address, 32'd0, value);
  endtask

  task automatic write_descriptor(int address, bit [63:0] value);
    write_register(DESC_ADDR, address);
    write_register(DESC_WLO, value[31:0]);
    write_register(DESC_WHI, value[63:32]);
    write_register(DESC_CMD, 32'd1);
  endtask

  // One beat of channel 0 held at a level for all eight samples, the other channels counting.
  task automatic send_beat(bit level, bit first, bit last, int number);
    int waited;
    bit taken;
    @(negedge clk);
    for (int sample = 0; sample < 8; sample++)
      rec_data[16 * sample +: 16] = {15'(number * 8 + sample), level};
    rec_first = first;
    rec_last = last;
    rec_valid = 1'b1;
    waited = 0;
    do begin
      taken = rec_ready === 1'b1;
      @(negedge clk);
      if (++waited > 2000) $fatal(1, "xcheck: beat %0d not taken", number);
    end while (!taken);
    rec_valid = 1'b0;
    rec_first = 1'b0;
    rec_last = 1'b0;
  endtask

  initial begin
    logic [31:0] value;
    bit [9:0] line;
    int polls;

    // Assert both resets at time 0, as at power-up, because the design's assertions are enabled by a
    // register that is unknown until a reset reaches it. The test pins are tied off in functional
    // use, so they are known from the start too. The other inputs stay unknown for three cycles.
    $timeformat(-9, 1, " ns", 10);
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    $display("xcheck: start from unknown state and inputs, resets asserted");
    #(3 * CLK_PERIOD);

    // drive the inputs idle with the clocks running
    rec_valid = 1'b0;
    rec_first = 1'b0;
    rec_last = 1'b0;
    rec_data = '0;
    tbl_ready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    fork
      begin repeat (2) @(posedge clk); core_checking = 1'b1; end
      begin repeat (2) @(posedge reg_clk); reg_checking = 1'b1; end
    join
    $display("xcheck: %t checking outputs", $realtime);
    repeat (6) @(negedge reg_clk);
    rst_reg_n = 1'b1;
    rst_n = 1'b1;
    $display("xcheck: %t resets released", $realtime);
    @(posedge clk);
    gate_checking = 1'b1;

    // idle
    repeat (400) @(negedge clk);
    $display("xcheck: %t idle done", $realtime);

    // read the identity, set lane 0 to UART on channel 0, write its layout and enable
    read_register(ID, value);
    if (value !== ID_VALUE) finding($sformatf("ID reads %h, expected %h", value, ID_VALUE));
    write_register(FILTER, 32'd1);
    write_register(LANE_CFG, 32'h000e_0001);
    write_register(LANE_BIT, 32'd8);
    write_descriptor(0, 64'h0088);
    for (int word = 1; word < 4; word++) write_descriptor(word, 64'd0);
    write_register(DESC_ADDR, 32'd0);
    write_register(DESC_CMD, 32'd0);
    read_register(DESC_RLO, value);
    if (value !== 32'h0088) finding($sformatf("descriptor word 0 reads back %h", value));
    write_register(STAMP, 32'd0);
    write_register(CTRL, 32'd1);
    read_register(STATUS, value);
    $display("xcheck: %t registers written, STATUS %h", $realtime, value);

    // send one segment of two characters, 8 samples a bit
    line = {1'b1, 8'h5a, 1'b0};
    send_beat(1'b1, 1'b1, 1'b0, 0);
    for (int character = 0; character < 2; character++)
      for (int bit_number = 0; bit_number < 10; bit_number++)
        send_beat(line[bit_number], 1'b0, 1'b0, 1 + 10 * character + bit_number);
    send_beat(1'b1, 1'b0, 1'b1, 21);
    $display("xcheck: %t 22 beats sent", $realtime);

    // flush and wait for it to end
    write_register(CTRL, 32'd3);
    polls = 0;
    do begin
      read_register(CTRL, value);
      if (++polls > 100) $fatal(1, "xcheck: flush does not end");
    end while (value[1] !== 1'b0);
    read_register(ROWS, value);
    $display("xcheck: %t flush done, ROWS %0d", $realtime, value);
    repeat (200) @(negedge clk);

    $display("xcheck: %0d clk and %0d reg_clk edges checked, %0d table words (kinds %0d %0d %0d %0d)",
             core_edges, reg_edges, table_words, kinds[0], kinds[1], kinds[2], kinds[3]);
    $display("xcheck: %0d samples of %0d clock gate enables checked (%0d lanes)", gate_samples, GATES,
             LANES);
    if (gate_samples == 0) finding("no clock gate enable was sampled");
    if (kinds[3] != 1) finding($sformatf("%0d record end words, expected 1", kinds[3]));
    if (findings != 0) $fatal(1, "xcheck: %0d unknown or wrong values", findings);
    $display("xcheck: no unknown control output after reset");
    $finish;
  end

endmodule
