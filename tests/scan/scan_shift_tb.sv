// Scan chain flush

`timescale 1ns/1ps

// The top and its lane count come from defines, as in the testbench: DUT_MODULE (asolo_ptb,
// asolo_ptb_b or asolo_ptb6) and DUT_LANES (4 to 6). The chain lengths come from the flow.
`ifndef DUT_MODULE
`define DUT_MODULE asolo_ptb
`endif
`ifndef DUT_LANES
`define DUT_LANES 4
`endif

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime PERIOD = 20ns;
  localparam int MOST_ERRORS = 4;
  localparam int LANES = `DUT_LANES;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  wire          rec_ready;
  wire          tbl_valid;
  wire  [1:0]   tbl_kind;
  wire  [63:0]  tbl_data;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  // Hold the block in shift with the resets released and every other input known.
  `DUT_MODULE dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .rec_valid (1'b0),
    .rec_ready (rec_ready),
    .rec_first (1'b0),
    .rec_last  (1'b0),
    .rec_data  (128'd0),
    .tbl_valid (tbl_valid),
    .tbl_ready (1'b0),
    .tbl_kind  (tbl_kind),
    .tbl_data  (tbl_data),
    .reg_clk   (reg_clk),
    .rst_reg_n (1'b1),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (10'd0),
    .reg_wdata (32'd0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // run both clocks in phase at the shift rate
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) reg_clk = ~reg_clk;

  // chain lengths from the flow
  int expected [CHAINS];
  int flop_count;
  int longest;
  int prefill;
  int walk_length;
  int payload;

  // Zeros until the marker, then a walking one whose period differs from chain to chain, then an
  // alternating run. The walk and the run are each longer than the longest chain.
  function automatic logic stream_bit(int chain, int index);
    int offset;
    if (index < prefill) return 1'b0;
    if (index == prefill) return 1'b1;
    offset = index - prefill - 1;
    if (offset < walk_length) return (offset % (9 + chain)) == 0;
    if (offset < payload) return offset[0];
    return 1'b0;
  endfunction

  int  found [CHAINS];
  bit  done [CHAINS];
  int  errors [CHAINS];
  int  failures;

  initial begin
    int last_sample;
    string clock_name;

    // read the flow's counts
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        $display("scan: no flow count for chain %0d (+length%0d=N)", chain, chain);
        $fatal(1, "scan: chain counts missing");
      end
      if (expected[chain] > longest) longest = expected[chain];
    end
    if (!$value$plusargs("flops=%d", flop_count)) $fatal(1, "scan: scan flop count missing (+flops=N)");
    if (longest < 1) $fatal(1, "scan: the flow reports no chain");

    prefill = longest + 16;
    walk_length = longest + 8;
    payload = walk_length + longest + 8;
    last_sample = 2 * prefill + payload + 8;
    $display("scan: %0d lanes, longest chain %0d from the flow, %0d scan flops, %0d shift cycles at most",
             LANES, longest, flop_count, last_sample + 1);

    foreach (found[chain]) begin
      found[chain] = 0;
      done[chain] = 1'b0;
      errors[chain] = 0;
    end

    // shift, and compare each chain's output with its own input
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream_bit(chain, 0);
    for (int sample = 0; sample <= last_sample; sample++) begin
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (done[chain] || sample < prefill) continue;
        if (found[chain] == 0) begin
          if (scan_out[chain] === 1'b1) begin
            found[chain] = sample - prefill + 1;
            $display("scan: chain %0d marker arrived after %0d shifts", chain, found[chain]);
          end else if (scan_out[chain] !== 1'b0) begin
            $display("scan: chain %0d shows %b ahead of its marker, %0d shifts after it went in",
                     chain, scan_out[chain], sample - prefill + 1);
            errors[chain]++;
            done[chain] = 1'b1;
          end
        end else begin
          automatic int index = sample - found[chain] + 1;
          automatic logic want = stream_bit(chain, index);
          if (scan_out[chain] !== want) begin
            if (errors[chain] < MOST_ERRORS)
              $display("scan: chain %0d bit %0d of the pattern is %b, expected %b",
                       chain, index - prefill, scan_out[chain], want);
            errors[chain]++;
          end
          if (index >= prefill + payload) done[chain] = 1'b1;
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream_bit(chain, sample + 1);
      if (done.and()) break;
      if (sample % 1000 == 999) $display("scan: %0d shifts", sample + 1);
    end

    // report by chain
    failures = 0;
    $display("scan: chain    clock  found   flow  pattern");
    for (int chain = 0; chain < CHAINS; chain++) begin
      clock_name = chain == CHAINS - 1 ? "reg_clk" : "clk";
      if (found[chain] == 0 && errors[chain] == 0) errors[chain] = 1;
      $display("scan: %5d  %7s %6d %6d  %s", chain, clock_name, found[chain], expected[chain],
               found[chain] == 0 ? "no arrival" :
               errors[chain] != 0 ? $sformatf("%0d bits wrong", errors[chain]) : "matches");
      if (errors[chain] != 0 || found[chain] != expected[chain]) failures++;
    end
    if (found.sum() != flop_count) begin
      $display("scan: the chains hold %0d flops, the netlist %0d", found.sum(), flop_count);
      failures++;
    end

    if (failures != 0) $fatal(1, "scan: %0d chains or counts wrong", failures);
    $display("scan: every chain shifts its pattern through");
    $finish;
  end

endmodule
