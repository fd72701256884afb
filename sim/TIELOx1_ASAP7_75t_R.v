// Model of the TIELOx1_ASAP7_75t_R tie cell from its Liberty function, for
// the project's own RTL simulations
module TIELOx1_ASAP7_75t_R (
  output wire L
);

  assign L = 1'b0;

endmodule
