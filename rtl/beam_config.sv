module beam_config (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cfg_write,
  input  logic [1:0]   cfg_index,
  input  logic [127:0] cfg_data,

  output logic [23:0]  cfg_lambda,
  output logic [23:0]  cfg_delta,
  output logic [191:0] cfg_steer,
  output logic [7:0]   window_first,
  output logic [7:0]   window_last
);

  logic [191:0] steer_float;

  // steering vector, Q1.15 to fp24
  for (genvar n = 0; n < 8; n++) begin : steer_convert
    fp_from_int #(.SHIFT(15)) u_from_int (
      .v(cfg_data[16*n +: 16]),
      .y(steer_float[24*n +: 24])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_lambda <= '0;
      cfg_delta <= '0;
      cfg_steer <= '0;
      window_first <= '0;
      window_last <= '1;
    end else if (cfg_write) begin
      if (cfg_index == arp_pkg::CONFIG_STEER)
        cfg_steer <= steer_float;
      if (cfg_index == arp_pkg::CONFIG_SCALARS) begin
        cfg_lambda <= cfg_data[23:0];
        cfg_delta <= cfg_data[47:24];
      end
      if (cfg_index == arp_pkg::CONFIG_WINDOW) begin
        window_first <= cfg_data[16] ? cfg_data[7:0] : 8'd0;
        window_last <= cfg_data[16] ? cfg_data[15:8] : 8'd255;
      end
    end
  end

endmodule
