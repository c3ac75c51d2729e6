module fp_rsqrt_tb;

  localparam int DEPTH = 1 << 18;
  localparam int LATENCY = 4;
  localparam int REPORTED = 8;

  logic        clk = 1'b0;
  logic [23:0] p;
  logic [23:0] reference;
  logic [23:0] r;
  logic        floored;
  logic [95:0] words [DEPTH];
  string       path;
  int          count;
  int          cycle;
  int          passed;
  int          failed;

  fp_rsqrt dut (
    .clk(clk),
    .p(p),
    .reference(reference),
    .r(r),
    .floored(floored)
  );

  always #5 clk = ~clk;

  // load vectors
  initial begin
    if (!$value$plusargs("vectors=%s", path))
      path = "tests/cases/fp_rsqrt.hex";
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
      p <= words[cycle + 1][95:72];
      reference <= words[cycle + 1][71:48];
    end
    if (cycle > LATENCY && cycle <= count + LATENCY) begin
      if (r === words[cycle - LATENCY][23:0] && floored === words[cycle - LATENCY][24]) begin
        passed <= passed + 1;
      end
      else begin
        failed <= failed + 1;
        if (failed < REPORTED)
          $display("mismatch %0d: p %06h reference %06h gives %06h flag %0d, expected %06h flag %0d", cycle - LATENCY - 1,
                   words[cycle - LATENCY][95:72], words[cycle - LATENCY][71:48], r, floored,
                   words[cycle - LATENCY][23:0], words[cycle - LATENCY][24]);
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
