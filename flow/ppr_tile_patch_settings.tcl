# Tile settings of the ECO, the patch and the finish stages. The tile
# keeps them in flow/ppr_tile_settings.tcl, with which it was built and
# signed off (run 014), since moving them would change the key of every
# tile stage; this file is read by those stages at both levels
# (flow/ppr_cluster_patch_settings.tcl holds the top's).

# The tile's patch makes no setup repair, as in its signed-off runs (the
# top's does, flow/ppr_cluster_patch_settings.tcl); its clock has no
# branches to shorten.
set patch_setup_repair 0
set patch_clock_shorten 0
