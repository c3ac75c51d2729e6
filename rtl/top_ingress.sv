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
  localparam int BEAT_BITS = arp_pkg::BEAT_BITS;
  localparam int WIDTH = BEAMS + BEAT_BITS;
  localparam int CREDIT_BITS = $clog2(arp_pkg::SAMPLE_CREDITS + 1);

  // tdest decoded on entry, so that the credit check behind the skid buffer is one and-or
  logic [BEAMS-1:0] tdest_select;
  logic [WIDTH-1:0] incoming_beat;

  assign tdest_select = BEAMS'(1) << s_axis_tdest;
  assign incoming_beat = {tdest_select, s_axis_tlast, s_axis_tuser, s_axis_tdata};

  // skid buffer of two entries behind alternating read and write pointers; the entry at the
  // write pointer loads s_axis whenever tready is high, so that tvalid and the dispatch drive
  // only the pointers and the count, never the load enables of the data registers
  logic [WIDTH-1:0] skid [2];
  logic             skid_read;
  logic             skid_write;
  logic [1:0]       skid_count;
  logic [1:0]       skid_count_next;
  logic             accept;
  logic             dispatch;
  logic [WIDTH-1:0] head;
  logic [BEAMS-1:0] head_select;

  assign accept = s_axis_tvalid && s_axis_tready;
  assign skid_count_next = skid_count + 2'(accept) - 2'(dispatch);

  always_ff @(posedge clk) begin
    if (!north_rst_n) begin
      skid_read <= 1'b0;
      skid_write <= 1'b0;
      skid_count <= '0;
      s_axis_tready <= 1'b0;
    end else begin
      if (dispatch)
        skid_read <= !skid_read;
      if (accept)
        skid_write <= !skid_write;
      skid_count <= skid_count_next;
      s_axis_tready <= skid_count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (s_axis_tready)
      skid[skid_write] <= incoming_beat;
  end

  assign head = skid[skid_read];
  assign head_select = head[WIDTH-1 -: BEAMS];

  // sample credits, one counter per partition, with a flag of a credit left
  logic [CREDIT_BITS-1:0] credit [BEAMS];
  logic [CREDIT_BITS-1:0] credit_next [BEAMS];
  logic [BEAMS-1:0]       credit_left;
  logic [BEAMS-1:0]       taken;
  logic [BEAMS-1:0]       returned;

  assign dispatch = skid_count != '0 && (head_select & credit_left) != '0;
  assign taken = {BEAMS{dispatch}} & head_select;

  for (genvar beam = 0; beam < BEAMS; beam++) begin : counter
    assign credit_next[beam] = credit[beam] + CREDIT_BITS'(returned[beam]) - CREDIT_BITS'(taken[beam]);

    always_ff @(posedge clk) begin
      if (!north_rst_n) begin
        credit[beam] <= CREDIT_BITS'(arp_pkg::SAMPLE_CREDITS);
        credit_left[beam] <= 1'b1;
      end else begin
        credit[beam] <= credit_next[beam];
        credit_left[beam] <= credit_next[beam] != '0;
      end
    end
  end

  // broadcast down the spine, one register beside each position, which drives the pins of
  // both partitions there
  logic [BEAT_BITS-1:0] broadcast [POSITIONS];

  for (genvar position = 0; position < POSITIONS; position++) begin : station
    if (position == POSITIONS - 1) begin : north
      always_ff @(posedge clk) begin
        broadcast[position] <= head[BEAT_BITS-1:0];
      end
    end else begin : below
      always_ff @(posedge clk) begin
        broadcast[position] <= broadcast[position + 1];
      end
    end

    assign smp_data[128*position +: 128] = broadcast[position][127:0];
    assign smp_user[8*position +: 8] = broadcast[position][135:128];
    assign smp_last[position] = broadcast[position][136];
  end

  // each partition's valid runs down beside the broadcast to its own position
  for (genvar beam = 0; beam < BEAMS; beam++) begin : route
    localparam int POSITION = beam % POSITIONS;
    localparam int HOPS = POSITIONS - POSITION;
    logic [HOPS:0] valid;

    assign valid[0] = taken[beam];

    for (genvar hop = 1; hop <= HOPS; hop++) begin : hop_register
      always_ff @(posedge clk) begin
        if (!position_rst_n[POSITIONS - hop])
          valid[hop] <= 1'b0;
        else
          valid[hop] <= valid[hop - 1];
      end
    end

    assign smp_valid[beam] = valid[HOPS];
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

  // assertions start after a reset of twelve cycles or more, because a random start can leave
  // the reset registers released, or toggling, in the first cycles
  logic [3:0] reset_cycles = '0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (north_rst_n)
      reset_cycles <= '0;
    else if (reset_cycles != 4'd12)
      reset_cycles <= reset_cycles + 4'd1;
    if (reset_cycles == 4'd12)
      checks_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (north_rst_n && checks_armed) begin
      for (int beam = 0; beam < BEAMS; beam++)
        assert (!(returned[beam] && credit[beam] == CREDIT_BITS'(arp_pkg::SAMPLE_CREDITS)))
          else $error("sample credit of beam %0d returned beyond %0d", beam, arp_pkg::SAMPLE_CREDITS);
    end
  end

endmodule
