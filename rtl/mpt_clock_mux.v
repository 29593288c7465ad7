module mpt_clock_mux (
  input  wire clock_a,
  input  wire clock_b,
  input  wire select,
  output wire clock_out
);

  wire select_n;

  // the kit has no mux cell, so an and-or gate passes clock_b when select is high
  INVx1_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1 (clock_a),
    .A2 (select_n),
    .B1 (clock_b),
    .B2 (select),
    .Y  (clock_out)
  );

endmodule
