# Cluster constraints with a slew limit below any edge
source constraints/ppr_cluster.sdc
set_max_transition 1 [current_design]
