module xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int RESET_PIPELINE = 2;
  parameter int RESET_CYCLES = 20;
  parameter int ZERO_FILL = 256;
  parameter int IDLE_CYCLES = 300;
  parameter int GATES = 4;
  parameter int MOMENT_TIMEOUT = 2000;
  parameter int TAIL_CYCLES = 200;
  parameter int RELEASE_SLACK = 4;

  // the design leaves reset after the synchronizer, the 16-cycle stretch and the pipeline
  localparam int SYNC_STAGES = 2;
  localparam int STRETCH = 16;
  localparam int LEAVE_RESET = SYNC_STAGES + STRETCH + RESET_PIPELINE;
  localparam int BEAMS = 8;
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

  // control outputs: {smp_credit, mom_valid, mom_last, mom_user[7:0]} at each partition
  wire [13:0] top_control = {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tid, m_axis_tuser};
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
  int known_from = -1;
  int check_from = -1;
  int beam_release [0:BEAMS-1];
  int moments = 0;
  int moment_lasts = 0;
  string failed_names [$];

  task automatic fail(input string text);
    failures++;
    if (printed < PRINT_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, text);
      printed++;
    end
  endtask

  function automatic string top_bit_name(input int index);
    string names [0:13] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tid[2]", "m_axis_tid[1]",
      "m_axis_tid[0]", "m_axis_tuser[7]", "m_axis_tuser[6]", "m_axis_tuser[5]", "m_axis_tuser[4]",
      "m_axis_tuser[3]", "m_axis_tuser[2]", "m_axis_tuser[1]", "m_axis_tuser[0]"};
    return names[13 - index];
  endfunction

  function automatic string beam_bit_name(input int beam, input int index);
    string names [0:10] = '{"smp_credit", "mom_valid", "mom_last", "mom_user[7]", "mom_user[6]", "mom_user[5]",
      "mom_user[4]", "mom_user[3]", "mom_user[2]", "mom_user[1]", "mom_user[0]"};
    return $sformatf("u_beam%0d.%s", beam, names[10 - index]);
  endfunction

  task automatic note_unknown(input string name);
    foreach (failed_names[i])
      if (failed_names[i] == name)
        return;
    failed_names.push_back(name);
    fail($sformatf("%s is unknown", name));
  endtask

  function automatic bit all_known();
    if ($isunknown(top_control))
      return 1'b0;
    for (int beam = 0; beam < BEAMS; beam++)
      if ($isunknown(beam_control[beam]))
        return 1'b0;
    return 1'b1;
  endfunction

  // every cycle from the end of reset: no control output unknown, no data unknown while valid
  bit checking = 1'b0;
  always @(negedge clk) begin
    if (all_known()) begin
      if (known_from < 0)
        known_from = cycle;
    end else begin
      known_from = -1;
    end

    for (int beam = 0; beam < BEAMS; beam++)
      if (beam_release[beam] < 0 && beam_reset[beam] === 1'b1 && cycle >= RESET_CYCLES)
        beam_release[beam] = cycle;
    if (!checking && cycle >= RESET_CYCLES && (cycle >= RESET_CYCLES + LEAVE_RESET || beam_release[0] >= 0)) begin
      checking = 1'b1;
      check_from = cycle;
    end

    if (checking) begin
      checked_cycles++;
      for (int i = 0; i < 14; i++)
        if ($isunknown(top_control[i]))
          note_unknown(top_bit_name(i));
      for (int beam = 0; beam < BEAMS; beam++) begin
        for (int i = 0; i < 11; i++)
          if ($isunknown(beam_control[beam][i]))
            note_unknown(beam_bit_name(beam, i));
        if (beam_release[beam] >= 0 && beam_reset[beam] !== 1'b1)
          fail($sformatf("u_beam%0d.rst_n is %b after its release", beam, beam_reset[beam]));
      end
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
    for (int beam = 0; beam < BEAMS; beam++)
      beam_release[beam] = -1;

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
    $display("control outputs known from cycle %0d to the end", known_from);
    $display("cycles checked %0d, moment beats %0d, failures %0d", checked_cycles, moments, failures);
    if (failures == 0 && checked_cycles > 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
      $fatal(1, "unknown control outputs after reset");
    end
    $finish;
  end

endmodule
