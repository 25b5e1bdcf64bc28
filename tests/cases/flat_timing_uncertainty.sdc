# Cluster constraints with a setup uncertainty longer than the period
source constraints/ppr_cluster.sdc
set_clock_uncertainty -setup 900 [get_clocks clk]
