# scan chains of the top's own registers: chain number and the clock it shifts on
# Chains 0 to 15 run through the slices, which the RTL already joins to the chain ports.
set chains {
  {16 clk}
  {17 clk}
  {18 clk}
  {19 apb_clk}
}
