# vtx_engine scan shift mode

# Shift clock, 100 MHz on the core clock port
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en high because every flop shifts in this mode
set_case_analysis 1 [get_ports scan_en]

# Scan budget: 4,500 ps of the 10,000 ps shift period lie beyond the
# top's scan ports and 2,500 ps in the top's spine wiring to the farthest
# engine, so 7,000 ps are outside the engine and just under 3,000 ps
# inside
set scan_budget 7000

source constraints/vtx_engine_ports.sdc
