// LVT clock gate for simulation: the kit's Verilog covers the RVT cells only, and the two
// differ in timing alone
module ICGx1_ASAP7_75t_L (
  input  ENA,
  input  SE,
  input  CLK,
  output GCLK
);

  ICGx1_ASAP7_75t_R u_cell (
    .ENA (ENA),
    .SE  (SE),
    .CLK (CLK),
    .GCLK(GCLK)
  );

endmodule
