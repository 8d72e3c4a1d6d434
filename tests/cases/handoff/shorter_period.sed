# Shorten the core clock period by 0.1 ns
s/^create_clock -name clk -period 9\.708000 /create_clock -name clk -period 9.608000 /
