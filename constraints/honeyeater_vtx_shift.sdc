# honeyeater_vtx scan shift mode

# Shift clocks, 100 MHz on both clock ports
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Hold scan_en high because every flop shifts in this mode
set_case_analysis 1 [get_ports scan_en]

# Scan budget: 4,500 ps of the 10,000 ps shift period lie outside the
# top, as for the APB ports on the same edge, and the top keeps 5,500 ps
# for its spine wiring (2,500 ps) and the engines' own part behind it
set scan_budget 4500

source constraints/honeyeater_vtx_ports.sdc
