module top_merge (
  input  logic          clk,
  input  logic          north_rst_n,
  input  logic [3:0]    position_rst_n,

  input  logic [7:0]    mom_valid,
  input  logic [1023:0] mom_data,
  input  logic [63:0]   mom_user,
  input  logic [7:0]    mom_last,
  output logic [7:0]    mom_credit,

  output logic [127:0]  m_axis_tdata,
  output logic          m_axis_tvalid,
  input  logic          m_axis_tready,
  output logic          m_axis_tlast,
  output logic [2:0]    m_axis_tid,
  output logic [7:0]    m_axis_tuser
);

  localparam int POSITIONS = arp_pkg::POSITIONS;
  localparam int ID_BITS = arp_pkg::DEST_BITS;
  localparam int BEAT_BITS = arp_pkg::BEAT_BITS;
  localparam int WIDTH = ID_BITS + BEAT_BITS;
  localparam int CREDITS = arp_pkg::MOMENT_CREDITS;
  localparam int READ_COPIES = 4;
  localparam int SLICE = WIDTH / READ_COPIES;

  // Every buffer here holds two beats behind alternating read and write pointers, and counts
  // them as a thermometer (bit 0 not empty, bit 1 full). The entry at the write pointer loads
  // whenever the buffer is not full, whether or not a beat comes, so that the valid and the
  // grant drive only the pointers and counts, never the load enables of the data registers.

  // each stage passes one beat a cycle up the spine against credits for the buffer above it,
  // through a register beside the stage, so that the wire to the next position starts at a flop
  logic [POSITIONS-1:0] send;
  logic [WIDTH-1:0]     send_beat [POSITIONS];
  logic [POSITIONS-1:0] forward_valid;
  logic [WIDTH-1:0]     forward_beat [POSITIONS];
  logic [POSITIONS-1:0] returned;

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

  for (genvar position = 0; position < POSITIONS; position++) begin : stage
    localparam int INPUTS = position == 0 ? 2 : 3;
    localparam int GRANT_BITS = $clog2(INPUTS);
    localparam int BELOW = 2;

    logic [INPUTS-1:0]      request;
    logic [INPUTS-1:0]      grant;
    logic [GRANT_BITS-1:0]  last_grant;
    logic [CREDITS-1:0]     credits;
    logic [WIDTH-1:0]       candidate [INPUTS];

    // the two partitions: pin registers, then a buffer of one entry per moment credit
    for (genvar side = 0; side < 2; side++) begin : partition
      localparam int BEAM = position + side * POSITIONS;

      logic                 pin_valid;
      logic [BEAT_BITS-1:0] pin_beat;
      logic [BEAT_BITS-1:0] entry [2];
      logic                 read;
      logic                 write;
      logic [1:0]           held;

      always_ff @(posedge clk) begin
        pin_beat <= {mom_last[BEAM], mom_user[8*BEAM +: 8], mom_data[128*BEAM +: 128]};
      end

      always_ff @(posedge clk) begin
        if (!position_rst_n[position]) begin
          pin_valid <= 1'b0;
          read <= 1'b0;
          write <= 1'b0;
          held <= '0;
          mom_credit[BEAM] <= 1'b0;
        end else begin
          pin_valid <= mom_valid[BEAM];
          if (grant[side])
            read <= !read;
          if (pin_valid)
            write <= !write;
          if (pin_valid && !grant[side])
            held <= {held[0], 1'b1};
          if (grant[side] && !pin_valid)
            held <= {1'b0, held[1]};
          mom_credit[BEAM] <= grant[side];
        end
      end

      always_ff @(posedge clk) begin
        if (!held[1])
          entry[write] <= pin_beat;
      end

      assign request[side] = held[0];
      assign candidate[side] = {ID_BITS'(BEAM), entry[read]};

      always_ff @(posedge clk) begin
        if (position_rst_n[position] && checks_armed)
          assert (!(pin_valid && held[1]))
            else $error("moment buffer of beam %0d written while full", BEAM);
      end
    end

    // the stage below, whose beats already carry their id
    if (position > 0) begin : below
      logic [WIDTH-1:0] entry [2];
      logic             read;
      logic             write;
      logic [1:0]       held;

      always_ff @(posedge clk) begin
        if (!position_rst_n[position]) begin
          read <= 1'b0;
          write <= 1'b0;
          held <= '0;
          returned[position - 1] <= 1'b0;
        end else begin
          if (grant[BELOW])
            read <= !read;
          if (forward_valid[position - 1])
            write <= !write;
          if (forward_valid[position - 1] && !grant[BELOW])
            held <= {held[0], 1'b1};
          if (grant[BELOW] && !forward_valid[position - 1])
            held <= {1'b0, held[1]};
          returned[position - 1] <= grant[BELOW];
        end
      end

      always_ff @(posedge clk) begin
        if (!held[1])
          entry[write] <= forward_beat[position - 1];
      end

      assign request[BELOW] = held[0];
      assign candidate[BELOW] = entry[read];

      always_ff @(posedge clk) begin
        if (position_rst_n[position] && checks_armed)
          assert (!(forward_valid[position - 1] && held[1]))
            else $error("merge buffer at position %0d written while full", position);
      end
    end

    // round robin: the lowest input above the last one served, else the lowest of all
    always_comb begin
      grant = '0;
      for (int index = INPUTS - 1; index >= 0; index--) begin
        if (request[index] && credits[0])
          grant = INPUTS'(1) << index;
      end
      for (int index = INPUTS - 1; index >= 0; index--) begin
        if (request[index] && credits[0] && index > int'(last_grant))
          grant = INPUTS'(1) << index;
      end
    end

    always_comb begin
      send_beat[position] = '0;
      for (int index = 0; index < INPUTS; index++) begin
        if (grant[index])
          send_beat[position] = send_beat[position] | candidate[index];
      end
    end

    assign send[position] = grant != '0;

    always_ff @(posedge clk) begin
      forward_beat[position] <= send_beat[position];
    end

    always_ff @(posedge clk) begin
      if (!position_rst_n[position]) begin
        forward_valid[position] <= 1'b0;
        last_grant <= '0;
        credits <= '1;
      end else begin
        forward_valid[position] <= send[position];
        for (int index = 0; index < INPUTS; index++) begin
          if (grant[index])
            last_grant <= GRANT_BITS'(index);
        end
        if (returned[position] && !send[position])
          credits <= {credits[CREDITS-2:0], 1'b1};
        if (send[position] && !returned[position])
          credits <= credits >> 1;
      end
    end
  end

  // m_axis skid register at the north end; the read pointer is kept in four copies, each
  // selecting a quarter of the beat, to keep its fanout within the m_axis output budget
  logic [WIDTH-1:0]       output_entry [2];
  logic [READ_COPIES-1:0] output_read;
  logic                   output_write;
  logic [1:0]             output_held;
  logic                   output_taken;
  logic [WIDTH-1:0]       output_beat;

  assign output_taken = m_axis_tvalid && m_axis_tready;

  always_ff @(posedge clk) begin
    if (!north_rst_n) begin
      output_read <= '0;
      output_write <= 1'b0;
      output_held <= '0;
      returned[POSITIONS-1] <= 1'b0;
    end else begin
      if (output_taken)
        output_read <= ~output_read;
      if (forward_valid[POSITIONS-1])
        output_write <= !output_write;
      if (forward_valid[POSITIONS-1] && !output_taken)
        output_held <= {output_held[0], 1'b1};
      if (output_taken && !forward_valid[POSITIONS-1])
        output_held <= {1'b0, output_held[1]};
      returned[POSITIONS-1] <= output_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (!output_held[1])
      output_entry[output_write] <= forward_beat[POSITIONS-1];
  end

  for (genvar copy = 0; copy < READ_COPIES; copy++) begin : output_slice
    assign output_beat[SLICE*copy +: SLICE] = output_entry[output_read[copy]][SLICE*copy +: SLICE];
  end

  assign m_axis_tvalid = output_held[0];
  assign {m_axis_tid, m_axis_tlast, m_axis_tuser, m_axis_tdata} = output_beat;

  always_ff @(posedge clk) begin
    if (north_rst_n && checks_armed)
      assert (!(forward_valid[POSITIONS-1] && output_held[1]))
        else $error("m_axis skid written while full");
  end

endmodule
