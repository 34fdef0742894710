# A clock and one exception on a port that does not exist
create_clock -name core_clk -period 7.299 [get_ports core_clk]
set_false_path -from [get_ports no_such_port]
