/^    - clk ( PIN clk )/s/ ( clkbuf_0_clk A )//
/^    - clknet_0_clk /s/ ( clkbuf_0_clk Y )/& ( clkbuf_0_clk A )/
