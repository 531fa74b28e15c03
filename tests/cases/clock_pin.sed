/^    - clk ( PIN clk )/s/( clkbuf_0_clk A )/( clkbuf_0_clk CLK )/
