// Revision byte of ID, one kept tie cell per bit
module ddmc_revision (
  output logic [7:0] revision
);

  // Revision A, 0x0A. A later revision moves a bit's net to the other
  // output of its cell, so the number can change in metal alone.
  sky130_fd_sc_hd__conb_1 u_tie_0 (.HI(),            .LO(revision[0]));
  sky130_fd_sc_hd__conb_1 u_tie_1 (.HI(revision[1]), .LO());
  sky130_fd_sc_hd__conb_1 u_tie_2 (.HI(),            .LO(revision[2]));
  sky130_fd_sc_hd__conb_1 u_tie_3 (.HI(revision[3]), .LO());
  sky130_fd_sc_hd__conb_1 u_tie_4 (.HI(),            .LO(revision[4]));
  sky130_fd_sc_hd__conb_1 u_tie_5 (.HI(),            .LO(revision[5]));
  sky130_fd_sc_hd__conb_1 u_tie_6 (.HI(),            .LO(revision[6]));
  sky130_fd_sc_hd__conb_1 u_tie_7 (.HI(),            .LO(revision[7]));

endmodule
