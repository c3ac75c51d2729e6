module fp_from_int_tb;

  localparam int DEPTH = 1 << 18;
  localparam int REPORTED = 8;

  logic        clk = 1'b0;
  logic [15:0] v;
  logic [3:0]  shift;
  logic [23:0] sample;
  logic [23:0] steering;
  logic [23:0] y;
  logic [95:0] words [DEPTH];
  string       path;
  int          count;
  int          cycle;
  int          passed;
  int          failed;

  fp_from_int #(
    .SHIFT(0)
  ) dut_sample (
    .v(v),
    .y(sample)
  );

  fp_from_int #(
    .SHIFT(15)
  ) dut_steering (
    .v(v),
    .y(steering)
  );

  always #5 clk = ~clk;

  // load vectors
  initial begin
    if (!$value$plusargs("vectors=%s", path))
      path = "tests/cases/fp_from_int.hex";
    for (int index = 0; index < DEPTH; index++)
      words[index] = '1;
    $readmemh(path, words);
    count = int'(words[0][31:0]);
    if (words[0] === '1 || count < 1 || count >= DEPTH)
      $fatal(1, "no vectors read from %s", path);
    if (words[count] === '1)
      $fatal(1, "%s holds fewer than %0d vectors", path, count);
  end

  // only shifts 0 and 15 have an instance, so any other shift counts as a failure
  always_comb begin
    if (shift == 4'd0)
      y = sample;
    else if (shift == 4'd15)
      y = steering;
    else
      y = 'x;
  end

  // drive one vector a cycle and check its result at the next edge
  always @(posedge clk) begin
    if (cycle < count) begin
      v <= words[cycle + 1][87:72];
      shift <= words[cycle + 1][51:48];
    end
    if (cycle > 0 && cycle <= count) begin
      if (y === words[cycle][23:0] && (shift == 4'd0 || shift == 4'd15)) begin
        passed <= passed + 1;
      end
      else begin
        failed <= failed + 1;
        if (failed < REPORTED)
          $display("mismatch %0d: v %04h shift %0d gives %06h, expected %06h", cycle - 1,
                   words[cycle][87:72], shift, y, words[cycle][23:0]);
      end
    end
    if (cycle == count + 1) begin
      if (failed != 0 || passed != count)
        $fatal(1, "%0d passed, %0d failed", passed, failed);
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end
    cycle <= cycle + 1;
  end

endmodule
