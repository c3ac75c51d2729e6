module top_ingress (
  input  logic         clk,
  input  logic         north_rst_n,
  input  logic [3:0]   position_rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [2:0]   s_axis_tdest,
  input  logic [7:0]   s_axis_tuser,

  output logic [7:0]   smp_valid,
  output logic [511:0] smp_data,
  output logic [31:0]  smp_user,
  output logic [3:0]   smp_last,
  input  logic [7:0]   smp_credit
);

  localparam int BEAMS = arp_pkg::BEAMS;
  localparam int POSITIONS = arp_pkg::POSITIONS;
  localparam int DEST_BITS = arp_pkg::DEST_BITS;
  localparam int WIDTH = DEST_BITS + arp_pkg::BEAT_BITS;
  localparam int CREDIT_BITS = $clog2(arp_pkg::SAMPLE_CREDITS + 1);

  // skid buffer, head at entry 0
  logic [WIDTH-1:0]     skid [2];
  logic [1:0]           occupied;
  logic [1:0]           remaining;
  logic [1:0]           write;
  logic                 accept;
  logic                 dispatch;
  logic [DEST_BITS-1:0] head_dest;

  assign accept = s_axis_tvalid && s_axis_tready;
  assign remaining = dispatch ? occupied >> 1 : occupied;
  assign write = {2{accept}} & ~remaining & {remaining[0], 1'b1};

  always_ff @(posedge clk) begin
    if (!north_rst_n) begin
      occupied <= '0;
      s_axis_tready <= 1'b0;
    end else begin
      occupied <= remaining | write;
      s_axis_tready <= !(remaining[1] || write[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (write[0])
      skid[0] <= {s_axis_tdest, s_axis_tlast, s_axis_tuser, s_axis_tdata};
    else if (dispatch)
      skid[0] <= skid[1];
    if (write[1])
      skid[1] <= {s_axis_tdest, s_axis_tlast, s_axis_tuser, s_axis_tdata};
  end

  assign head_dest = skid[0][WIDTH-1 -: DEST_BITS];

  // sample credits, one counter per partition
  logic [CREDIT_BITS-1:0] credit [BEAMS];
  logic [BEAMS-1:0]       credit_left;
  logic [BEAMS-1:0]       taken;
  logic [BEAMS-1:0]       returned;

  for (genvar beam = 0; beam < BEAMS; beam++) begin : counter
    assign credit_left[beam] = credit[beam] != '0;
    assign taken[beam] = dispatch && head_dest == DEST_BITS'(beam);

    always_ff @(posedge clk) begin
      if (!north_rst_n)
        credit[beam] <= CREDIT_BITS'(arp_pkg::SAMPLE_CREDITS);
      else
        credit[beam] <= credit[beam] + CREDIT_BITS'(returned[beam]) - CREDIT_BITS'(taken[beam]);
    end
  end

  assign dispatch = occupied[0] && credit_left[head_dest];

  // broadcast down the spine, one register beside each position, which drives the pins of
  // both partitions there, each with its own valid
  logic [WIDTH-1:0]     broadcast [POSITIONS];
  logic [POSITIONS-1:1] broadcast_valid;

  for (genvar position = 0; position < POSITIONS; position++) begin : station
    logic [WIDTH-1:0]     incoming;
    logic                 incoming_valid;
    logic [DEST_BITS-1:0] incoming_dest;

    if (position == POSITIONS - 1) begin : north
      assign incoming = skid[0];
      assign incoming_valid = dispatch;
    end else begin : below
      assign incoming = broadcast[position + 1];
      assign incoming_valid = broadcast_valid[position + 1];
    end

    assign incoming_dest = incoming[WIDTH-1 -: DEST_BITS];

    always_ff @(posedge clk) begin
      broadcast[position] <= incoming;
    end

    always_ff @(posedge clk) begin
      if (!position_rst_n[position]) begin
        smp_valid[position] <= 1'b0;
        smp_valid[position + POSITIONS] <= 1'b0;
      end else begin
        smp_valid[position] <= incoming_valid && incoming_dest == DEST_BITS'(position);
        smp_valid[position + POSITIONS] <= incoming_valid && incoming_dest == DEST_BITS'(position + POSITIONS);
      end
    end

    if (position > 0) begin : pass
      always_ff @(posedge clk) begin
        if (!position_rst_n[position])
          broadcast_valid[position] <= 1'b0;
        else
          broadcast_valid[position] <= incoming_valid;
      end
    end

    assign smp_data[128*position +: 128] = broadcast[position][127:0];
    assign smp_user[8*position +: 8] = broadcast[position][135:128];
    assign smp_last[position] = broadcast[position][136];
  end

  // credit returns, registered beside the partition and then at each position up the spine
  for (genvar beam = 0; beam < BEAMS; beam++) begin : credit_return
    localparam int POSITION = beam % POSITIONS;
    localparam int HOPS = POSITIONS - POSITION;
    logic [HOPS:0] pulse;

    assign pulse[0] = smp_credit[beam];

    for (genvar hop = 0; hop < HOPS; hop++) begin : hop_register
      always_ff @(posedge clk) begin
        if (!position_rst_n[POSITION + hop])
          pulse[hop + 1] <= 1'b0;
        else
          pulse[hop + 1] <= pulse[hop];
      end
    end

    assign returned[beam] = pulse[HOPS];
  end

  always_ff @(posedge clk) begin
    if (north_rst_n) begin
      for (int beam = 0; beam < BEAMS; beam++)
        assert (!(returned[beam] && credit[beam] == CREDIT_BITS'(arp_pkg::SAMPLE_CREDITS)))
          else $error("sample credit of beam %0d returned beyond %0d", beam, arp_pkg::SAMPLE_CREDITS);
    end
  end

endmodule
