s/^create_clock -name clk -period 1000 /create_clock -name clk -period 500 /
