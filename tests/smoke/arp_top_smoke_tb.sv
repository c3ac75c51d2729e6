module arp_top_smoke_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BEAMS = 8;
  localparam int GATES = 6;
  localparam int SHORTEST_RESET = 16;
  localparam int WATCHDOG = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic [2:0]   s_axis_tdest = '0;
  logic [7:0]   s_axis_tuser = '0;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         m_axis_tlast;
  logic [2:0]   m_axis_tid;
  logic [7:0]   m_axis_tuser;
  logic [511:0] ft_in = '0;
  logic [511:0] ft_out;
  logic [7:0]   scan_out;

  arp_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tdest(s_axis_tdest),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tid(m_axis_tid),
    .m_axis_tuser(m_axis_tuser),
    .ft_in(ft_in),
    .ft_out(ft_out),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  always #0.588 clk = ~clk;

  int cycle = 0;
  int failures = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string text);
    failures++;
    if (failures <= 20)
      $display("FAIL cycle %0d: %s", cycle, text);
  endtask

  // resets of every register group, as the partitions and the spine see them
  logic [7:0] beam_reset_n;
  logic [4:0] spine_reset_n;

  assign beam_reset_n = {dut.u_beam7.reset_n, dut.u_beam6.reset_n, dut.u_beam5.reset_n, dut.u_beam4.reset_n,
                         dut.u_beam3.reset_n, dut.u_beam2.reset_n, dut.u_beam1.reset_n, dut.u_beam0.reset_n};
  assign spine_reset_n = {dut.u_reset.north_rst_n, dut.u_reset.position_rst_n};

  always @(posedge clk) begin
    if (!$isunknown({beam_reset_n, spine_reset_n})
        && !(beam_reset_n == '0 && spine_reset_n == '0) && !(beam_reset_n == '1 && spine_reset_n == '1))
      fail($sformatf("register groups leave reset apart: partitions %b, spine %b", beam_reset_n, spine_reset_n));
  end

  // feedthrough: two register stages
  logic [511:0] ft_history [2];
  int           ft_checks = 0;

  always @(posedge clk) begin
    ft_in <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
              $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    ft_history[0] <= ft_in;
    ft_history[1] <= ft_history[0];
    if (cycle > 4) begin
      ft_checks <= ft_checks + 1;
      if (ft_out !== ft_history[1])
        fail("ft_out is not ft_in of two cycles before");
    end
  end

  // m_axis sink: random, stalled or steady ready, beats held while not taken, gates in order for
  // each beam, and the beams of the first beats after a stall
  localparam int SINK_RANDOM = 0;
  localparam int SINK_STALL = 1;
  localparam int SINK_READY = 2;
  localparam int RELEASE_BEATS = 4;

  int           sink_mode = SINK_RANDOM;
  int           pulse_gates = GATES;
  logic         held_valid = 1'b0;
  logic [139:0] held_beat;
  int           next_gate [BEAMS];
  int           moments [BEAMS];
  int           moment_total = 0;
  int           release_count = 0;
  logic [2:0]   release_tid [RELEASE_BEATS];

  always @(posedge clk) begin
    m_axis_tready <= sink_mode == SINK_READY || (sink_mode == SINK_RANDOM && ($urandom % 4) != 0);
    if (rst_n && scan_out !== 8'd0)
      fail("scan_out is not tied low");
    if (rst_n && held_valid && {m_axis_tvalid, m_axis_tid, m_axis_tlast, m_axis_tuser, m_axis_tdata} !== {1'b1, held_beat})
      fail("m_axis beat changed before it was taken");
    held_valid <= m_axis_tvalid === 1'b1 && !m_axis_tready;
    held_beat <= {m_axis_tid, m_axis_tlast, m_axis_tuser, m_axis_tdata};
    if (rst_n && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (m_axis_tdata[7:0] != 8'(next_gate[m_axis_tid]))
        fail($sformatf("beam %0d: moment of gate %0d, expected gate %0d", m_axis_tid, m_axis_tdata[7:0],
                       next_gate[m_axis_tid]));
      if (m_axis_tlast !== (m_axis_tdata[7:0] == 8'(pulse_gates - 1)))
        fail($sformatf("beam %0d gate %0d: tlast %b", m_axis_tid, m_axis_tdata[7:0], m_axis_tlast));
      if (m_axis_tuser[7:2] != 6'd1)
        fail($sformatf("beam %0d gate %0d: pulse count %0d", m_axis_tid, m_axis_tdata[7:0], m_axis_tuser[7:2]));
      next_gate[m_axis_tid] <= m_axis_tlast ? 0 : next_gate[m_axis_tid] + 1;
      moments[m_axis_tid] <= moments[m_axis_tid] + 1;
      moment_total <= moment_total + 1;
      if (sink_mode == SINK_READY && release_count < RELEASE_BEATS) begin
        release_tid[release_count] <= m_axis_tid;
        release_count <= release_count + 1;
      end
    end
  end

  // s_axis source and reset, driven and sampled at the falling edge, clear of the design's edge,
  // each task starting and ending at a falling edge
  task automatic send(input logic [2:0] dest, input logic [7:0] user, input logic last, input logic [127:0] data);
    s_axis_tvalid = 1'b1;
    s_axis_tdest = dest;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tdata = data;
    while (s_axis_tready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tdata = {$urandom, $urandom, $urandom, $urandom};
  endtask

  function automatic logic [127:0] sample(input int beam, input int gate);
    logic [127:0] value;
    for (int part = 0; part < 8; part++)
      value[16*part +: 16] = 16'(100 * (beam + 1) + 7 * gate + 13 * part - 50);
    return value;
  endfunction

  // the cycle, counted from a change of rst_n, in which s_axis_tready follows it
  task automatic reset_pulse(input int low_cycles, output int assert_cycles, output int release_cycles);
    assert_cycles = -1;
    release_cycles = -1;
    rst_n = 1'b0;
    for (int count = 1; count <= low_cycles; count++) begin
      if (assert_cycles < 0 && s_axis_tready === 1'b0 && m_axis_tvalid === 1'b0)
        assert_cycles = count;
      @(negedge clk);
    end
    rst_n = 1'b1;
    for (int count = 1; count <= 200 && release_cycles < 0; count++) begin
      if (s_axis_tready === 1'b1)
        release_cycles = count;
      @(negedge clk);
    end
  endtask

  int credit_total;
  int fifo_total;
  int assert_cycles;
  int release_cycles;

  initial begin
    for (int beam = 0; beam < BEAMS; beam++) begin
      next_gate[beam] = 0;
      moments[beam] = 0;
    end

    // power-up reset
    repeat (24) @(negedge clk);
    rst_n = 1'b1;
    while (s_axis_tready !== 1'b1)
      @(negedge clk);

    // shortest reset, with the ready and valid checked at its end
    reset_pulse(SHORTEST_RESET, assert_cycles, release_cycles);
    $display("reset: s_axis_tready low in cycle %0d of rst_n low, high in cycle %0d after rst_n rises",
             assert_cycles, release_cycles);
    if (assert_cycles < 0 || assert_cycles >= SHORTEST_RESET)
      fail($sformatf("s_axis_tready low only after %0d cycles of rst_n low", assert_cycles));
    if (release_cycles <= SHORTEST_RESET)
      fail($sformatf("s_axis_tready high %0d cycles after rst_n rises", release_cycles));

    // configuration for every beam, then gates interleaved across the beams, each a first and last pulse
    for (int beam = 0; beam < BEAMS; beam++) begin
      send(3'(beam), 8'h08, 1'b0, sample(beam, 99));
      send(3'(beam), 8'h18, 1'b1, {80'd0, 24'h3e8000, 24'h3ffe00});
    end
    for (int gate = 0; gate < GATES; gate++)
      for (int beam = 0; beam < BEAMS; beam++)
        send(3'(beam), 8'h03, gate == GATES - 1, sample(beam, gate));

    while (moment_total < BEAMS * GATES && cycle < WATCHDOG)
      @(negedge clk);

    // With m_axis stalled every merge buffer fills. The beats of the top position alone would
    // fill the first four after the release, so round robin must put a lower beam among them.
    sink_mode = SINK_STALL;
    pulse_gates = 2;
    for (int gate = 0; gate < pulse_gates; gate++)
      for (int beam = 0; beam < BEAMS; beam++)
        send(3'(beam), 8'h03, gate == pulse_gates - 1, sample(beam, gate + GATES));
    repeat (600) @(negedge clk);
    sink_mode = SINK_READY;
    while (moment_total < BEAMS * (GATES + pulse_gates) && cycle < WATCHDOG)
      @(negedge clk);
    $display("first beams after the stall: %0d %0d %0d %0d", release_tid[0], release_tid[1], release_tid[2],
             release_tid[3]);
    if (release_tid[0] % 4 == 3 && release_tid[1] % 4 == 3 && release_tid[2] % 4 == 3 && release_tid[3] % 4 == 3)
      fail("the merge served only the top position after the stall");

    // every moment out, every credit back
    repeat (50) @(negedge clk);

    credit_total = 0;
    for (int beam = 0; beam < BEAMS; beam++)
      credit_total += int'(dut.u_ingress.credit[beam]);
    fifo_total = $countones({dut.u_beam0.u_ingress.occupied, dut.u_beam1.u_ingress.occupied,
                             dut.u_beam2.u_ingress.occupied, dut.u_beam3.u_ingress.occupied,
                             dut.u_beam4.u_ingress.occupied, dut.u_beam5.u_ingress.occupied,
                             dut.u_beam6.u_ingress.occupied, dut.u_beam7.u_ingress.occupied});
    if (credit_total != 4 * BEAMS || fifo_total != 0)
      fail($sformatf("after the run: %0d sample credits in the top, %0d FIFO entries held", credit_total, fifo_total));
    for (int beam = 0; beam < BEAMS; beam++)
      if (moments[beam] != GATES + pulse_gates)
        fail($sformatf("beam %0d: %0d moment beats, expected %0d", beam, moments[beam], GATES + pulse_gates));
    if (m_axis_tvalid !== 1'b0)
      fail("m_axis_tvalid still high after the run");

    $display("smoke: %0d moment beats, %0d feedthrough cycles checked, %0d failures", moment_total, ft_checks,
             failures);
    if (failures != 0)
      $fatal(1, "SMOKE FAIL");
    $display("SMOKE PASS");
    $finish;
  end

  initial begin
    #(WATCHDOG * 1.176);
    $fatal(1, "SMOKE FAIL: watchdog at cycle %0d", cycle);
  end

endmodule
