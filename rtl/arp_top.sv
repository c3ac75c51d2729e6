module arp_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [2:0]   s_axis_tdest,
  input  logic [7:0]   s_axis_tuser,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [2:0]   m_axis_tid,
  output logic [7:0]   m_axis_tuser,

  input  logic [511:0] ft_in,
  output logic [511:0] ft_out,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // reset
  logic [7:0] beam_rst_n;
  logic [3:0] position_rst_n;
  logic       north_rst_n;

  top_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .beam_rst_n(beam_rst_n),
    .position_rst_n(position_rst_n),
    .north_rst_n(north_rst_n)
  );

  // samples and configuration
  logic [7:0]   smp_valid;
  logic [511:0] smp_data;
  logic [31:0]  smp_user;
  logic [3:0]   smp_last;
  logic [7:0]   smp_credit;

  top_ingress u_ingress (
    .clk(clk),
    .north_rst_n(north_rst_n),
    .position_rst_n(position_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tdest(s_axis_tdest),
    .s_axis_tuser(s_axis_tuser),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .smp_user(smp_user),
    .smp_last(smp_last),
    .smp_credit(smp_credit)
  );

  // moments
  logic [7:0]    mom_valid;
  logic [1023:0] mom_data;
  logic [63:0]   mom_user;
  logic [7:0]    mom_last;
  logic [7:0]    mom_credit;

  top_merge u_merge (
    .clk(clk),
    .north_rst_n(north_rst_n),
    .position_rst_n(position_rst_n),
    .mom_valid(mom_valid),
    .mom_data(mom_data),
    .mom_user(mom_user),
    .mom_last(mom_last),
    .mom_credit(mom_credit),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tid(m_axis_tid),
    .m_axis_tuser(m_axis_tuser)
  );

  // feedthrough, through u_beam0's station and the spine's
  logic [511:0] beam_ft_out;

  top_feedthrough u_feedthrough (
    .clk(clk),
    .ft_in(beam_ft_out),
    .ft_out(ft_out)
  );

  // partitions, positions 0 to 3 from the south on the left, then on the right
  logic [7:0] scan_chain [9];

  assign scan_chain[0] = scan_in;
  assign scan_out = scan_chain[8];

  arp_beam u_beam0 (
    .clk(clk),
    .rst_n(beam_rst_n[0]),
    .smp_valid(smp_valid[0]),
    .smp_data(smp_data[127:0]),
    .smp_user(smp_user[7:0]),
    .smp_last(smp_last[0]),
    .smp_credit(smp_credit[0]),
    .mom_valid(mom_valid[0]),
    .mom_data(mom_data[127:0]),
    .mom_user(mom_user[7:0]),
    .mom_last(mom_last[0]),
    .mom_credit(mom_credit[0]),
    .ft_in(ft_in),
    .ft_enable(1'b1),
    .ft_out(beam_ft_out),
    .scan_en(scan_en),
    .scan_in(scan_chain[0]),
    .scan_out(scan_chain[1])
  );

  arp_beam u_beam1 (
    .clk(clk),
    .rst_n(beam_rst_n[1]),
    .smp_valid(smp_valid[1]),
    .smp_data(smp_data[255:128]),
    .smp_user(smp_user[15:8]),
    .smp_last(smp_last[1]),
    .smp_credit(smp_credit[1]),
    .mom_valid(mom_valid[1]),
    .mom_data(mom_data[255:128]),
    .mom_user(mom_user[15:8]),
    .mom_last(mom_last[1]),
    .mom_credit(mom_credit[1]),
    .ft_in('0),
    .ft_enable(1'b0),
    .ft_out(),
    .scan_en(scan_en),
    .scan_in(scan_chain[1]),
    .scan_out(scan_chain[2])
  );

  arp_beam u_beam2 (
    .clk(clk),
    .rst_n(beam_rst_n[2]),
    .smp_valid(smp_valid[2]),
    .smp_data(smp_data[383:256]),
    .smp_user(smp_user[23:16]),
    .smp_last(smp_last[2]),
    .smp_credit(smp_credit[2]),
    .mom_valid(mom_valid[2]),
    .mom_data(mom_data[383:256]),
    .mom_user(mom_user[23:16]),
    .mom_last(mom_last[2]),
    .mom_credit(mom_credit[2]),
    .ft_in('0),
    .ft_enable(1'b0),
    .ft_out(),
    .scan_en(scan_en),
    .scan_in(scan_chain[2]),
    .scan_out(scan_chain[3])
  );

  arp_beam u_beam3 (
    .clk(clk),
    .rst_n(beam_rst_n[3]),
    .smp_valid(smp_valid[3]),
    .smp_data(smp_data[511:384]),
    .smp_user(smp_user[31:24]),
    .smp_last(smp_last[3]),
    .smp_credit(smp_credit[3]),
    .mom_valid(mom_valid[3]),
    .mom_data(mom_data[511:384]),
    .mom_user(mom_user[31:24]),
    .mom_last(mom_last[3]),
    .mom_credit(mom_credit[3]),
    .ft_in('0),
    .ft_enable(1'b0),
    .ft_out(),
    .scan_en(scan_en),
    .scan_in(scan_chain[3]),
    .scan_out(scan_chain[4])
  );

  arp_beam u_beam4 (
    .clk(clk),
    .rst_n(beam_rst_n[4]),
    .smp_valid(smp_valid[4]),
    .smp_data(smp_data[127:0]),
    .smp_user(smp_user[7:0]),
    .smp_last(smp_last[0]),
    .smp_credit(smp_credit[4]),
    .mom_valid(mom_valid[4]),
    .mom_data(mom_data[639:512]),
    .mom_user(mom_user[39:32]),
    .mom_last(mom_last[4]),
    .mom_credit(mom_credit[4]),
    .ft_in('0),
    .ft_enable(1'b0),
    .ft_out(),
    .scan_en(scan_en),
    .scan_in(scan_chain[4]),
    .scan_out(scan_chain[5])
  );

  arp_beam u_beam5 (
    .clk(clk),
    .rst_n(beam_rst_n[5]),
    .smp_valid(smp_valid[5]),
    .smp_data(smp_data[255:128]),
    .smp_user(smp_user[15:8]),
    .smp_last(smp_last[1]),
    .smp_credit(smp_credit[5]),
    .mom_valid(mom_valid[5]),
    .mom_data(mom_data[767:640]),
    .mom_user(mom_user[47:40]),
    .mom_last(mom_last[5]),
    .mom_credit(mom_credit[5]),
    .ft_in('0),
    .ft_enable(1'b0),
    .ft_out(),
    .scan_en(scan_en),
    .scan_in(scan_chain[5]),
    .scan_out(scan_chain[6])
  );

  arp_beam u_beam6 (
    .clk(clk),
    .rst_n(beam_rst_n[6]),
    .smp_valid(smp_valid[6]),
    .smp_data(smp_data[383:256]),
    .smp_user(smp_user[23:16]),
    .smp_last(smp_last[2]),
    .smp_credit(smp_credit[6]),
    .mom_valid(mom_valid[6]),
    .mom_data(mom_data[895:768]),
    .mom_user(mom_user[55:48]),
    .mom_last(mom_last[6]),
    .mom_credit(mom_credit[6]),
    .ft_in('0),
    .ft_enable(1'b0),
    .ft_out(),
    .scan_en(scan_en),
    .scan_in(scan_chain[6]),
    .scan_out(scan_chain[7])
  );

  arp_beam u_beam7 (
    .clk(clk),
    .rst_n(beam_rst_n[7]),
    .smp_valid(smp_valid[7]),
    .smp_data(smp_data[511:384]),
    .smp_user(smp_user[31:24]),
    .smp_last(smp_last[3]),
    .smp_credit(smp_credit[7]),
    .mom_valid(mom_valid[7]),
    .mom_data(mom_data[1023:896]),
    .mom_user(mom_user[63:56]),
    .mom_last(mom_last[7]),
    .mom_credit(mom_credit[7]),
    .ft_in('0),
    .ft_enable(1'b0),
    .ft_out(),
    .scan_en(scan_en),
    .scan_in(scan_chain[7]),
    .scan_out(scan_chain[8])
  );

endmodule
