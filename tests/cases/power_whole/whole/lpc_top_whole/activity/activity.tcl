set "::so::activity(clk)" {1.152e+08 0.5}
set "::so::activity(rst_n)" {0 1}
