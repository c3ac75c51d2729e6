module beam_ingress (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         smp_valid,
  input  logic [127:0] smp_data,
  input  logic [7:0]   smp_user,
  input  logic         smp_last,
  output logic         smp_credit,

  output logic         head_valid,
  output logic [127:0] head_data,
  output logic [7:0]   head_user,
  output logic         head_last,
  input  logic         head_pop
);

  localparam int DEPTH = arp_pkg::SAMPLE_CREDITS;
  localparam int WIDTH = arp_pkg::BEAT_BITS;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] remaining;
  logic [DEPTH-1:0] write;

  // head at entry 0, the others move down on a pop
  assign remaining = head_pop ? occupied >> 1 : occupied;
  assign write = {DEPTH{smp_valid}} & ~remaining & {remaining[DEPTH-2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n)
      occupied <= '0;
    else
      occupied <= remaining | write;
  end

  for (genvar index = 0; index < DEPTH; index++) begin : slot
    logic [WIDTH-1:0] above;

    if (index < DEPTH - 1) begin : inner
      assign above = entry[index + 1];
    end else begin : top
      assign above = entry[index];
    end

    always_ff @(posedge clk) begin
      if (write[index])
        entry[index] <= {smp_last, smp_user, smp_data};
      else if (head_pop)
        entry[index] <= above;
    end
  end

  assign head_valid = occupied[0];
  assign {head_last, head_user, head_data} = entry[0];

  // credit return
  always_ff @(posedge clk) begin
    if (!rst_n)
      smp_credit <= 1'b0;
    else
      smp_credit <= head_pop;
  end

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

  // the top sends only against a credit
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(smp_valid && remaining[DEPTH-1]))
        else $error("sample FIFO written while full");
      assert (!(head_pop && !occupied[0]))
        else $error("sample FIFO popped while empty");
    end
  end

endmodule
