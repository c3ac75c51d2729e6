module fp_mul_tb;

  localparam int DEPTH = 1 << 18;
  localparam int LATENCY = 2;
  localparam int REPORTED = 8;

  logic        clk = 1'b0;
  logic [23:0] a;
  logic [23:0] b;
  logic [23:0] y;
  logic [95:0] words [DEPTH];
  string       path;
  int          count;
  int          cycle;
  int          passed;
  int          failed;

  fp_mul dut (
    .clk(clk),
    .a(a),
    .b(b),
    .y(y)
  );

  always #5 clk = ~clk;

  // load vectors
  initial begin
    if (!$value$plusargs("vectors=%s", path))
      path = "tests/cases/fp_mul.hex";
    for (int index = 0; index < DEPTH; index++)
      words[index] = '1;
    $readmemh(path, words);
    count = int'(words[0][31:0]);
    if (words[0] === '1 || count < 1 || count >= DEPTH)
      $fatal(1, "no vectors read from %s", path);
    if (words[count] === '1)
      $fatal(1, "%s holds fewer than %0d vectors", path, count);
  end

  // drive one vector a cycle and check each result LATENCY cycles later
  always @(posedge clk) begin
    if (cycle < count) begin
      a <= words[cycle + 1][95:72];
      b <= words[cycle + 1][71:48];
    end
    if (cycle > LATENCY && cycle <= count + LATENCY) begin
      if (y === words[cycle - LATENCY][23:0]) begin
        passed <= passed + 1;
      end
      else begin
        failed <= failed + 1;
        if (failed < REPORTED)
          $display("mismatch %0d: a %06h b %06h gives %06h, expected %06h", cycle - LATENCY - 1,
                   words[cycle - LATENCY][95:72], words[cycle - LATENCY][71:48], y, words[cycle - LATENCY][23:0]);
      end
    end
    if (cycle == count + LATENCY + 1) begin
      if (failed != 0 || passed != count)
        $fatal(1, "%0d passed, %0d failed", passed, failed);
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end
    cycle <= cycle + 1;
  end

endmodule
