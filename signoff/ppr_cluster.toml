include = ["signoff/ppr_cluster.limits.toml", "signoff/ppr_cluster.power.toml"]
design = "designs/ppr_cluster.json"

[files]
synth = "build/ppr_cluster/1_synth.v"
odb = "build/ppr_cluster/final.odb"
gds = "build/ppr_cluster/final.gds"

[[macro]]
name = "ppr_tile"
lef = "build/ppr_tile/ppr_tile.lef"
gds = "build/ppr_tile/final.gds"
lib = { slow = "build/ppr_tile/ppr_tile_SS.lib", typical = "build/ppr_tile/ppr_tile_TT.lib", fast = "build/ppr_tile/ppr_tile_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ppr_cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppr_cluster.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the cluster pin and passes a two-flop synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; the RTL ties scan_out low"

# Peak power: the sustained workload, over its traffic window.
[power]
workload = "+test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
