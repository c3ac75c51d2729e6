module top_feedthrough (
  input  logic         clk,
  input  logic [511:0] ft_in,
  output logic [511:0] ft_out
);

  always_ff @(posedge clk) begin
    ft_out <= ft_in;
  end

endmodule
