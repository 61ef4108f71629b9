module arith_top (
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [15:0] product,
  output logic [15:0] sum
);

  fwd_fmul u_fmul (
    .a(a),
    .b(b),
    .y(product)
  );

  fwd_fadd u_fadd (
    .a(a),
    .b(b),
    .y(sum)
  );

endmodule
