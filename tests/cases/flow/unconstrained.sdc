# Clock alone: every port path is left unconstrained
create_clock -name core_clk -period 7.299 [get_ports core_clk]
