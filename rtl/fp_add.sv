module fp_add (
  input  logic        clk,
  input  logic [23:0] a,
  input  logic [23:0] b,
  input  logic        subtract,
  output logic [23:0] y
);

  localparam int LATENCY = 2;

  logic        sign_a;
  logic        sign_b;
  logic [22:0] magnitude_a;
  logic [22:0] magnitude_b;
  logic        a_larger;
  logic [22:0] magnitude_large;
  logic [22:0] magnitude_small;
  logic [6:0]  difference;
  logic [4:0]  shift;
  logic [16:0] significand_small;
  logic [36:0] aligned;

  // zero operands carry a zero significand
  assign sign_a = a[23];
  assign sign_b = b[23] ^ subtract;
  assign magnitude_a = (a[22:16] == 7'd0) ? 23'd0 : a[22:0];
  assign magnitude_b = (b[22:16] == 7'd0) ? 23'd0 : b[22:0];

  // compare and swap
  assign a_larger = magnitude_a >= magnitude_b;
  assign magnitude_large = a_larger ? magnitude_a : magnitude_b;
  assign magnitude_small = a_larger ? magnitude_b : magnitude_a;

  // align the smaller operand
  // Every shift of 19 or more leaves only sticky bits, so the shift is clamped to 20
  // to keep the shifted-out bits inside the aligned word.
  assign difference = magnitude_large[22:16] - magnitude_small[22:16];
  assign shift = (difference > 7'd20) ? 5'd20 : difference[4:0];
  assign significand_small = {magnitude_small[22:16] != 7'd0, magnitude_small[15:0]};
  assign aligned = {significand_small, 20'd0} >> shift;

  logic               stage1_sign;
  logic               stage1_subtract;
  logic        [6:0]  stage1_exponent;
  logic        [16:0] stage1_large;
  logic        [18:0] stage1_small;
  logic               stage1_sticky;

  always_ff @(posedge clk) begin
    stage1_sign <= a_larger ? sign_a : sign_b;
    stage1_subtract <= sign_a ^ sign_b;
    stage1_exponent <= magnitude_large[22:16];
    stage1_large <= {magnitude_large[22:16] != 7'd0, magnitude_large[15:0]};
    stage1_small <= aligned[36:18];
    stage1_sticky <= |aligned[17:0];
  end

  logic        [20:0] operand_large;
  logic        [20:0] operand_small;
  logic        [20:0] sum;
  logic        [4:0]  leading_zeros;
  logic        [20:0] normalized;
  logic        [16:0] significand;
  logic               guard;
  logic               sticky;
  logic               round_up;
  logic        [17:0] rounded;
  logic signed [9:0]  exponent;

  // add or subtract with guard, round and sticky bits
  assign operand_large = {1'b0, stage1_large, 3'b000};
  assign operand_small = {1'b0, stage1_small, stage1_sticky};
  assign sum = stage1_subtract ? operand_large - operand_small : operand_large + operand_small;

  // leading zeros
  always_comb begin
    leading_zeros = 5'd21;
    for (int bit_index = 0; bit_index < 21; bit_index++) begin
      if (sum[bit_index])
        leading_zeros = 5'(20 - bit_index);
    end
  end

  // normalize and round
  assign normalized = sum << leading_zeros;
  assign significand = normalized[20:4];
  assign guard = normalized[3];
  assign sticky = |normalized[2:0];
  assign round_up = guard & (sticky | significand[0]);
  assign rounded = {1'b0, significand} + {17'd0, round_up};
  assign exponent = $signed({3'b000, stage1_exponent}) + 10'sd1 - $signed({5'd0, leading_zeros}) + $signed({9'd0, rounded[17]});

  // flush and saturate
  always_ff @(posedge clk) begin
    if (sum == 21'd0 || exponent < 10'sd1)
      y <= 24'h000000;
    else if (exponent > 10'sd127)
      y <= {stage1_sign, 23'h7FFFFF};
    else
      y <= {stage1_sign, exponent[6:0], rounded[15:0]};
  end

endmodule
