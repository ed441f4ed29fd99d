# scan chains of the slice: chain number and the clock it shifts on
set chains {
  {0 clk}
  {1 clk}
  {2 clk}
  {3 clk}
}
