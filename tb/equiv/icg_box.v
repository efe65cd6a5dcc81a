// Clock gate cell box

(* blackbox *)
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
endmodule
