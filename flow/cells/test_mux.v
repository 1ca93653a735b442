// Wrapper test multiplexer cell map

module \$_MUX_ (
  input  A,
  input  B,
  input  S,
  output Y
);

  wire select_n;

  INVx1_ASAP7_75t_L u_invert (
    .A(S),
    .Y(select_n)
  );

  AO22x1_ASAP7_75t_L u_mux (
    .A1(A),
    .A2(select_n),
    .B1(B),
    .B2(S),
    .Y(Y)
  );

endmodule
