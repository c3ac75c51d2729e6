module beam_regfile #(
  parameter int MULTIPLIERS = 4,
  localparam int UNITS = 2 * MULTIPLIERS + 1,
  localparam int PORTS = 2 * UNITS,
  localparam int STATE_FLOATS = 21,
  localparam int SAMPLE_FLOATS = 8,
  localparam int CONFIG_FLOATS = 10,
  localparam int ROW_BITS = MULTIPLIERS == 5 ? beam_schedule_m5_pkg::ROW_BITS
                          : MULTIPLIERS == 6 ? beam_schedule_m6_pkg::ROW_BITS
                          : beam_schedule_m4_pkg::ROW_BITS,
  localparam int CONTEXTS = MULTIPLIERS == 5 ? beam_schedule_m5_pkg::CONTEXTS
                          : MULTIPLIERS == 6 ? beam_schedule_m6_pkg::CONTEXTS
                          : beam_schedule_m4_pkg::CONTEXTS,
  localparam int CONTEXT_BITS = CONTEXTS > 1 ? $clog2(CONTEXTS) : 1
) (
  input  logic                    clk,
  input  logic [ROW_BITS-1:0]     control,
  input  logic [23:0]             result [UNITS],
  input  logic [23:0]             state_float [STATE_FLOATS],
  input  logic [23:0]             sample_float [SAMPLE_FLOATS],
  input  logic [23:0]             config_float [CONFIG_FLOATS],
  input  logic [CONTEXT_BITS-1:0] store_context,
  output logic [23:0]             operand_next [PORTS],
  output logic [23:0]             stored [STATE_FLOATS]
);

  // schedule sizes
  localparam int REGISTERS = MULTIPLIERS == 5 ? beam_schedule_m5_pkg::REGISTERS
                           : MULTIPLIERS == 6 ? beam_schedule_m6_pkg::REGISTERS
                           : beam_schedule_m4_pkg::REGISTERS;
  localparam int MUX_INPUTS = MULTIPLIERS == 5 ? beam_schedule_m5_pkg::MUX_INPUTS
                            : MULTIPLIERS == 6 ? beam_schedule_m6_pkg::MUX_INPUTS
                            : beam_schedule_m4_pkg::MUX_INPUTS;
  localparam int SELECT_BITS = MULTIPLIERS == 5 ? beam_schedule_m5_pkg::SELECT_BITS
                             : MULTIPLIERS == 6 ? beam_schedule_m6_pkg::SELECT_BITS
                             : beam_schedule_m4_pkg::SELECT_BITS;
  localparam int SOURCES = MULTIPLIERS == 5 ? beam_schedule_m5_pkg::SOURCES
                         : MULTIPLIERS == 6 ? beam_schedule_m6_pkg::SOURCES
                         : beam_schedule_m4_pkg::SOURCES;
  localparam int SOURCE_BITS = MULTIPLIERS == 5 ? beam_schedule_m5_pkg::SOURCE_BITS
                             : MULTIPLIERS == 6 ? beam_schedule_m6_pkg::SOURCE_BITS
                             : beam_schedule_m4_pkg::SOURCE_BITS;
  localparam int REGISTER_BITS = MULTIPLIERS == 5 ? beam_schedule_m5_pkg::REGISTER_BITS
                               : MULTIPLIERS == 6 ? beam_schedule_m6_pkg::REGISTER_BITS
                               : beam_schedule_m4_pkg::REGISTER_BITS;
  localparam int WRITERS = MULTIPLIERS == 5 ? beam_schedule_m5_pkg::WRITERS
                         : MULTIPLIERS == 6 ? beam_schedule_m6_pkg::WRITERS
                         : beam_schedule_m4_pkg::WRITERS;
  localparam int WRITER_BITS = MULTIPLIERS == 5 ? beam_schedule_m5_pkg::WRITER_BITS
                             : MULTIPLIERS == 6 ? beam_schedule_m6_pkg::WRITER_BITS
                             : beam_schedule_m4_pkg::WRITER_BITS;
  localparam int MAX_WRITERS = MULTIPLIERS == 5 ? beam_schedule_m5_pkg::MAX_WRITERS
                             : MULTIPLIERS == 6 ? beam_schedule_m6_pkg::MAX_WRITERS
                             : beam_schedule_m4_pkg::MAX_WRITERS;
  localparam int COUNT_BITS = MULTIPLIERS == 5 ? beam_schedule_m5_pkg::COUNT_BITS
                            : MULTIPLIERS == 6 ? beam_schedule_m6_pkg::COUNT_BITS
                            : beam_schedule_m4_pkg::COUNT_BITS;
  localparam int LOW_BITS = MULTIPLIERS == 5 ? beam_schedule_m5_pkg::LOW_BITS
                          : MULTIPLIERS == 6 ? beam_schedule_m6_pkg::LOW_BITS
                          : beam_schedule_m4_pkg::LOW_BITS;
  localparam int CONSTANTS = MULTIPLIERS == 5 ? beam_schedule_m5_pkg::CONSTANTS
                           : MULTIPLIERS == 6 ? beam_schedule_m6_pkg::CONSTANTS
                           : beam_schedule_m4_pkg::CONSTANTS;
  localparam int ENABLE_LOW = MULTIPLIERS == 5 ? beam_schedule_m5_pkg::ENABLE_LOW
                            : MULTIPLIERS == 6 ? beam_schedule_m6_pkg::ENABLE_LOW
                            : beam_schedule_m4_pkg::ENABLE_LOW;
  localparam int SELECT_LOW = MULTIPLIERS == 5 ? beam_schedule_m5_pkg::SELECT_LOW
                            : MULTIPLIERS == 6 ? beam_schedule_m6_pkg::SELECT_LOW
                            : beam_schedule_m4_pkg::SELECT_LOW;

  // schedule tables
  localparam int WRITER_WIDTH = REGISTERS*MAX_WRITERS*WRITER_BITS;
  localparam int WRITER_COUNT_WIDTH = REGISTERS*COUNT_BITS;
  localparam int WRITER_SELECT_LOW_WIDTH = REGISTERS*LOW_BITS;
  localparam int PORT_SOURCE_WIDTH = PORTS*MUX_INPUTS*SOURCE_BITS;
  localparam int STORE_REGISTER_WIDTH = STATE_FLOATS*CONTEXTS*REGISTER_BITS;
  localparam int CONSTANT_WIDTH = CONSTANTS*24;
  localparam logic [WRITER_WIDTH-1:0] WRITER = MULTIPLIERS == 5 ? WRITER_WIDTH'(beam_schedule_m5_pkg::WRITER)
    : MULTIPLIERS == 6 ? WRITER_WIDTH'(beam_schedule_m6_pkg::WRITER) : WRITER_WIDTH'(beam_schedule_m4_pkg::WRITER);
  localparam logic [WRITER_COUNT_WIDTH-1:0] WRITER_COUNT = MULTIPLIERS == 5 ? WRITER_COUNT_WIDTH'(beam_schedule_m5_pkg::WRITER_COUNT)
    : MULTIPLIERS == 6 ? WRITER_COUNT_WIDTH'(beam_schedule_m6_pkg::WRITER_COUNT) : WRITER_COUNT_WIDTH'(beam_schedule_m4_pkg::WRITER_COUNT);
  localparam logic [WRITER_SELECT_LOW_WIDTH-1:0] WRITER_SELECT_LOW = MULTIPLIERS == 5 ? WRITER_SELECT_LOW_WIDTH'(beam_schedule_m5_pkg::WRITER_SELECT_LOW)
    : MULTIPLIERS == 6 ? WRITER_SELECT_LOW_WIDTH'(beam_schedule_m6_pkg::WRITER_SELECT_LOW) : WRITER_SELECT_LOW_WIDTH'(beam_schedule_m4_pkg::WRITER_SELECT_LOW);
  localparam logic [PORT_SOURCE_WIDTH-1:0] PORT_SOURCE = MULTIPLIERS == 5 ? PORT_SOURCE_WIDTH'(beam_schedule_m5_pkg::PORT_SOURCE)
    : MULTIPLIERS == 6 ? PORT_SOURCE_WIDTH'(beam_schedule_m6_pkg::PORT_SOURCE) : PORT_SOURCE_WIDTH'(beam_schedule_m4_pkg::PORT_SOURCE);
  localparam logic [STORE_REGISTER_WIDTH-1:0] STORE_REGISTER = MULTIPLIERS == 5 ? STORE_REGISTER_WIDTH'(beam_schedule_m5_pkg::STORE_REGISTER)
    : MULTIPLIERS == 6 ? STORE_REGISTER_WIDTH'(beam_schedule_m6_pkg::STORE_REGISTER) : STORE_REGISTER_WIDTH'(beam_schedule_m4_pkg::STORE_REGISTER);
  localparam logic [CONSTANT_WIDTH-1:0] CONSTANT = MULTIPLIERS == 5 ? CONSTANT_WIDTH'(beam_schedule_m5_pkg::CONSTANT)
    : MULTIPLIERS == 6 ? CONSTANT_WIDTH'(beam_schedule_m6_pkg::CONSTANT) : CONSTANT_WIDTH'(beam_schedule_m4_pkg::CONSTANT);

  logic [23:0] value [REGISTERS];
  logic [23:0] writer_data [WRITERS];
  logic [23:0] source [SOURCES];

  // write sources: unit results, then state and sample floats
  for (genvar unit = 0; unit < UNITS; unit++) begin : writer_result
    assign writer_data[unit] = result[unit];
  end
  for (genvar n = 0; n < STATE_FLOATS; n++) begin : writer_state
    assign writer_data[UNITS + n] = state_float[n];
  end
  for (genvar n = 0; n < SAMPLE_FLOATS; n++) begin : writer_sample
    assign writer_data[UNITS + STATE_FLOATS + n] = sample_float[n];
  end

  // registers, each written only when its row enable is set
  for (genvar index = 0; index < REGISTERS; index++) begin : register
    localparam int COUNT = int'(WRITER_COUNT[index*COUNT_BITS +: COUNT_BITS]);
    localparam int LOW = int'(WRITER_SELECT_LOW[index*LOW_BITS +: LOW_BITS]);
    logic [23:0] data;

    if (COUNT == 1) begin : single
      assign data = writer_data[int'(WRITER[index*MAX_WRITERS*WRITER_BITS +: WRITER_BITS])];
    end else begin : multiple
      localparam int BITS = $clog2(COUNT);
      logic [23:0] candidate [2**BITS];

      // unused select codes repeat the last writer
      for (genvar input_index = 0; input_index < 2**BITS; input_index++) begin : candidate_input
        localparam int ENTRY = input_index < COUNT ? input_index : COUNT - 1;
        assign candidate[input_index] = writer_data[int'(WRITER[(index*MAX_WRITERS + ENTRY)*WRITER_BITS +: WRITER_BITS])];
      end
      assign data = candidate[control[LOW +: BITS]];
    end

    always_ff @(posedge clk) begin
      if (control[ENABLE_LOW + index])
        value[index] <= data;
    end
  end

  // read sources: registers, unit results, configuration, constants
  for (genvar index = 0; index < REGISTERS; index++) begin : source_register
    assign source[index] = value[index];
  end
  for (genvar unit = 0; unit < UNITS; unit++) begin : source_result
    assign source[REGISTERS + unit] = result[unit];
  end
  for (genvar n = 0; n < CONFIG_FLOATS; n++) begin : source_config
    assign source[REGISTERS + UNITS + n] = config_float[n];
  end
  for (genvar n = 0; n < CONSTANTS; n++) begin : source_constant
    assign source[REGISTERS + UNITS + CONFIG_FLOATS + n] = CONSTANT[n*24 +: 24];
  end

  // operand multiplexers
  for (genvar port = 0; port < PORTS; port++) begin : operand_mux
    logic [23:0] candidate [2**SELECT_BITS];
    for (genvar input_index = 0; input_index < 2**SELECT_BITS; input_index++) begin : candidate_input
      localparam int ENTRY = input_index < MUX_INPUTS ? input_index : MUX_INPUTS - 1;
      assign candidate[input_index] = source[int'(PORT_SOURCE[(port*MUX_INPUTS + ENTRY)*SOURCE_BITS +: SOURCE_BITS])];
    end
    assign operand_next[port] = candidate[control[SELECT_LOW + port*SELECT_BITS +: SELECT_BITS]];
  end

  // stored floats of the context being written back
  for (genvar n = 0; n < STATE_FLOATS; n++) begin : store_mux
    logic [23:0] candidate [2**CONTEXT_BITS];
    for (genvar context_index = 0; context_index < 2**CONTEXT_BITS; context_index++) begin : candidate_context
      localparam int ENTRY = context_index < CONTEXTS ? context_index : CONTEXTS - 1;
      assign candidate[context_index] = value[int'(STORE_REGISTER[(n*CONTEXTS + ENTRY)*REGISTER_BITS +: REGISTER_BITS])];
    end
    assign stored[n] = candidate[store_context];
  end

endmodule
