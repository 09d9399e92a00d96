module fam_clock_mux (
  input  logic select,
  input  logic clock0,
  input  logic clock1,
  output logic clock
);

  logic select_inverted;

  // select is static in every mode, so a plain and-or mux with no glitch protection is enough
  INVx1_ASAP7_75t_R u_invert (
    .A(select),
    .Y(select_inverted)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1(clock1),
    .A2(select),
    .B1(clock0),
    .B2(select_inverted),
    .Y(clock)
  );

endmodule
