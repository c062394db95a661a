module reset_bypass (
  input  logic test_mode,
  input  logic reset_in_n,
  input  logic functional_n,
  output logic reset_out_n
);

  // The bypass is a kit cell so that synthesis keeps it a plain multiplexer. Mapped freely, it took a
  // consensus term of the port and the synchronized reset, which is a functional-mode path from the
  // port to every register that the reset reaches.
  sky130_fd_sc_hd__mux2_1 bypass (
    .A0(functional_n),
    .A1(reset_in_n),
    .S(test_mode),
    .X(reset_out_n)
  );

endmodule
