source constraints/func.sdc
set_input_delay 100 -clock clk_link [get_ports phy_rx_enable]
set_clock_uncertainty -setup 400 [get_clocks clk_link]
