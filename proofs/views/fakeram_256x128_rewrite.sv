module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  // free values: the watched word's address, and every read's data. The watched address is
  // kept, so that both sides of a proof take it from the free stub even where one side reads none
  logic [7:0]   free_address;
  logic [6:0]   free_bit;
  logic [127:0] free_word;

  sram_free u_free (
    .address(free_address),
    .bit_index(free_bit),
    .word(free_word)
  );

  // one word, chosen in the first cycle, is watched for the rewrite rule: once read, it is
  // written before it is read again. dirty is set by a read of the word and cleared by a write of
  // it, and reread is a read of the word while dirty. A read returns a free word, since the
  // requests that the rule is about do not depend on the data read.
  logic       watching;
  (* keep *) logic [7:0] watch;
  logic       hit;
  logic       dirty;
  logic       reread;

  assign hit = ce_in && watching && addr_in == watch;
  assign reread = hit && !we_in && dirty;

  always_ff @(posedge clk) begin
    if (!watching) begin
      watching <= 1'b1;
      watch <= free_address;
    end
    if (hit)
      dirty <= !we_in;
    rd_out <= free_word;
  end

endmodule
