# Bise-ERU cfg_clk window at the pins (ps)

# cfg_clk may reach its pin up to 20 ps before or after mc_clk reaches its own.
# The window is added to each clock's own uncertainty on the paths between the
# two, in both directions and for both checks: a late cfg_clk shortens
# cfg_clk to mc_clk setup and mc_clk to cfg_clk hold, an early one the other
# two. An inter-clock uncertainty replaces the clock's own on those paths
# alone, so paths inside cfg_clk keep theirs.
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks mc_clk] -setup 57.5
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks mc_clk] -hold 28
set_clock_uncertainty -from [get_clocks mc_clk] -to [get_clocks cfg_clk] -setup 95
set_clock_uncertainty -from [get_clocks mc_clk] -to [get_clocks cfg_clk] -hold 28
