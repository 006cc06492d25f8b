# IHP reference synthesis: clocks only, the layout constraints are sky130's
create_clock -name core_clk -period 13.333 [get_ports core_clk]
create_clock -name apb_pclk -period 25.0 [get_ports apb_pclk]
