// Each bit is its own tie cell in the layout, with one of the other
// polarity beside it, so that a change of metal alone sets a new code.
// Synthesis keeps this module's borders, so no constant passes them.
module revision_code #(
  parameter logic [7:0] VALUE = 8'h31
) (
  output logic [7:0] code
);

  assign code = VALUE;

endmodule
