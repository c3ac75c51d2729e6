module fp_from_int #(
  parameter int SHIFT = 0
) (
  input  logic [15:0] v,
  output logic [23:0] y
);

  logic [15:0] magnitude;
  logic [3:0]  position;
  logic [15:0] fraction;
  logic [6:0]  exponent;

  assign magnitude = v[15] ? 16'd0 - v : v;

  // leading one
  always_comb begin
    position = 4'd0;
    for (int bit_index = 1; bit_index < 16; bit_index++) begin
      if (magnitude[bit_index])
        position = bit_index[3:0];
    end
  end

  assign fraction = magnitude << (5'd16 - {1'b0, position});
  assign exponent = 7'd63 + {3'd0, position} - 7'(SHIFT);
  assign y = (v == 16'd0) ? 24'h000000 : {v[15], exponent, fraction};

endmodule
