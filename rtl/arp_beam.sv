module arp_beam #(
  parameter int MULTIPLIERS = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         smp_valid,
  input  logic [127:0] smp_data,
  input  logic [7:0]   smp_user,
  input  logic         smp_last,
  output logic         smp_credit,

  output logic         mom_valid,
  output logic [127:0] mom_data,
  output logic [7:0]   mom_user,
  output logic         mom_last,
  input  logic         mom_credit,

  input  logic [511:0] ft_in,
  input  logic         ft_enable,
  output logic [511:0] ft_out,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // reset register at the pin
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // chains are stitched by the layout
  assign scan_out = '0;

  // sample FIFO
  logic         head_valid;
  logic [127:0] head_data;
  logic [7:0]   head_user;
  logic         head_last;
  logic         head_pop;

  beam_ingress u_ingress (
    .clk(clk),
    .rst_n(reset_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .smp_user(smp_user),
    .smp_last(smp_last),
    .smp_credit(smp_credit),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_user(head_user),
    .head_last(head_last),
    .head_pop(head_pop)
  );

  // configuration
  logic         cfg_write;
  logic [1:0]   cfg_index;
  logic [127:0] cfg_data;
  logic [23:0]  cfg_lambda;
  logic [23:0]  cfg_delta;
  logic [191:0] cfg_steer;
  logic [7:0]   window_first;
  logic [7:0]   window_last;

  beam_config u_config (
    .clk(clk),
    .rst_n(reset_n),
    .cfg_write(cfg_write),
    .cfg_index(cfg_index),
    .cfg_data(cfg_data),
    .cfg_lambda(cfg_lambda),
    .cfg_delta(cfg_delta),
    .cfg_steer(cfg_steer),
    .window_first(window_first),
    .window_last(window_last)
  );

  // state memory
  logic         state_ready;
  logic         state_rd_en;
  logic [7:0]   state_rd_addr;
  logic [511:0] state_rd_data;
  logic         state_wr_en;
  logic [7:0]   state_wr_addr;
  logic [511:0] state_wr_data;

  beam_state u_state (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .state_ready(state_ready),
    .state_rd_en(state_rd_en),
    .state_rd_addr(state_rd_addr),
    .state_rd_data(state_rd_data),
    .state_wr_en(state_wr_en),
    .state_wr_addr(state_wr_addr),
    .state_wr_data(state_wr_data)
  );

  // moments
  logic         egress_slot_free;
  logic         egress_reserve;
  logic         egress_push;
  logic [127:0] egress_data;
  logic [7:0]   egress_user;
  logic         egress_last;

  beam_egress #(.MULTIPLIERS(MULTIPLIERS)) u_egress (
    .clk(clk),
    .rst_n(reset_n),
    .egress_slot_free(egress_slot_free),
    .egress_reserve(egress_reserve),
    .egress_push(egress_push),
    .egress_data(egress_data),
    .egress_user(egress_user),
    .egress_last(egress_last),
    .mom_valid(mom_valid),
    .mom_data(mom_data),
    .mom_user(mom_user),
    .mom_last(mom_last),
    .mom_credit(mom_credit)
  );

  // datapath
  beam_engine #(.MULTIPLIERS(MULTIPLIERS)) u_engine (
    .clk(clk),
    .rst_n(reset_n),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_user(head_user),
    .head_last(head_last),
    .head_pop(head_pop),
    .cfg_write(cfg_write),
    .cfg_index(cfg_index),
    .cfg_data(cfg_data),
    .cfg_lambda(cfg_lambda),
    .cfg_delta(cfg_delta),
    .cfg_steer(cfg_steer),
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
    .egress_last(egress_last)
  );

  // feedthrough station
  beam_feedthrough u_feedthrough (
    .clk(clk),
    .ft_enable(ft_enable),
    .scan_en(scan_en),
    .ft_in(ft_in),
    .ft_out(ft_out)
  );

endmodule
