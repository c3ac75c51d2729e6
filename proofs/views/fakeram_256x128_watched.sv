module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  // free values, the same on both sides of a proof
  logic [7:0]   free_address;
  logic [6:0]   free_bit;
  logic [127:0] free_word;

  sram_free u_free (
    .address(free_address),
    .bit_index(free_bit),
    .word(free_word)
  );

  // one bit of one word, both chosen in the first cycle, is kept as the macro keeps it: a read
  // returns the bit as it was before the edge. Every other bit read returns the free word.
  logic       watching;
  logic [7:0] watch;
  logic [6:0] watch_bit;
  logic       kept;
  logic       hit;

  assign hit = ce_in && watching && addr_in == watch;

  always_ff @(posedge clk) begin
    if (!watching) begin
      watching <= 1'b1;
      watch <= free_address;
      watch_bit <= free_bit;
    end

    if (hit && we_in)
      kept <= wd_in[watch_bit];

    rd_out <= free_word;
    if (hit)
      rd_out[watch_bit] <= kept;
  end

endmodule
