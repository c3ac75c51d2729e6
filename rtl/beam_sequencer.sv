module beam_sequencer #(
  parameter int MULTIPLIERS = 4,
  localparam int STATE_FLOATS = 21,
  localparam int ROW_BITS = MULTIPLIERS == 5 ? beam_schedule_m5_pkg::ROW_BITS
                          : MULTIPLIERS == 6 ? beam_schedule_m6_pkg::ROW_BITS
                          : beam_schedule_m4_pkg::ROW_BITS,
  localparam int CONTEXTS = MULTIPLIERS == 5 ? beam_schedule_m5_pkg::CONTEXTS
                          : MULTIPLIERS == 6 ? beam_schedule_m6_pkg::CONTEXTS
                          : beam_schedule_m4_pkg::CONTEXTS,
  localparam int CONTEXT_BITS = CONTEXTS > 1 ? $clog2(CONTEXTS) : 1
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    head_valid,
  input  logic [7:0]              head_user,
  input  logic                    head_last,
  output logic                    head_pop,
  output logic                    cfg_write,
  input  logic [7:0]              window_first,
  input  logic [7:0]              window_last,

  input  logic                    state_ready,
  output logic                    state_rd_en,
  output logic [7:0]              state_rd_addr,
  input  logic [511:0]            state_rd_data,
  output logic                    state_wr_en,
  output logic [7:0]              state_wr_addr,
  output logic [511:0]            state_wr_data,

  input  logic                    egress_slot_free,
  output logic                    egress_reserve,
  output logic                    egress_push,
  output logic [127:0]            egress_data,
  output logic [7:0]              egress_user,
  output logic                    egress_last,

  output logic [ROW_BITS-1:0]     control,
  output logic [23:0]             state_float [STATE_FLOATS],
  output logic [CONTEXT_BITS-1:0] store_context,
  input  logic [23:0]             stored [STATE_FLOATS],
  input  logic                    floored
);

  localparam int II = MULTIPLIERS == 5 ? beam_schedule_m5_pkg::II
                    : MULTIPLIERS == 6 ? beam_schedule_m6_pkg::II
                    : beam_schedule_m4_pkg::II;
  localparam int ROWS = MULTIPLIERS == 5 ? beam_schedule_m5_pkg::ROWS
                      : MULTIPLIERS == 6 ? beam_schedule_m6_pkg::ROWS
                      : beam_schedule_m4_pkg::ROWS;
  localparam int WRITE_SLOT = MULTIPLIERS == 5 ? beam_schedule_m5_pkg::WRITE_SLOT
                            : MULTIPLIERS == 6 ? beam_schedule_m6_pkg::WRITE_SLOT
                            : beam_schedule_m4_pkg::WRITE_SLOT;
  localparam int WRITE_FRAME = MULTIPLIERS == 5 ? beam_schedule_m5_pkg::WRITE_FRAME
                             : MULTIPLIERS == 6 ? beam_schedule_m6_pkg::WRITE_FRAME
                             : beam_schedule_m4_pkg::WRITE_FRAME;
  localparam int STATE_READ_LATENCY = MULTIPLIERS == 5 ? beam_schedule_m5_pkg::STATE_READ_LATENCY
                                    : MULTIPLIERS == 6 ? beam_schedule_m6_pkg::STATE_READ_LATENCY
                                    : beam_schedule_m4_pkg::STATE_READ_LATENCY;
  localparam int FLAG_LOW = MULTIPLIERS == 5 ? beam_schedule_m5_pkg::FLAG_LOW
                          : MULTIPLIERS == 6 ? beam_schedule_m6_pkg::FLAG_LOW
                          : beam_schedule_m4_pkg::FLAG_LOW;
  localparam int STAGE_LOW = MULTIPLIERS == 5 ? beam_schedule_m5_pkg::STAGE_LOW
                           : MULTIPLIERS == 6 ? beam_schedule_m6_pkg::STAGE_LOW
                           : beam_schedule_m4_pkg::STAGE_LOW;
  localparam int STAGE_BITS = MULTIPLIERS == 5 ? beam_schedule_m5_pkg::STAGE_BITS
                            : MULTIPLIERS == 6 ? beam_schedule_m6_pkg::STAGE_BITS
                            : beam_schedule_m4_pkg::STAGE_BITS;
  localparam int CYCLE_BITS = $clog2(II);
  localparam int ROW_INDEX_BITS = $clog2(ROWS);
  localparam int BOUND = 128;
  localparam int COUNT_LIMIT = 63;

  function automatic logic [CONTEXT_BITS-1:0] earlier(logic [CONTEXT_BITS-1:0] current, int frames);
    int index;
    index = (int'(current) + CONTEXTS - frames % CONTEXTS) % CONTEXTS;
    return CONTEXT_BITS'(index);
  endfunction

  // frame counter
  logic [CYCLE_BITS-1:0]     frame_cycle;
  logic [CONTEXT_BITS-1:0]   frame_context;
  logic [ROW_INDEX_BITS-1:0] row;
  logic [ROW_INDEX_BITS-1:0] next_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_cycle <= '0;
      frame_context <= '0;
      row <= '0;
    end else begin
      row <= next_row;
      if (frame_cycle == CYCLE_BITS'(II - 1)) begin
        frame_cycle <= '0;
        frame_context <= frame_context == CONTEXT_BITS'(CONTEXTS - 1) ? '0 : frame_context + 1'b1;
      end else begin
        frame_cycle <= frame_cycle + 1'b1;
      end
    end
  end

  assign next_row = !rst_n || row == ROW_INDEX_BITS'(ROWS - 1) ? '0 : row + 1'b1;

  // control row, read one cycle ahead of its use
  if (MULTIPLIERS == 5) begin : table_m5
    always_ff @(posedge clk) control <= beam_schedule_m5_pkg::TABLE[next_row];
  end else if (MULTIPLIERS == 6) begin : table_m6
    always_ff @(posedge clk) control <= beam_schedule_m6_pkg::TABLE[next_row];
  end else begin : table_m4
    always_ff @(posedge clk) control <= beam_schedule_m4_pkg::TABLE[next_row];
  end

  // contexts in flight
  logic [CONTEXTS-1:0] valid;
  logic [7:0]          gate [CONTEXTS];
  logic [CONTEXTS-1:0] first;
  logic [CONTEXTS-1:0] last;
  logic [CONTEXTS-1:0] restart;
  logic [CONTEXTS-1:0] tlast;
  logic [CONTEXTS-1:0] emit;
  logic [CONTEXTS-1:0] framing_now;
  logic [CONTEXTS-1:0] pivot;
  logic [CONTEXTS-1:0] framing;
  logic [5:0]          count [CONTEXTS];
  logic [7:0]          age [CONTEXTS];

  // one-hot context selects: the frame's own, the one written back, the one taking a pivot flag
  logic [CONTEXT_BITS-1:0] flag_context;
  logic [CONTEXTS-1:0]     frame_select;
  logic [CONTEXTS-1:0]     store_select;
  logic [CONTEXTS-1:0]     flag_select;

  assign store_context = earlier(frame_context, WRITE_FRAME);
  assign flag_context = earlier(frame_context, int'(control[STAGE_LOW +: STAGE_BITS]));

  for (genvar index = 0; index < CONTEXTS; index++) begin : context_select
    assign frame_select[index] = frame_context == CONTEXT_BITS'(index);
    assign store_select[index] = store_context == CONTEXT_BITS'(index);
    assign flag_select[index] = flag_context == CONTEXT_BITS'(index);
  end

  // admission
  logic [7:0]          gate_counter;
  logic                overrun;
  logic                gate_busy;
  logic                admit;
  logic                configure;
  logic                emit_now;
  logic                tlast_now;

  always_comb begin
    gate_busy = 1'b0;
    for (int index = 0; index < CONTEXTS; index++) begin
      if (valid[index] && gate[index] == gate_counter)
        gate_busy = 1'b1;
    end
  end

  // reported gate window, decided at admission and carried with the context
  assign emit_now = head_user[1] && gate_counter >= window_first && gate_counter <= window_last;
  assign tlast_now = head_last || (gate_counter == window_last && window_last != 8'd255);

  assign admit = frame_cycle == '0 && head_valid && !head_user[3] && state_ready && (valid & frame_select) == '0
                 && (!emit_now || egress_slot_free) && !gate_busy;
  assign configure = head_valid && head_user[3] && valid == '0;
  assign head_pop = admit || configure;
  assign cfg_write = configure;
  assign egress_reserve = admit && emit_now;
  assign state_rd_en = admit;
  assign state_rd_addr = gate_counter;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_counter <= '0;
      overrun <= 1'b0;
    end else if (admit) begin
      if (head_last) begin
        gate_counter <= '0;
        overrun <= 1'b0;
      end else begin
        gate_counter <= gate_counter + 1'b1;
        if (gate_counter == 8'd255)
          overrun <= 1'b1;
      end
    end
  end

  // state word as read, masked by the dwell flags
  logic       load;
  logic       load_clear;
  logic       load_moments;
  logic       load_framing;
  logic [5:0] old_count;

  assign load = frame_cycle == CYCLE_BITS'(STATE_READ_LATENCY) && (valid & frame_select) != '0;
  assign load_clear = (restart & frame_select) != '0;
  assign load_moments = ((restart | first) & frame_select) != '0;
  assign load_framing = (framing_now & frame_select) != '0;
  assign old_count = load_moments ? 6'd0 : state_rd_data[511:506];

  for (genvar n = 0; n < STATE_FLOATS; n++) begin : state_mask
    if (n >= 16) begin : moment
      assign state_float[n] = load_moments ? 24'd0 : state_rd_data[24*n +: 24];
    end else begin : covariance
      assign state_float[n] = load_clear ? 24'd0 : state_rd_data[24*n +: 24];
    end
  end

  // context written back this cycle
  logic       write_back;
  logic       store_last;
  logic       store_tlast;
  logic       store_emit;
  logic       store_pivot;
  logic       store_framing;
  logic [7:0] store_gate;
  logic [5:0] store_count;

  always_comb begin
    store_gate = '0;
    store_count = '0;
    for (int index = 0; index < CONTEXTS; index++) begin
      if (store_select[index]) begin
        store_gate = gate[index];
        store_count = count[index];
      end
    end
  end

  assign write_back = frame_cycle == CYCLE_BITS'(WRITE_SLOT) && (valid & store_select) != '0;
  assign store_last = (last & store_select) != '0;
  assign store_tlast = (tlast & store_select) != '0;
  assign store_emit = (emit & store_select) != '0;
  assign store_pivot = (pivot & store_select) != '0;
  assign store_framing = (framing & store_select) != '0;

  // pivot flags
  logic flag;

  assign flag = control[FLAG_LOW] && floored;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      first <= '0;
      last <= '0;
      restart <= '0;
      tlast <= '0;
      emit <= '0;
      framing_now <= '0;
      pivot <= '0;
      framing <= '0;
      for (int index = 0; index < CONTEXTS; index++) begin
        gate[index] <= '0;
        count[index] <= '0;
        age[index] <= '0;
      end
    end else begin
      for (int index = 0; index < CONTEXTS; index++) begin
        if (admit && frame_select[index]) begin
          valid[index] <= 1'b1;
          gate[index] <= gate_counter;
          first[index] <= head_user[0];
          last[index] <= head_user[1];
          restart[index] <= head_user[2];
          tlast[index] <= tlast_now;
          emit[index] <= emit_now;
          framing_now[index] <= overrun;
          age[index] <= 8'd1;
        end else if (valid[index]) begin
          age[index] <= age[index] + 1'b1;
        end
        if (load && frame_select[index]) begin
          pivot[index] <= !load_moments && state_rd_data[504];
          framing[index] <= (!load_moments && state_rd_data[505]) || load_framing;
          count[index] <= old_count == 6'(COUNT_LIMIT) ? old_count : old_count + 1'b1;
        end
        if (flag && valid[index] && flag_select[index])
          pivot[index] <= 1'b1;
        if (write_back && store_select[index])
          valid[index] <= 1'b0;
      end
    end
  end

  // new state word, moments cleared after a last pulse
  assign state_wr_en = write_back;
  assign state_wr_addr = store_gate;

  always_comb begin
    state_wr_data = '0;
    for (int n = 0; n < STATE_FLOATS; n++) begin
      if (!(store_last && n >= 16 && n <= 18))
        state_wr_data[24*n +: 24] = stored[n];
    end
    state_wr_data[504] = !store_last && store_pivot;
    state_wr_data[505] = !store_last && store_framing;
    state_wr_data[511:506] = store_last ? 6'd0 : store_count;
  end

  // moment beat, sent only for gates inside the window
  assign egress_push = write_back && store_emit;
  assign egress_data = {stored[20], stored[19], stored[18], stored[17], stored[16], store_gate};
  assign egress_user = {store_count, store_framing, store_pivot};
  assign egress_last = store_tlast;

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

  // every write-back lands within the bound from its state read
  always_ff @(posedge clk) begin
    for (int index = 0; index < CONTEXTS; index++) begin
      if (rst_n && checks_armed && write_back && store_select[index])
        assert (age[index] <= 8'(BOUND))
          else $error("write-back of gate %0d comes %0d cycles after its state read", gate[index], age[index]);
    end
  end

endmodule
