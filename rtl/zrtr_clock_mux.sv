module zrtr_clock_mux (
  input  logic clk_core,
  input  logic clk_scan,
  input  logic test_mode,
  output logic clk_root
);

  sg13g2_mux2_2 u_cell (
    .A0(clk_core),
    .A1(clk_scan),
    .S(test_mode),
    .X(clk_root)
  );

endmodule
