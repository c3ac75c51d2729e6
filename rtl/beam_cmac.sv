module beam_cmac #(
  parameter int MULTIPLIERS = 4,
  localparam int ADDERS = MULTIPLIERS,
  localparam int UNITS = MULTIPLIERS + ADDERS + 1,
  localparam int PORTS = 2 * UNITS,
  localparam int ROW_BITS = MULTIPLIERS == 5 ? beam_schedule_m5_pkg::ROW_BITS
                          : MULTIPLIERS == 6 ? beam_schedule_m6_pkg::ROW_BITS
                          : beam_schedule_m4_pkg::ROW_BITS
) (
  input  logic                clk,
  input  logic [ROW_BITS-1:0] control,
  input  logic [23:0]         operand_next [PORTS],
  output logic [23:0]         result [UNITS],
  output logic                floored
);

  localparam int FETCH_LOW = MULTIPLIERS == 5 ? beam_schedule_m5_pkg::FETCH_LOW
                           : MULTIPLIERS == 6 ? beam_schedule_m6_pkg::FETCH_LOW
                           : beam_schedule_m4_pkg::FETCH_LOW;
  localparam int CHAIN_LOW = MULTIPLIERS == 5 ? beam_schedule_m5_pkg::CHAIN_LOW
                           : MULTIPLIERS == 6 ? beam_schedule_m6_pkg::CHAIN_LOW
                           : beam_schedule_m4_pkg::CHAIN_LOW;
  localparam int SUBTRACT_LOW = MULTIPLIERS == 5 ? beam_schedule_m5_pkg::SUBTRACT_LOW
                              : MULTIPLIERS == 6 ? beam_schedule_m6_pkg::SUBTRACT_LOW
                              : beam_schedule_m4_pkg::SUBTRACT_LOW;
  localparam int RSQRT = UNITS - 1;

  logic [23:0] operand [PORTS];

  // operand registers
  for (genvar port = 0; port < PORTS; port++) begin : operand_register
    always_ff @(posedge clk) begin
      if (control[FETCH_LOW + port])
        operand[port] <= operand_next[port];
    end
  end

  // multipliers
  for (genvar unit = 0; unit < MULTIPLIERS; unit++) begin : multiplier
    fp_mul u_mul (
      .clk(clk),
      .a(operand[2 * unit]),
      .b(operand[2 * unit + 1]),
      .y(result[unit])
    );
  end

  // adders, fed straight from a multiplier's result where the schedule chains them
  for (genvar adder = 0; adder < ADDERS; adder++) begin : adder_unit
    localparam int UNIT = MULTIPLIERS + adder;
    logic [23:0] a;
    logic [23:0] b;

    assign a = control[CHAIN_LOW + 2 * adder] ? result[adder] : operand[2 * UNIT];
    assign b = control[CHAIN_LOW + 2 * adder + 1] ? result[(adder + 1) % MULTIPLIERS] : operand[2 * UNIT + 1];

    fp_add u_add (
      .clk(clk),
      .a(a),
      .b(b),
      .subtract(control[SUBTRACT_LOW + adder]),
      .y(result[UNIT])
    );
  end

  // reciprocal square root
  fp_rsqrt u_rsqrt (
    .clk(clk),
    .p(operand[2 * RSQRT]),
    .reference(operand[2 * RSQRT + 1]),
    .r(result[RSQRT]),
    .floored(floored)
  );

endmodule
