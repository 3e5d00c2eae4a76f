module crg_test_mux (
  input  logic test_mode,
  input  logic test_value,
  input  logic functional_value,
  output logic value
);

  // A kit cell, so that synthesis keeps the choice whole: with test_mode low the test input then
  // reaches nothing, as the reset crossing check requires of the reset pins.
  sg13g2_mux2_1 u_cell (
    .A0(functional_value),
    .A1(test_value),
    .S (test_mode),
    .X (value)
  );

endmodule
