module beam_egress #(
  parameter int MULTIPLIERS = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  output logic         egress_slot_free,
  input  logic         egress_reserve,
  input  logic         egress_push,
  input  logic [127:0] egress_data,
  input  logic [7:0]   egress_user,
  input  logic         egress_last,

  output logic         mom_valid,
  output logic [127:0] mom_data,
  output logic [7:0]   mom_user,
  output logic         mom_last,
  input  logic         mom_credit
);

  localparam int CONTEXTS = MULTIPLIERS == 5 ? beam_schedule_m5_pkg::CONTEXTS
                          : MULTIPLIERS == 6 ? beam_schedule_m6_pkg::CONTEXTS
                          : beam_schedule_m4_pkg::CONTEXTS;
  localparam int DEPTH = CONTEXTS + 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(arp_pkg::MOMENT_CREDITS + 1);
  localparam int WIDTH = arp_pkg::BEAT_BITS;

  logic [WIDTH-1:0]       entry [DEPTH];
  logic [DEPTH-1:0]       occupied;
  logic [DEPTH-1:0]       remaining;
  logic [DEPTH-1:0]       write;
  logic [COUNT_BITS-1:0]  reserved;
  logic [COUNT_BITS-1:0]  reserved_next;
  logic [COUNT_BITS-1:0]  queued_next;
  logic [CREDIT_BITS-1:0] credits;
  logic                   send;

  // a beat leaves against a moment credit
  assign send = occupied[0] && credits != '0;

  // head at entry 0, the others move down when it leaves
  assign remaining = send ? occupied >> 1 : occupied;
  assign write = {DEPTH{egress_push}} & ~remaining & {remaining[DEPTH-2:0], 1'b1};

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
        entry[index] <= {egress_last, egress_user, egress_data};
      else if (send)
        entry[index] <= above;
    end
  end

  // slots held from admission until the beat leaves
  assign reserved_next = reserved + COUNT_BITS'(egress_reserve) - COUNT_BITS'(egress_push);

  always_comb begin
    queued_next = '0;
    for (int index = 0; index < DEPTH; index++)
      queued_next = queued_next + COUNT_BITS'(remaining[index] | write[index]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      egress_slot_free <= 1'b1;
    end else begin
      reserved <= reserved_next;
      egress_slot_free <= {1'b0, reserved_next} + {1'b0, queued_next} < (COUNT_BITS + 1)'(DEPTH);
    end
  end

  // moment credits and the beat at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(arp_pkg::MOMENT_CREDITS);
      mom_valid <= 1'b0;
    end else begin
      credits <= credits + CREDIT_BITS'(mom_credit) - CREDIT_BITS'(send);
      mom_valid <= send;
    end
  end

  // last and user are reset with valid so that every control output is known after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mom_last <= 1'b0;
      mom_user <= '0;
    end else if (send) begin
      {mom_last, mom_user} <= entry[0][WIDTH-1 -: arp_pkg::USER_BITS + 1];
    end
  end

  always_ff @(posedge clk) begin
    if (send)
      mom_data <= entry[0][arp_pkg::DATA_BITS-1:0];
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

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(egress_reserve && !egress_slot_free))
        else $error("egress slot reserved while none is free");
      assert (!(egress_push && reserved == '0))
        else $error("moment beat pushed without a reserved slot");
      assert (!(egress_push && remaining[DEPTH-1]))
        else $error("egress FIFO written while full");
      assert (!(mom_credit && credits == CREDIT_BITS'(arp_pkg::MOMENT_CREDITS)))
        else $error("moment credit returned beyond %0d", arp_pkg::MOMENT_CREDITS);
    end
  end

endmodule
