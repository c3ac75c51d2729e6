module beam_control_view #(
  parameter int MULTIPLIERS = 4,
  localparam int STATE_FLOATS = 21,
  localparam int ROW_BITS = MULTIPLIERS == 5 ? beam_schedule_m5_pkg::ROW_BITS
                          : MULTIPLIERS == 6 ? beam_schedule_m6_pkg::ROW_BITS
                          : beam_schedule_m4_pkg::ROW_BITS,
  localparam int CONTEXTS = MULTIPLIERS == 5 ? beam_schedule_m5_pkg::CONTEXTS
                          : MULTIPLIERS == 6 ? beam_schedule_m6_pkg::CONTEXTS
                          : beam_schedule_m4_pkg::CONTEXTS,
  localparam int CONTEXT_BITS = CONTEXTS > 1 ? $clog2(CONTEXTS) : 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    head_valid,
  input  logic [7:0]              head_user,
  input  logic                    head_last,
  output logic                    head_pop,
  output logic                    cfg_write,
`ifdef GATE_WINDOW
  input  logic [7:0]              window_first,
  input  logic [7:0]              window_last,
`endif

  output logic                    state_ready,
  output logic [511:0]            state_rd_data,

  input  logic                    egress_slot_free,
  output logic                    egress_reserve,
  output logic                    egress_push,
  output logic [127:0]            egress_data,
  output logic [7:0]              egress_user,
  output logic                    egress_last,

  output logic [ROW_BITS-1:0]     control,
  output logic [23:0]             state_float [STATE_FLOATS],
  output logic [CONTEXT_BITS-1:0] store_context,
  input  logic [23:0]             stored [STATE_FLOATS],
  input  logic                    floored
);

  logic         state_rd_en;
  logic [7:0]   state_rd_addr;
  logic         state_wr_en;
  logic [7:0]   state_wr_addr;
  logic [511:0] state_wr_data;
  logic [127:0] beat_data;
  logic [7:0]   beat_user;
  logic         beat_last;

  beam_sequencer #(.MULTIPLIERS(MULTIPLIERS)) u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .head_valid(head_valid),
    .head_user(head_user),
    .head_last(head_last),
    .head_pop(head_pop),
    .cfg_write(cfg_write),
`ifdef GATE_WINDOW
    .window_first(window_first),
    .window_last(window_last),
`endif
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
    .egress_data(beat_data),
    .egress_user(beat_user),
    .egress_last(beat_last),
    .control(control),
    .state_float(state_float),
    .store_context(store_context),
    .stored(stored),
    .floored(floored)
  );

  beam_state u_state (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .state_ready(state_ready),
    .state_rd_en(state_rd_en),
    .state_rd_addr(state_rd_addr),
    .state_rd_data(state_rd_data),
    .state_wr_en(state_wr_en),
    .state_wr_addr(state_wr_addr),
    .state_wr_data(state_wr_data)
  );

  // the egress beat as the egress takes it
  assign egress_data = egress_push ? beat_data : '0;
  assign egress_user = egress_push ? beat_user : '0;
  assign egress_last = egress_push ? beat_last : 1'b0;

endmodule
