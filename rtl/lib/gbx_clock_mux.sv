// select = 0 passes clk_func, select = 1 passes clk_test; select is static
// while either clock runs
module gbx_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  INVx2_ASAP7_75t_R u_select_inv (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(clk_func),
    .A2(select_n),
    .B1(clk_test),
    .B2(select),
    .Y (clk_out)
  );

endmodule
