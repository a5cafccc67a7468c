create_clock -name clk -period 1000.0000 [get_ports {clk}]
create_clock -name axi_clk -period 2000.0000 [get_ports {axi_clk}]
