s/^clock clk_core mean [-0-9.]* reference \([^ ]*\) early [-0-9.]* late [-0-9.]*$/clock clk_core mean 400.00 reference \1 early 380.00 late 420.00/
