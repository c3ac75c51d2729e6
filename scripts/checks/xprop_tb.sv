module xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // registers from the stretched reset to a partition's rst_n pin
  parameter int RESET_PIPELINE = 5;
  parameter int RESET_CYCLES = 20;
  parameter int ZERO_FILL = 256;
  parameter int IDLE_CYCLES = 300;
  parameter int GATES = 4;
  parameter int MOMENT_TIMEOUT = 2000;
  parameter int TAIL_CYCLES = 200;
  parameter int RELEASE_SLACK = 4;

  // a partition's rst_n rises this many cycles after the top's, behind the synchronizer and the stretch
  localparam int SYNC_STAGES = 2;
  localparam int LEAVE_RESET = SYNC_STAGES + arp_pkg::RESET_STRETCH + RESET_PIPELINE;
  localparam int BEAMS = 8;
  localparam int TOP_SIGNALS = 5;
  localparam int BEAM_SIGNALS = 4;
  localparam int SIGNALS = TOP_SIGNALS + BEAMS * BEAM_SIGNALS;
  localparam int PRINT_LIMIT = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int cycle = 0;

  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic [2:0] s_axis_tdest = '0;
  logic [7:0] s_axis_tuser = '0;
  wire s_axis_tready;
  wire [127:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire [2:0] m_axis_tid;
  wire [7:0] m_axis_tuser;
  logic m_axis_tready = 1'b1;
  logic [511:0] ft_in = '0;
  wire [511:0] ft_out;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  arp_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tdest  (s_axis_tdest),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tuser  (m_axis_tuser),
    .ft_in         (ft_in),
    .ft_out        (ft_out),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // control outputs of every partition, {smp_credit, mom_valid, mom_last, mom_user}, and its reset pin
  wire [10:0] beam_control [0:BEAMS-1];
  wire beam_reset [0:BEAMS-1];
  assign beam_control[0] = {dut.u_beam0.smp_credit, dut.u_beam0.mom_valid, dut.u_beam0.mom_last, dut.u_beam0.mom_user};
  assign beam_control[1] = {dut.u_beam1.smp_credit, dut.u_beam1.mom_valid, dut.u_beam1.mom_last, dut.u_beam1.mom_user};
  assign beam_control[2] = {dut.u_beam2.smp_credit, dut.u_beam2.mom_valid, dut.u_beam2.mom_last, dut.u_beam2.mom_user};
  assign beam_control[3] = {dut.u_beam3.smp_credit, dut.u_beam3.mom_valid, dut.u_beam3.mom_last, dut.u_beam3.mom_user};
  assign beam_control[4] = {dut.u_beam4.smp_credit, dut.u_beam4.mom_valid, dut.u_beam4.mom_last, dut.u_beam4.mom_user};
  assign beam_control[5] = {dut.u_beam5.smp_credit, dut.u_beam5.mom_valid, dut.u_beam5.mom_last, dut.u_beam5.mom_user};
  assign beam_control[6] = {dut.u_beam6.smp_credit, dut.u_beam6.mom_valid, dut.u_beam6.mom_last, dut.u_beam6.mom_user};
  assign beam_control[7] = {dut.u_beam7.smp_credit, dut.u_beam7.mom_valid, dut.u_beam7.mom_last, dut.u_beam7.mom_user};
  assign beam_reset[0] = dut.u_beam0.rst_n;
  assign beam_reset[1] = dut.u_beam1.rst_n;
  assign beam_reset[2] = dut.u_beam2.rst_n;
  assign beam_reset[3] = dut.u_beam3.rst_n;
  assign beam_reset[4] = dut.u_beam4.rst_n;
  assign beam_reset[5] = dut.u_beam5.rst_n;
  assign beam_reset[6] = dut.u_beam6.rst_n;
  assign beam_reset[7] = dut.u_beam7.rst_n;

  // clock and reset
  always #1 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // inputs change and outputs are read at the falling edge, away from the design's clock
  always @(negedge clk)
    rst_n = cycle >= RESET_CYCLES;

  // results
  int failures = 0;
  int printed = 0;
  int checked_cycles = 0;
  int check_from = -1;
  int beam_release [0:BEAMS-1];
  int moments = 0;
  int moment_lasts = 0;
  string signal_name [0:SIGNALS-1];
  int unknown_cycles [0:SIGNALS-1];
  int last_unknown [0:SIGNALS-1];

  task automatic fail(input string text);
    failures++;
    if (printed < PRINT_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, text);
      printed++;
    end
  endtask

  function automatic bit [SIGNALS-1:0] unknown_signals();
    bit [SIGNALS-1:0] unknown;
    unknown[0] = $isunknown(s_axis_tready);
    unknown[1] = $isunknown(m_axis_tvalid);
    unknown[2] = $isunknown(m_axis_tlast);
    unknown[3] = $isunknown(m_axis_tid);
    unknown[4] = $isunknown(m_axis_tuser);
    for (int beam = 0; beam < BEAMS; beam++) begin
      unknown[TOP_SIGNALS + BEAM_SIGNALS * beam + 0] = $isunknown(beam_control[beam][10]);
      unknown[TOP_SIGNALS + BEAM_SIGNALS * beam + 1] = $isunknown(beam_control[beam][9]);
      unknown[TOP_SIGNALS + BEAM_SIGNALS * beam + 2] = $isunknown(beam_control[beam][8]);
      unknown[TOP_SIGNALS + BEAM_SIGNALS * beam + 3] = $isunknown(beam_control[beam][7:0]);
    end
    return unknown;
  endfunction

  initial begin
    string beam_names [0:BEAM_SIGNALS-1] = '{"smp_credit", "mom_valid", "mom_last", "mom_user"};
    signal_name[0] = "s_axis_tready";
    signal_name[1] = "m_axis_tvalid";
    signal_name[2] = "m_axis_tlast";
    signal_name[3] = "m_axis_tid";
    signal_name[4] = "m_axis_tuser";
    for (int beam = 0; beam < BEAMS; beam++)
      for (int index = 0; index < BEAM_SIGNALS; index++)
        signal_name[TOP_SIGNALS + BEAM_SIGNALS * beam + index] = $sformatf("u_beam%0d.%s", beam, beam_names[index]);
    for (int index = 0; index < SIGNALS; index++) begin
      unknown_cycles[index] = 0;
      last_unknown[index] = -1;
    end
    for (int beam = 0; beam < BEAMS; beam++)
      beam_release[beam] = -1;
  end

  // every cycle from a partition's release: no control output unknown, no data unknown while valid
  bit checking = 1'b0;
  always @(negedge clk) begin
    bit [SIGNALS-1:0] unknown;

    for (int beam = 0; beam < BEAMS; beam++)
      if (beam_release[beam] < 0 && beam_reset[beam] === 1'b1 && cycle >= RESET_CYCLES)
        beam_release[beam] = cycle;
    if (!checking && cycle >= RESET_CYCLES && (cycle >= RESET_CYCLES + LEAVE_RESET || beam_release[0] >= 0)) begin
      checking = 1'b1;
      check_from = cycle;
    end

    if (checking) begin
      checked_cycles++;
      unknown = unknown_signals();
      for (int index = 0; index < SIGNALS; index++) begin
        if (!unknown[index])
          continue;
        if (unknown_cycles[index] == 0) begin
          failures++;
          $display("ERROR cycle %0d: %s is unknown", cycle, signal_name[index]);
        end
        unknown_cycles[index]++;
        last_unknown[index] = cycle;
      end
      for (int beam = 0; beam < BEAMS; beam++)
        if (beam_release[beam] >= 0 && beam_reset[beam] !== 1'b1)
          fail($sformatf("u_beam%0d.rst_n is %b after its release", beam, beam_reset[beam]));
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata))
        fail("m_axis_tdata unknown with m_axis_tvalid high");

      // a beat is taken at the next rising edge
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        if (m_axis_tid !== 3'd0)
          fail($sformatf("moment beat with tid %b", m_axis_tid));
        moments++;
        if (m_axis_tlast === 1'b1)
          moment_lasts++;
      end
    end
  end

  // called at a falling edge, returns at the falling edge after the beat was taken
  task automatic send(input logic [127:0] data, input logic [7:0] user, input logic last);
    int waited;
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tdest = 3'd0;
    s_axis_tvalid = 1'b1;
    waited = 0;
    while (s_axis_tready !== 1'b1 && waited < MOMENT_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (s_axis_tready !== 1'b1)
      fail("s_axis_tready stayed low with a beat offered");
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
  endtask

  function automatic logic [127:0] sample(input int gate);
    logic [127:0] data;
    for (int j = 0; j < 4; j++) begin
      data[32*j +: 16] = 16'(100 * (j + 1) + 7 * gate);
      data[32*j + 16 +: 16] = 16'(-50 * (j + 1) + gate);
    end
    return data;
  endfunction

  // steering vector 0.5 on every element, lambda 0.875, delta 1.0
  localparam logic [127:0] STEERING = {4{16'h0000, 16'h4000}};
  localparam logic [23:0] LAMBDA = 24'h3EC000;
  localparam logic [23:0] DELTA = 24'h3F0000;

  initial begin
    int waited;

    wait (checking);
    $display("rst_n rose in cycle %0d, checks from cycle %0d", RESET_CYCLES, check_from);

    // idle through the zero-fill
    repeat (ZERO_FILL + IDLE_CYCLES)
      @(negedge clk);

    // configuration and one pulse of a few gates to beam 0, first and last of its dwell
    send(STEERING, 8'b0000_1000, 1'b0);
    send({80'd0, DELTA, LAMBDA}, 8'b0001_1000, 1'b1);
    for (int gate = 0; gate < GATES; gate++)
      send(sample(gate), 8'b0000_0011, gate == GATES - 1);

    waited = 0;
    while (moments < GATES && waited < MOMENT_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    repeat (TAIL_CYCLES)
      @(negedge clk);

    if (moments != GATES)
      fail($sformatf("%0d moment beats taken, %0d expected", moments, GATES));
    if (moment_lasts != 1)
      fail($sformatf("%0d moment beats with tlast, 1 expected", moment_lasts));
    for (int beam = 0; beam < BEAMS; beam++)
      if (beam_release[beam] < 0 || beam_release[beam] > RESET_CYCLES + LEAVE_RESET + RELEASE_SLACK)
        fail($sformatf("u_beam%0d left reset in cycle %0d, by cycle %0d expected", beam, beam_release[beam],
          RESET_CYCLES + LEAVE_RESET + RELEASE_SLACK));

    $display("u_beam0 left reset in cycle %0d, %0d expected", beam_release[0], RESET_CYCLES + LEAVE_RESET);
    $display("cycles checked %0d, from cycle %0d, moment beats %0d", checked_cycles, check_from, moments);
    for (int index = 0; index < SIGNALS; index++)
      if (unknown_cycles[index] > 0)
        $display("unknown %-20s in %4d cycles, the last in cycle %0d", signal_name[index], unknown_cycles[index],
          last_unknown[index]);
    if (failures == 0 && checked_cycles > 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
      $fatal(1, "%0d failures", failures);
    end
    $finish;
  end

endmodule
