# Tile settings of the ECO, the patch and the finish stages. The tile
# keeps them in flow/ppr_tile_settings.tcl, with which it was built and
# signed off (run 014), since moving them would change the key of every
# tile stage; this file is read by those stages at both levels
# (flow/ppr_cluster_patch_settings.tcl holds the top's).
