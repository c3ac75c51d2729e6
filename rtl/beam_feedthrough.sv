module beam_feedthrough (
  input  logic         clk,
  input  logic         ft_enable,
  input  logic         scan_en,
  input  logic [511:0] ft_in,
  output logic [511:0] ft_out
);

  logic gated_clk;

  // the station clocks only in the partition that carries the bus
  arp_clock_gate u_clock_gate (
    .clk(clk),
    .enable(ft_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    ft_out <= ft_in;
  end

endmodule
