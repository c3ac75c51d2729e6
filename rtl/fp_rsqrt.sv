module fp_rsqrt (
  input  logic        clk,
  input  logic [23:0] p,
  input  logic [23:0] reference,
  output logic [23:0] r,
  output logic        floored
);

  localparam int LATENCY = 4;

  // Entry {odd, k} is 2^11 / sqrt(x) rounded half up at the middle x of its interval. With
  // n = (257 + 2k) << odd, that is the largest y with (2y - 1)^2 * n <= 2^32.
  function automatic logic [256*12-1:0] seed_table();
    logic [256*12-1:0] table_bits;
    int                middle;
    longint unsigned   n;
    longint unsigned   seed;
    longint unsigned   candidate;
    table_bits = '0;
    for (int index = 0; index < 256; index++) begin
      middle = 257 + 2 * (index % 128);
      n = longint'(middle) << (index / 128);
      seed = 0;
      for (int bit_index = 11; bit_index >= 0; bit_index--) begin
        candidate = seed | (64'd1 << bit_index);
        if ((2 * candidate - 1) * (2 * candidate - 1) * n <= 64'h1_0000_0000)
          seed = candidate;
      end
      table_bits[index*12 +: 12] = 12'(seed);
    end
    return table_bits;
  endfunction

  localparam logic [256*12-1:0] SEEDS = seed_table();

  logic        floor_valid;
  logic [6:0]  floor_exponent;
  logic        p_zero;
  logic        p_negative;
  logic        less;
  logic [22:0] value;
  logic        value_zero;
  logic        odd;
  logic [17:0] mantissa;
  logic [7:0]  index;
  logic [11:0] seed;
  logic [6:0]  exponent;

  // pivot floor at reference * 2^-13
  assign floor_valid = !reference[23] && reference[22:16] > 7'd13;
  assign floor_exponent = reference[22:16] - 7'd13;
  assign p_zero = p[22:16] == 7'd0;
  assign p_negative = p[23] && !p_zero;

  always_comb begin
    if (floor_valid)
      less = p_zero || p_negative || p[22:0] < {floor_exponent, reference[15:0]};
    else
      less = p_negative;
  end

  assign value = less ? {floor_exponent, reference[15:0]} : p[22:0];
  assign value_zero = less ? !floor_valid : p_zero;

  // seed lookup
  // An even exponent field is an odd power of two, which moves one bit into the mantissa.
  assign odd = !value[16];
  assign mantissa = odd ? {1'b1, value[15:0], 1'b0} : {1'b0, 1'b1, value[15:0]};
  assign index = {odd, value[15:9]};
  assign seed = SEEDS[index*12 +: 12];

  // The result exponent field 62 - (e - 63 - odd) / 2 reduces to 93 + odd - e[6:1].
  assign exponent = 7'd93 + {6'd0, odd} - {1'b0, value[22:17]};

  logic        stage1_zero;
  logic        stage1_floored;
  logic [17:0] stage1_mantissa;
  logic [11:0] stage1_seed;
  logic [6:0]  stage1_exponent;

  always_ff @(posedge clk) begin
    stage1_zero <= value_zero;
    stage1_floored <= less;
    stage1_mantissa <= mantissa;
    stage1_seed <= seed;
    stage1_exponent <= exponent;
  end

  logic        stage2_zero;
  logic        stage2_floored;
  logic [17:0] stage2_mantissa;
  logic [11:0] stage2_seed;
  logic [6:0]  stage2_exponent;
  logic [23:0] stage2_square;

  // seed squared
  always_ff @(posedge clk) begin
    stage2_zero <= stage1_zero;
    stage2_floored <= stage1_floored;
    stage2_mantissa <= stage1_mantissa;
    stage2_seed <= stage1_seed;
    stage2_exponent <= stage1_exponent;
    stage2_square <= stage1_seed * stage1_seed;
  end

  logic [41:0] scaled;
  logic [19:0] correction;

  // newton correction 3 - x * y0^2
  assign scaled = stage2_mantissa * stage2_square;
  assign correction = 20'd786432 - scaled[39:20];

  logic        stage3_zero;
  logic        stage3_floored;
  logic [11:0] stage3_seed;
  logic [6:0]  stage3_exponent;
  logic [19:0] stage3_correction;

  always_ff @(posedge clk) begin
    stage3_zero <= stage2_zero;
    stage3_floored <= stage2_floored;
    stage3_seed <= stage2_seed;
    stage3_exponent <= stage2_exponent;
    stage3_correction <= correction;
  end

  logic [31:0] product;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [16:0] rounded;

  // normalize and round
  // Over the whole seed table the product's leading one is bit 29 and rounding never
  // carries out of 17 bits, so the normalization is a fixed shift.
  assign product = stage3_seed * stage3_correction;
  assign guard = product[12];
  assign sticky = |product[11:0];
  assign round_up = guard && (sticky || product[13]);
  assign rounded = product[29:13] + {16'd0, round_up};

  always_ff @(posedge clk) begin
    floored <= stage3_floored;
    if (stage3_zero)
      r <= 24'h7FFFFF;
    else
      r <= {1'b0, stage3_exponent, rounded[15:0]};
  end

endmodule
