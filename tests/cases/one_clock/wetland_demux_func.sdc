# Clock check case without the fabric clock

create_clock -name core_clk -period 6.667 [get_ports core_clk]
