// Revision byte from tie cells of the standard-cell library
module lander_revision #(
  parameter logic [7:0] Revision = 8'h00
) (
  output logic [7:0] revision
);

  // Every bit has a tie cell of each value, and the one that the parameter
  // does not select is left open beside it. A metal change can then set any
  // revision by moving a bit's net from one tie cell to the other.
  for (genvar i = 0; i < 8; i++) begin : tie
    logic one;
    logic zero;

    TIEHIx1_ASAP7_75t_L high (
      .H(one)
    );

    TIELOx1_ASAP7_75t_L low (
      .L(zero)
    );

    assign revision[i] = Revision[i] ? one : zero;
  end

endmodule
