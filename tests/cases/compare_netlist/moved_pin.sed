0,/\.RESET_B(rst_n)/s/\.RESET_B(rst_n)/.RESET_B(presetn)/
