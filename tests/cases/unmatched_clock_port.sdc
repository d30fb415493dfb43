create_clock -name mclk -period 1000 [get_ports mclk_in]
