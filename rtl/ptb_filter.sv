// Field filter

module ptb_filter #(
  parameter bit ERROR_PASS = 1'b0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            in_valid,
  input  logic [63:0]     in_data,
  // Bits 15:9 of each PRED_CTRL word are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8*32-1:0] pred_ctrl,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [8*21-1:0] pred_a,
  input  logic [8*21-1:0] pred_b,
  input  logic            default_keep,
  output logic            row_valid,
  output logic [63:0]     row_data,
  output logic            pass
);

  localparam int PREDICATES = 8;

  logic [20:0] value;
  logic        continuation;
  logic [2:0]  lane;
  logic [3:0]  field;
  logic [7:0]  match;
  logic [7:0]  match_q;
  logic [7:0]  keep;
  logic [7:0]  keep_q;
  logic        default_keep_q;
  logic [3:0]  pair_any;
  logic [3:0]  pair_keep;
  logic [1:0]  quad_any;
  logic [1:0]  quad_keep;
  logic        all_any;
  logic        all_keep;
  logic        rule_pass;

  assign value = in_data[20:0];
  assign continuation = in_data[21];
  assign field = in_data[27:24];
  assign lane = in_data[30:28];

  // Test each predicate
  // A continuation piece carries only part of its value, so it passes every
  // value test and the split tail is judged on the whole value.
  for (genvar p = 0; p < PREDICATES; p++) begin : g_predicate
    logic        enable;
    logic        range_test;
    logic [20:0] a;
    logic [20:0] b;
    logic [7:0]  lanes;
    logic [15:0] fields;
    logic        masked_hit;
    logic        range_hit;
    logic        value_hit;

    assign enable = pred_ctrl[32*p];
    assign keep[p] = pred_ctrl[32*p+1];
    assign range_test = pred_ctrl[32*p+2];
    assign a = pred_a[21*p +: 21];
    assign b = pred_b[21*p +: 21];
    assign lanes = {2'b00, pred_ctrl[32*p+3 +: 6]};
    assign fields = pred_ctrl[32*p+16 +: 16];

    assign masked_hit = ((value ^ b) & a) == 21'd0;
    assign range_hit = (value >= a) && (value <= b);
    assign value_hit = continuation || (range_test ? range_hit : masked_hit);
    assign match[p] = enable && lanes[lane] && fields[field] && value_hit;
  end

  // Stage 1
  // The actions are copied beside the matches, so the pass decision reads
  // only local registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    row_data <= in_data;
    match_q <= match;
    keep_q <= keep;
    default_keep_q <= default_keep;
  end

  // Stage 2: lowest-numbered match decides
  // Resolve the priority as a tree of pairs to keep this cone short. Without
  // ERROR_PASS the pass decision keeps 0.5 ns of setup slack for a later OR
  // term on the error flags of row_data.
  for (genvar k = 0; k < 4; k++) begin : g_pair
    assign pair_any[k] = match_q[2*k] || match_q[2*k+1];
    assign pair_keep[k] = match_q[2*k] ? keep_q[2*k] : keep_q[2*k+1];
  end

  for (genvar k = 0; k < 2; k++) begin : g_quad
    assign quad_any[k] = pair_any[2*k] || pair_any[2*k+1];
    assign quad_keep[k] = pair_any[2*k] ? pair_keep[2*k] : pair_keep[2*k+1];
  end

  assign all_any = quad_any[0] || quad_any[1];
  assign all_keep = quad_any[0] ? quad_keep[0] : quad_keep[1];
  assign rule_pass = all_any ? all_keep : default_keep_q;

  // Keep a field with its framing error flag (bit 23) or CRC error flag
  // (bit 22) set, whatever the predicates decide
  if (ERROR_PASS) begin : g_error_pass
    assign pass = rule_pass || row_data[23] || row_data[22];
  end else begin : g_rule_pass
    // Keep the decision as one inverted wire, where stepping B's change adds
    // the error term to stepping A's layout.
    (* keep *) logic drop_term;
    assign drop_term = !rule_pass;
    assign pass = !drop_term;
  end

endmodule
