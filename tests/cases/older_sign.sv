// Stamp order with one difference bit inverted

module older_sign #(
  parameter int FLIP = 4
) (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        plain,
  output logic        flipped
);

  logic [31:0] difference;

  assign difference = a - b;
  assign plain = $signed(difference) < 0;
  assign flipped = $signed(difference ^ (32'd1 << FLIP)) < 0;

endmodule
