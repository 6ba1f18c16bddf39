# Warp engine, synthesis (times in ps)
# Synthesis maps for the 1.0 GHz clock, as in every release so far. The
# modes' constraints are read from the floorplan on.
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
