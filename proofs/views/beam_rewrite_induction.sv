module beam_rewrite_induction #(
  parameter int MULTIPLIERS = 4,
  localparam int STATE_FLOATS = 21
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        head_valid,
  input  logic [7:0]  head_user,
  input  logic        head_last,
`ifdef GATE_WINDOW
  input  logic [7:0]  window_first,
  input  logic [7:0]  window_last,
`endif
  input  logic        egress_slot_free,
  input  logic [23:0] stored [STATE_FLOATS],
  input  logic        floored
);

  // SRAM 1's rewrite rule by induction: the rule and the invariants that carry it are asserted
  // together, over the sequencer and beam_state as beam_rewrite_view joins them, scan_en at 0
  beam_rewrite_view #(.MULTIPLIERS(MULTIPLIERS)) u_view (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_user(head_user),
    .head_last(head_last),
`ifdef GATE_WINDOW
    .window_first(window_first),
    .window_last(window_last),
`endif
    .egress_slot_free(egress_slot_free),
    .stored(stored),
    .floored(floored)
  );

  // the reset is held in the first cycle, from the zero state
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  // the watched word of SRAM 1's model
  logic       dirty;
  logic       watching;
  logic [7:0] watch;
  logic       reread;

  assign dirty = u_view.u_state.u_sram1.u_macro.dirty;
  assign watching = u_view.u_state.u_sram1.u_macro.watching;
  assign watch = u_view.u_state.u_sram1.u_macro.watch;
  assign reread = u_view.u_state.u_sram1.u_macro.reread;

  // SRAM 1's requests as beam_state registers them, and the steps of a write-back
  logic       filling;
  logic [7:0] fill_address;
  logic       state_ready;
  logic       write_pending;
  logic       write_second;
  logic [7:0] write_address;
  logic [7:0] west_address;
  logic       sram_enable;
  logic       sram_write;

  assign filling = u_view.u_state.filling;
  assign fill_address = u_view.u_state.fill_address;
  assign state_ready = u_view.u_state.state_ready;
  assign write_pending = u_view.u_state.write_pending;
  assign write_second = u_view.u_state.write_second;
  assign write_address = u_view.u_state.write_address;
  assign west_address = u_view.u_state.west_address;
  assign sram_enable = u_view.u_state.sram_enable[1];
  assign sram_write = u_view.u_state.sram_write[1];

  // the contexts in flight, and the frame cycle
  logic [1:0] valid;
  logic [7:0] gate_0;
  logic [7:0] gate_1;
  logic [5:0] frame_cycle;

  assign valid = u_view.u_sequencer.valid;
  assign gate_0 = u_view.u_sequencer.gate[0];
  assign gate_1 = u_view.u_sequencer.gate[1];
  assign frame_cycle = u_view.u_sequencer.frame_cycle;

  always_comb begin
    // the rule: no read of the watched word while it is dirty
    assert (!reread);
    // a word is dirty only once watched
    assert (!dirty || watching);
    // the zero-fill ends before the state is ready, and nothing is in flight during it
    assert (!state_ready || !filling);
    assert (!filling || (valid == 2'b00 && !write_pending && !write_second && !state_ready));
    // a write-back's steps come at fixed frame cycles after its slot (43)
    assert (!write_pending || frame_cycle == 6'd44);
    assert (!write_second || frame_cycle == 6'd45);
    // a read of SRAM 1 comes in the cycle after an admission, for a context in flight
    assert (!(sram_enable && !sram_write)
            || (frame_cycle == 6'd1 && ((valid[0] && gate_0 == west_address) || (valid[1] && gate_1 == west_address))));
    // a dirty word is in flight, in a write-back's steps, written in this cycle or ahead of the fill
    assert (!dirty
            || (valid[0] && gate_0 == watch) || (valid[1] && gate_1 == watch)
            || (write_pending && write_address == watch)
            || (write_second && west_address == watch)
            || (sram_enable && sram_write && west_address == watch)
            || (filling && fill_address <= watch));
  end

endmodule
