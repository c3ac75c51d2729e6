module fp_mul (
  input  logic        clk,
  input  logic [23:0] a,
  input  logic [23:0] b,
  output logic [23:0] y
);

  localparam int LATENCY = 2;

  logic               stage1_zero;
  logic               stage1_sign;
  logic signed [9:0]  stage1_exponent;
  logic        [33:0] stage1_product;

  // product and exponent sum
  always_ff @(posedge clk) begin
    stage1_zero <= (a[22:16] == 7'd0) | (b[22:16] == 7'd0);
    stage1_sign <= a[23] ^ b[23];
    stage1_exponent <= $signed({3'b000, a[22:16]}) + $signed({3'b000, b[22:16]}) - 10'sd63;
    stage1_product <= {1'b1, a[15:0]} * {1'b1, b[15:0]};
  end

  logic               high;
  logic        [16:0] significand;
  logic               guard;
  logic               sticky;
  logic               round_up;
  logic        [17:0] rounded;
  logic signed [9:0]  exponent;

  // normalize and round
  assign high = stage1_product[33];
  assign significand = high ? stage1_product[33:17] : stage1_product[32:16];
  assign guard = high ? stage1_product[16] : stage1_product[15];
  assign sticky = high ? |stage1_product[15:0] : |stage1_product[14:0];
  assign round_up = guard & (sticky | significand[0]);
  assign rounded = {1'b0, significand} + {17'd0, round_up};
  assign exponent = stage1_exponent + $signed({9'd0, high}) + $signed({9'd0, rounded[17]});

  // flush and saturate
  always_ff @(posedge clk) begin
    if (stage1_zero || exponent < 10'sd1)
      y <= 24'h000000;
    else if (exponent > 10'sd127)
      y <= {stage1_sign, 23'h7FFFFF};
    else
      y <= {stage1_sign, exponent[6:0], rounded[15:0]};
  end

endmodule
