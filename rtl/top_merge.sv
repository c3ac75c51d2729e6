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
  localparam int CREDIT_BITS = $clog2(arp_pkg::MOMENT_CREDITS + 1);

  // each stage passes one beat a cycle up the spine against credits for the buffer above it
  logic [POSITIONS-1:0] send;
  logic [WIDTH-1:0]     send_beat [POSITIONS];
  logic [POSITIONS-1:0] returned;

  for (genvar position = 0; position < POSITIONS; position++) begin : stage
    localparam int INPUTS = position == 0 ? 2 : 3;
    localparam int GRANT_BITS = $clog2(INPUTS);
    localparam int BELOW = 2;

    logic [INPUTS-1:0]      request;
    logic [INPUTS-1:0]      grant;
    logic [GRANT_BITS-1:0]  last_grant;
    logic [CREDIT_BITS-1:0] credits;
    logic [WIDTH-1:0]       candidate [INPUTS];

    // the two partitions: pin registers, then a buffer of one entry per moment credit
    for (genvar side = 0; side < 2; side++) begin : partition
      localparam int BEAM = position + side * POSITIONS;

      logic                 pin_valid;
      logic [BEAT_BITS-1:0] pin_beat;
      logic [BEAT_BITS-1:0] entry [2];
      logic [1:0]           occupied;
      logic [1:0]           remaining;
      logic [1:0]           write;

      always_ff @(posedge clk) begin
        pin_beat <= {mom_last[BEAM], mom_user[8*BEAM +: 8], mom_data[128*BEAM +: 128]};
      end

      assign remaining = grant[side] ? occupied >> 1 : occupied;
      assign write = {2{pin_valid}} & ~remaining & {remaining[0], 1'b1};

      always_ff @(posedge clk) begin
        if (!position_rst_n[position]) begin
          pin_valid <= 1'b0;
          occupied <= '0;
          mom_credit[BEAM] <= 1'b0;
        end else begin
          pin_valid <= mom_valid[BEAM];
          occupied <= remaining | write;
          mom_credit[BEAM] <= grant[side];
        end
      end

      always_ff @(posedge clk) begin
        if (write[0])
          entry[0] <= pin_beat;
        else if (grant[side])
          entry[0] <= entry[1];
        if (write[1])
          entry[1] <= pin_beat;
      end

      assign request[side] = occupied[0];
      assign candidate[side] = {ID_BITS'(BEAM), entry[0]};

      always_ff @(posedge clk) begin
        if (position_rst_n[position])
          assert (!(pin_valid && remaining[1]))
            else $error("moment buffer of beam %0d written while full", BEAM);
      end
    end

    // the stage below, whose beats already carry their id
    if (position > 0) begin : below
      logic [WIDTH-1:0] entry [2];
      logic [1:0]       occupied;
      logic [1:0]       remaining;
      logic [1:0]       write;

      assign remaining = grant[BELOW] ? occupied >> 1 : occupied;
      assign write = {2{send[position - 1]}} & ~remaining & {remaining[0], 1'b1};

      always_ff @(posedge clk) begin
        if (!position_rst_n[position]) begin
          occupied <= '0;
          returned[position - 1] <= 1'b0;
        end else begin
          occupied <= remaining | write;
          returned[position - 1] <= grant[BELOW];
        end
      end

      always_ff @(posedge clk) begin
        if (write[0])
          entry[0] <= send_beat[position - 1];
        else if (grant[BELOW])
          entry[0] <= entry[1];
        if (write[1])
          entry[1] <= send_beat[position - 1];
      end

      assign request[BELOW] = occupied[0];
      assign candidate[BELOW] = entry[0];

      always_ff @(posedge clk) begin
        if (position_rst_n[position])
          assert (!(send[position - 1] && remaining[1]))
            else $error("merge buffer at position %0d written while full", position);
      end
    end

    // round robin: the lowest input above the last one served, else the lowest of all
    always_comb begin
      grant = '0;
      for (int index = INPUTS - 1; index >= 0; index--) begin
        if (request[index] && credits != '0)
          grant = INPUTS'(1) << index;
      end
      for (int index = INPUTS - 1; index >= 0; index--) begin
        if (request[index] && credits != '0 && index > int'(last_grant))
          grant = INPUTS'(1) << index;
      end
    end

    always_comb begin
      send_beat[position] = candidate[0];
      for (int index = 1; index < INPUTS; index++) begin
        if (grant[index])
          send_beat[position] = candidate[index];
      end
    end

    assign send[position] = grant != '0;

    always_ff @(posedge clk) begin
      if (!position_rst_n[position]) begin
        last_grant <= '0;
        credits <= CREDIT_BITS'(arp_pkg::MOMENT_CREDITS);
      end else begin
        for (int index = 0; index < INPUTS; index++) begin
          if (grant[index])
            last_grant <= GRANT_BITS'(index);
        end
        credits <= credits + CREDIT_BITS'(returned[position]) - CREDIT_BITS'(send[position]);
      end
    end
  end

  // m_axis skid register at the north end, head at entry 0
  logic [WIDTH-1:0] output_entry [2];
  logic [1:0]       output_occupied;
  logic [1:0]       output_remaining;
  logic [1:0]       output_write;
  logic             output_taken;

  assign output_taken = m_axis_tvalid && m_axis_tready;
  assign output_remaining = output_taken ? output_occupied >> 1 : output_occupied;
  assign output_write = {2{send[POSITIONS-1]}} & ~output_remaining & {output_remaining[0], 1'b1};

  always_ff @(posedge clk) begin
    if (!north_rst_n) begin
      output_occupied <= '0;
      returned[POSITIONS-1] <= 1'b0;
    end else begin
      output_occupied <= output_remaining | output_write;
      returned[POSITIONS-1] <= output_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (output_write[0])
      output_entry[0] <= send_beat[POSITIONS-1];
    else if (output_taken)
      output_entry[0] <= output_entry[1];
    if (output_write[1])
      output_entry[1] <= send_beat[POSITIONS-1];
  end

  assign m_axis_tvalid = output_occupied[0];
  assign {m_axis_tid, m_axis_tlast, m_axis_tuser, m_axis_tdata} = output_entry[0];

  always_ff @(posedge clk) begin
    if (north_rst_n)
      assert (!(send[POSITIONS-1] && output_remaining[1]))
        else $error("m_axis skid written while full");
  end

endmodule
