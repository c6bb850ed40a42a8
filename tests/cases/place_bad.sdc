# Deliberately broken constraints: a name that matches nothing, no input delays and no reg_clk
create_clock -name clk -period 943 [get_ports clk]
set_false_path -to [get_pins u_missing.flop/D]
