// Model of the TIEHIx1_ASAP7_75t_R tie cell from its Liberty function, for
// the project's own RTL simulations
module TIEHIx1_ASAP7_75t_R (
  output wire H
);

  assign H = 1'b1;

endmodule
