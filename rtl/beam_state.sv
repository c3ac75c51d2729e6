module beam_state (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  output logic         state_ready,
  input  logic         state_rd_en,
  input  logic [7:0]   state_rd_addr,
  output logic [511:0] state_rd_data,
  input  logic         state_wr_en,
  input  logic [7:0]   state_wr_addr,
  input  logic [511:0] state_wr_data
);

  localparam int SRAMS = 4;

  // zero-fill after reset
  logic       filling;
  logic [7:0] fill_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling <= 1'b1;
      fill_address <= '0;
      state_ready <= 1'b0;
    end else if (filling) begin
      fill_address <= fill_address + 1'b1;
      if (fill_address == 8'(arp_pkg::STATE_WORDS - 1)) begin
        filling <= 1'b0;
        state_ready <= 1'b1;
      end
    end
  end

  // steps after a read or a write request
  logic read_pending;
  logic read_first;
  logic read_second;
  logic write_pending;
  logic write_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_first <= 1'b0;
      read_second <= 1'b0;
      write_pending <= 1'b0;
      write_second <= 1'b0;
    end else begin
      read_pending <= state_rd_en;
      read_first <= read_pending;
      read_second <= read_first;
      write_pending <= state_wr_en;
      write_second <= write_pending;
    end
  end

  // write word on the datapath side
  logic [7:0]   write_address;
  logic [511:0] write_word;

  always_ff @(posedge clk) begin
    if (state_wr_en) begin
      write_address <= state_wr_addr;
      write_word <= state_wr_data;
    end
  end

  // sram requests: the east pair and sram 0 write one cycle after the write word is
  // registered, sram 1 a cycle later, because the west pair takes its words as beats
  logic [SRAMS-1:0] read_request;
  logic [SRAMS-1:0] write_request;
  logic [SRAMS-1:0] sram_enable;
  logic [SRAMS-1:0] sram_write;

  assign read_request = {SRAMS{state_rd_en}};
  assign write_request = {write_pending, write_pending, write_second, write_pending};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= '0;
      sram_write <= '0;
    end else begin
      sram_enable <= {SRAMS{filling}} | read_request | write_request;
      sram_write <= {SRAMS{filling}} | write_request;
    end
  end

  // channel registers: address, write data and read data of each pair
  logic [7:0]   west_address;
  logic [7:0]   east_address;
  logic [127:0] west_write_bus;
  logic [127:0] west_write_beat;
  logic [255:0] east_write_word;
  logic [127:0] west_read_beat;
  logic [255:0] east_read_word;
  logic [127:0] sram_read_data [SRAMS];

  always_ff @(posedge clk) begin
    if (filling) begin
      west_address <= fill_address;
      east_address <= fill_address;
    end else if (state_rd_en) begin
      west_address <= state_rd_addr;
      east_address <= state_rd_addr;
    end else if (write_pending) begin
      west_address <= write_address;
      east_address <= write_address;
    end
  end

  assign west_write_bus = write_pending ? write_word[127:0] : write_word[255:128];

  // write data registers start at zero, which the fill writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_write_beat <= '0;
      east_write_word <= '0;
    end else begin
      if (write_pending || write_second)
        west_write_beat <= west_write_bus;
      if (write_pending)
        east_write_word <= write_word[511:256];
    end
  end

  always_ff @(posedge clk) begin
    if (read_first) begin
      west_read_beat <= sram_read_data[1];
      east_read_word <= {sram_read_data[3], sram_read_data[2]};
    end
  end

  // read word on the datapath side: sram 0's beat comes straight from the macro in the cycle
  // after the read, sram 1's from its channel register a cycle later
  logic [127:0] west_read_bus;
  logic [511:0] read_word;

  assign west_read_bus = read_second ? west_read_beat : sram_read_data[0];

  always_ff @(posedge clk) begin
    if (read_first)
      read_word[127:0] <= west_read_bus;
    if (read_second) begin
      read_word[255:128] <= west_read_bus;
      read_word[511:256] <= east_read_word;
    end
  end

  assign state_rd_data = read_word;

  // srams
  arp_sram_256x128 u_sram0 (
    .clk(clk),
    .ce(sram_enable[0]),
    .we(sram_write[0]),
    .addr(west_address),
    .wdata(west_write_beat),
    .rdata(sram_read_data[0]),
    .test_hold(scan_en)
  );

  arp_sram_256x128 u_sram1 (
    .clk(clk),
    .ce(sram_enable[1]),
    .we(sram_write[1]),
    .addr(west_address),
    .wdata(west_write_beat),
    .rdata(sram_read_data[1]),
    .test_hold(scan_en)
  );

  arp_sram_256x128 u_sram2 (
    .clk(clk),
    .ce(sram_enable[2]),
    .we(sram_write[2]),
    .addr(east_address),
    .wdata(east_write_word[127:0]),
    .rdata(sram_read_data[2]),
    .test_hold(scan_en)
  );

  arp_sram_256x128 u_sram3 (
    .clk(clk),
    .ce(sram_enable[3]),
    .we(sram_write[3]),
    .addr(east_address),
    .wdata(east_write_word[255:128]),
    .rdata(sram_read_data[3]),
    .test_hold(scan_en)
  );

  // assertions start after a reset of twelve cycles or more, because a random start can leave
  // the reset registers released, or toggling, in the first cycles
  logic [3:0] reset_cycles = '0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n)
      reset_cycles <= '0;
    else if (reset_cycles != 4'd12)
      reset_cycles <= reset_cycles + 4'd1;
    if (reset_cycles == 4'd12)
      checks_armed <= 1'b1;
  end

  // reads come at frame cycle 0 and writes at the middle of the frame, so they never meet
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      for (int sram = 0; sram < SRAMS; sram++)
        assert (!(read_request[sram] && write_request[sram]))
          else $error("state read and write meet on sram %0d", sram);
      assert (!(filling && (state_rd_en || state_wr_en)))
        else $error("state access during the zero-fill");
      assert (!(state_wr_en && (write_pending || write_second)))
        else $error("state write while the last one is still in its beats");
    end
  end

endmodule
