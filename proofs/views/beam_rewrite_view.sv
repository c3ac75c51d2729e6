module beam_rewrite_view #(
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
`ifdef GATE_WINDOW
  input  logic [7:0]              window_first,
  input  logic [7:0]              window_last,
`endif
  input  logic                    egress_slot_free,
  input  logic [23:0]             stored [STATE_FLOATS],
  input  logic                    floored
);

  // the sequencer and beam_state joined as in the partition, in functional operation: scan_en
  // is held at 0, as the sign-off holds it. The outputs are left unread; the proof reads the
  // rewrite rule of SRAM 1's model, which its entry exposes.
  logic                    head_pop;
  logic                    cfg_write;
  logic                    state_ready;
  logic                    state_rd_en;
  logic [7:0]              state_rd_addr;
  logic [511:0]            state_rd_data;
  logic                    state_wr_en;
  logic [7:0]              state_wr_addr;
  logic [511:0]            state_wr_data;
  logic                    egress_reserve;
  logic                    egress_push;
  logic [127:0]            egress_data;
  logic [7:0]              egress_user;
  logic                    egress_last;
  logic [ROW_BITS-1:0]     control;
  logic [23:0]             state_float [STATE_FLOATS];
  logic [CONTEXT_BITS-1:0] store_context;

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
    .egress_data(egress_data),
    .egress_user(egress_user),
    .egress_last(egress_last),
    .control(control),
    .state_float(state_float),
    .store_context(store_context),
    .stored(stored),
    .floored(floored)
  );

  beam_state u_state (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .state_ready(state_ready),
    .state_rd_en(state_rd_en),
    .state_rd_addr(state_rd_addr),
    .state_rd_data(state_rd_data),
    .state_wr_en(state_wr_en),
    .state_wr_addr(state_wr_addr),
    .state_wr_data(state_wr_data)
  );

endmodule
