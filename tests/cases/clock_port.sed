/^    - clk ( PIN clk )/s/^    - clk /    - clk_moved /
