(* blackbox *)
module sram_free (
  output [7:0]   address,
  output [6:0]   bit_index,
  output [127:0] word
);
endmodule
