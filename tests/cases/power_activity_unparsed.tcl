set ::so::activity(u_k0.u_macro.clk) 2.39808e+09
