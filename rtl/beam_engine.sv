module beam_engine #(
  parameter int MULTIPLIERS = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         head_valid,
  input  logic [127:0] head_data,
  input  logic [7:0]   head_user,
  input  logic         head_last,
  output logic         head_pop,

  output logic         cfg_write,
  output logic [1:0]   cfg_index,
  output logic [127:0] cfg_data,
  input  logic [23:0]  cfg_lambda,
  input  logic [23:0]  cfg_delta,
  input  logic [191:0] cfg_steer,
  input  logic [7:0]   window_first,
  input  logic [7:0]   window_last,

  input  logic         state_ready,
  output logic         state_rd_en,
  output logic [7:0]   state_rd_addr,
  input  logic [511:0] state_rd_data,
  output logic         state_wr_en,
  output logic [7:0]   state_wr_addr,
  output logic [511:0] state_wr_data,

  input  logic         egress_slot_free,
  output logic         egress_reserve,
  output logic         egress_push,
  output logic [127:0] egress_data,
  output logic [7:0]   egress_user,
  output logic         egress_last
);

  localparam int UNITS = 2 * MULTIPLIERS + 1;
  localparam int PORTS = 2 * UNITS;
  localparam int STATE_FLOATS = 21;
  localparam int SAMPLE_FLOATS = 8;
  localparam int CONFIG_FLOATS = 10;
  localparam int ROW_BITS = MULTIPLIERS == 5 ? beam_schedule_m5_pkg::ROW_BITS
                          : MULTIPLIERS == 6 ? beam_schedule_m6_pkg::ROW_BITS
                          : beam_schedule_m4_pkg::ROW_BITS;
  localparam int CONTEXTS = MULTIPLIERS == 5 ? beam_schedule_m5_pkg::CONTEXTS
                          : MULTIPLIERS == 6 ? beam_schedule_m6_pkg::CONTEXTS
                          : beam_schedule_m4_pkg::CONTEXTS;
  localparam int CONTEXT_BITS = CONTEXTS > 1 ? $clog2(CONTEXTS) : 1;

  logic [ROW_BITS-1:0]     control;
  logic [23:0]             state_float [STATE_FLOATS];
  logic [23:0]             sample_float [SAMPLE_FLOATS];
  logic [23:0]             config_float [CONFIG_FLOATS];
  logic [23:0]             stored [STATE_FLOATS];
  logic [CONTEXT_BITS-1:0] store_context;
  logic [23:0]             operand_next [PORTS];
  logic [23:0]             result [UNITS];
  logic                    floored;

  // configuration beats pass straight to the configuration registers
  assign cfg_index = head_user[5:4];
  assign cfg_data = head_data;

  // sample conversion
  for (genvar n = 0; n < SAMPLE_FLOATS; n++) begin : sample_convert
    fp_from_int #(.SHIFT(0)) u_from_int (
      .v(head_data[16*n +: 16]),
      .y(sample_float[n])
    );
  end

  // configuration floats: lambda, delta, then the steering vector
  assign config_float[0] = cfg_lambda;
  assign config_float[1] = cfg_delta;
  for (genvar n = 0; n < 8; n++) begin : steer_float
    assign config_float[2 + n] = cfg_steer[24*n +: 24];
  end

  beam_sequencer #(.MULTIPLIERS(MULTIPLIERS)) u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .head_valid(head_valid),
    .head_user(head_user),
    .head_last(head_last),
    .head_pop(head_pop),
    .cfg_write(cfg_write),
    .window_first(window_first),
    .window_last(window_last),
    .state_ready(state_ready),
    .state_rd_en(state_rd_en),
    .state_rd_addr(state_rd_addr),
    .state_rd_data(state_rd_data),
    .state_wr_en(state_wr_en),
    .state_wr_addr(state_wr_addr),
    .state_wr_data(state_wr_data),
    .egress_slot_free(egress_slot_free),
    .egress_reserve(egress_reserve),
    .egress_push(egress_push),
    .egress_data(egress_data),
    .egress_user(egress_user),
    .egress_last(egress_last),
    .control(control),
    .state_float(state_float),
    .store_context(store_context),
    .stored(stored),
    .floored(floored)
  );

  beam_regfile #(.MULTIPLIERS(MULTIPLIERS)) u_regfile (
    .clk(clk),
    .control(control),
    .result(result),
    .state_float(state_float),
    .sample_float(sample_float),
    .config_float(config_float),
    .store_context(store_context),
    .operand_next(operand_next),
    .stored(stored)
  );

  beam_cmac #(.MULTIPLIERS(MULTIPLIERS)) u_cmac (
    .clk(clk),
    .control(control),
    .operand_next(operand_next),
    .result(result),
    .floored(floored)
  );

endmodule
