/^    - clkbuf_0_clk /s/^\(    - clkbuf_0_clk\) [A-Za-z0-9_]*/\1 BUFx9_ASAP7_75t_R/
