module beam_engine_tb;

  parameter int MULTIPLIERS = 4;

  localparam int CONTEXTS = MULTIPLIERS == 5 ? beam_schedule_m5_pkg::CONTEXTS
                          : MULTIPLIERS == 6 ? beam_schedule_m6_pkg::CONTEXTS
                          : beam_schedule_m4_pkg::CONTEXTS;
  localparam int SLOTS = CONTEXTS + 1;
  localparam int DEPTH = 1 << 14;
  localparam int READ_LATENCY = 4;
  localparam int SEND_TIME = 3;
  localparam int REPORTED = 8;

  logic         clk = 1'b0;
  logic         rst_n;

  logic         head_valid;
  logic [127:0] head_data;
  logic [7:0]   head_user;
  logic         head_last;
  logic         head_pop;
  logic         cfg_write;
  logic [1:0]   cfg_index;
  logic [127:0] cfg_data;
  logic [23:0]  cfg_lambda;
  logic [23:0]  cfg_delta;
  logic [191:0] cfg_steer;
  logic [191:0] steer_converted;
  logic         state_ready;
  logic         state_rd_en;
  logic [7:0]   state_rd_addr;
  logic [511:0] state_rd_data;
  logic         state_wr_en;
  logic [7:0]   state_wr_addr;
  logic [511:0] state_wr_data;
  logic         egress_slot_free;
  logic         egress_reserve;
  logic         egress_push;
  logic [127:0] egress_data;
  logic [7:0]   egress_user;
  logic         egress_last;

  beam_engine #(.MULTIPLIERS(MULTIPLIERS)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_user(head_user),
    .head_last(head_last),
    .head_pop(head_pop),
    .cfg_write(cfg_write),
    .cfg_index(cfg_index),
    .cfg_data(cfg_data),
    .cfg_lambda(cfg_lambda),
    .cfg_delta(cfg_delta),
    .cfg_steer(cfg_steer),
    .state_ready(state_ready),
    .state_rd_en(state_rd_en),
    .state_rd_addr(state_rd_addr),
    .state_rd_data(state_rd_data),
    .state_wr_en(state_wr_en),
    .state_wr_addr(state_wr_addr),
    .state_wr_data(state_wr_data),
    .egress_slot_free(egress_slot_free),
    .egress_reserve(egress_reserve),
    .egress_push(egress_push),
    .egress_data(egress_data),
    .egress_user(egress_user),
    .egress_last(egress_last)
  );

  always #5 clk = ~clk;

  // vectors
  logic [136:0] stimulus [DEPTH];
  logic [519:0] writes [DEPTH];
  logic [136:0] moments [DEPTH];
  string        folder;
  int           stimulus_count;
  int           write_count;
  int           moment_count;

  initial begin
    if (!$value$plusargs("vectors=%s", folder))
      folder = "build/engine";
    for (int index = 0; index < DEPTH; index++) begin
      stimulus[index] = '1;
      writes[index] = '1;
      moments[index] = '1;
    end
    $readmemh({folder, "/engine_stim.hex"}, stimulus);
    $readmemh({folder, "/engine_writes.hex"}, writes);
    $readmemh({folder, "/engine_moments.hex"}, moments);
    stimulus_count = int'(stimulus[0][31:0]);
    write_count = int'(writes[0][31:0]);
    moment_count = int'(moments[0][31:0]);
    if (stimulus[0] === '1 || writes[0] === '1 || moments[0] === '1)
      $fatal(1, "no vectors read from %s", folder);
    if (stimulus_count < 1 || stimulus_count >= DEPTH || write_count >= DEPTH || moment_count >= DEPTH)
      $fatal(1, "vector counts out of range in %s", folder);
    if (stimulus[stimulus_count] === '1 || (write_count > 0 && writes[write_count] === '1))
      $fatal(1, "%s holds fewer vectors than it counts", folder);
  end

  // ingress head with random bubbles
  int  head_index;
  int  seed;
  logic bubble;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
  end

  always_ff @(posedge clk) begin
    bubble <= ($urandom % 8) == 0;
  end

  always_comb begin
    head_valid = rst_n && !bubble && head_index < stimulus_count;
    head_data = stimulus[head_index + 1][127:0];
    head_user = stimulus[head_index + 1][135:128];
    head_last = stimulus[head_index + 1][136];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      head_index <= 0;
    else if (head_pop) begin
      if (!head_valid)
        $error("head popped while empty");
      head_index <= head_index + 1;
    end
  end

  // configuration registers
  for (genvar n = 0; n < 8; n++) begin : steer_convert
    fp_from_int #(.SHIFT(15)) u_from_int (
      .v(cfg_data[16*n +: 16]),
      .y(steer_converted[24*n +: 24])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_lambda <= '0;
      cfg_delta <= '0;
      cfg_steer <= '0;
    end else if (cfg_write) begin
      if (cfg_index == 2'd0)
        cfg_steer <= steer_converted;
      else if (cfg_index == 2'd1) begin
        cfg_lambda <= cfg_data[23:0];
        cfg_delta <= cfg_data[47:24];
      end
    end
  end

  // state memory, zero at reset, read data valid exactly READ_LATENCY cycles after the read
  logic [511:0] memory [256];
  logic [511:0] read_pipe [READ_LATENCY];
  logic         read_valid [READ_LATENCY];
  int           fill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 0;
      state_ready <= 1'b0;
      for (int index = 0; index < 256; index++)
        memory[index] <= '0;
    end else begin
      if (fill < 40)
        fill <= fill + 1;
      state_ready <= fill >= 40;
      if (state_wr_en)
        memory[state_wr_addr] <= state_wr_data;
      if (state_rd_en && state_wr_en)
        $error("state read and write in one cycle");
    end
    read_pipe[0] <= memory[state_rd_addr];
    read_valid[0] <= rst_n && state_rd_en;
    for (int stage = 1; stage < READ_LATENCY; stage++) begin
      read_pipe[stage] <= read_pipe[stage - 1];
      read_valid[stage] <= read_valid[stage - 1];
    end
  end

  // read data is noise outside its one valid cycle
  logic [511:0] noise;

  always_ff @(posedge clk) begin
    for (int word = 0; word < 16; word++)
      noise[32*word +: 32] <= $urandom;
  end

  assign state_rd_data = read_valid[READ_LATENCY - 1] ? read_pipe[READ_LATENCY - 1] : noise;

  // egress slots held from reservation until the beat leaves
  int reserved;
  int leaving [$];
  int cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 0;
      cycle <= 0;
      leaving.delete();
    end else begin
      cycle <= cycle + 1;
      if (egress_push)
        leaving.push_back(cycle + SEND_TIME + ($urandom % 4 == 0 ? 20 : 0));
      if (leaving.size() > 0 && leaving[0] <= cycle) begin
        void'(leaving.pop_front());
        reserved <= reserved + (egress_reserve ? 1 : 0) - 1;
      end else begin
        reserved <= reserved + (egress_reserve ? 1 : 0);
      end
      if (egress_reserve && reserved >= SLOTS)
        $error("egress reserved beyond its %0d slots", SLOTS);
    end
  end

  assign egress_slot_free = reserved < SLOTS;

  // checks
  int passed = 0;
  int failed = 0;
  int missing = 0;
  int write_index;
  int moment_index;

  logic write_bad;
  logic moment_bad;

  assign write_bad = write_index >= write_count || {state_wr_addr, state_wr_data} !== writes[write_index + 1];
  assign moment_bad = moment_index >= moment_count || {egress_last, egress_user, egress_data} !== moments[moment_index + 1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 0;
      moment_index <= 0;
    end else begin
      if (state_wr_en) begin
        write_index <= write_index + 1;
        if (write_bad && failed < REPORTED)
          $display("write-back %0d to gate %0d: got %h, expected %h", write_index, state_wr_addr, state_wr_data,
                   writes[write_index + 1][511:0]);
      end
      if (egress_push) begin
        moment_index <= moment_index + 1;
        if (moment_bad && failed < REPORTED)
          $display("moment beat %0d: got %h, expected %h", moment_index, {egress_last, egress_user, egress_data},
                   moments[moment_index + 1]);
      end
      passed <= passed + int'(state_wr_en && !write_bad) + int'(egress_push && !moment_bad);
      failed <= failed + int'(state_wr_en && write_bad) + int'(egress_push && moment_bad);
    end
  end

  // control outputs are never unknown out of reset
  int unknown = 0;

  always_ff @(posedge clk) begin
    if (rst_n && $isunknown({head_pop, cfg_write, state_rd_en, state_wr_en, egress_reserve, egress_push})) begin
      unknown <= unknown + 1;
      if (unknown < REPORTED)
        $display("unknown control output at cycle %0d", cycle);
    end
    if (rst_n && state_rd_en && $isunknown(state_rd_addr))
      unknown <= unknown + 1;
    if (rst_n && state_wr_en && $isunknown(state_wr_addr))
      unknown <= unknown + 1;
  end

  // run
  initial begin
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    wait (head_index == stimulus_count);
    repeat (400) @(posedge clk);
    if (write_index != write_count || moment_index != moment_count) begin
      $display("saw %0d of %0d write-backs and %0d of %0d moment beats", write_index, write_count, moment_index, moment_count);
      missing = 1;
    end
    $display("%0d passed, %0d failed", passed, failed + missing + unknown);
    if (failed + missing + unknown != 0)
      $fatal(1, "beam_engine differs from the reference model");
    $finish;
  end

  initial begin
    #(10 * 64 * 3 * DEPTH);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
