# Cluster constraints with an input budget on port 8, which does not exist
source constraints/ppr_cluster.sdc
set_input_delay {*}$outside -max 375 [get_ports ing8_data*]
