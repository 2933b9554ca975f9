(* blackbox *)
module sg13g2_IOPadAnalog (
  inout pad,
  inout padres
);
endmodule
