/^    - clknet_leaf_0_clk /s/ ( clkbuf_leaf_0_clk Y )//
/^    - clknet_leaf_1_clk /s/ ( clkbuf_leaf_1_clk Y )/& ( clkbuf_leaf_0_clk Y )/
