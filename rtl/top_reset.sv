module top_reset (
  input  logic       clk,
  input  logic       rst_n,

  output logic [7:0] beam_rst_n,
  output logic [3:0] position_rst_n,
  output logic       north_rst_n
);

  localparam int POSITIONS = arp_pkg::POSITIONS;
  localparam int STRETCH = arp_pkg::RESET_STRETCH;
  localparam int COUNT_BITS = $clog2(STRETCH);

  logic                  synchronized_n;
  logic [COUNT_BITS-1:0] stretch_count;
  logic                  stretched_n;

  arp_sync u_arp_sync (
    .clk(clk),
    .d(rst_n),
    .q(synchronized_n)
  );

  // held for 16 cycles after the synchronized rise. Written as expressions rather than
  // branches, so that an unknown rst_n at power-up keeps the reset unknown in simulation.
  logic stretch_done;

  assign stretch_done = stretch_count == COUNT_BITS'(STRETCH - 1);

  always_ff @(posedge clk) begin
    stretch_count <= synchronized_n ? stretch_count + COUNT_BITS'(!stretch_done) : '0;
    stretched_n <= synchronized_n && stretch_done;
  end

  // trunk from the south end, one register beside each position
  logic [POSITIONS-1:0] trunk_n;

  always_ff @(posedge clk) begin
    trunk_n <= {trunk_n[POSITIONS-2:0], stretched_n};
  end

  // each position makes up the trunk registers above it, so that every partition's rst_n is
  // the stretched reset five registers on, and every register group of the spine six, the
  // same as a partition's registers behind its own pin register
  for (genvar position = 0; position < POSITIONS; position++) begin : tap
    localparam int LEVEL = POSITIONS - 1 - position;
    logic [LEVEL:0] level_n;

    assign level_n[0] = trunk_n[position];

    if (LEVEL > 0) begin : level
      always_ff @(posedge clk) begin
        level_n[LEVEL:1] <= level_n[LEVEL-1:0];
      end
    end

    always_ff @(posedge clk) begin
      beam_rst_n[position] <= level_n[LEVEL];
      beam_rst_n[position + POSITIONS] <= level_n[LEVEL];
      position_rst_n[position] <= beam_rst_n[position];
    end
  end

  // north end, where the streams enter and leave
  logic north_level_n;

  always_ff @(posedge clk) begin
    north_level_n <= trunk_n[POSITIONS-1];
    north_rst_n <= north_level_n;
  end

endmodule
