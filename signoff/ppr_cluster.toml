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

# These descriptor bits are constant inside the tile, so the tile's timing
# view gives them no clock arc and they look asynchronous here. The top
# registers them like the rest of their fields.
[[crossing]]
scheme = "static"
from = ["u_tile*.desc_data[20]", "u_tile*.desc_data[27]", "u_tile*.desc_data[34]", "u_tile*.desc_data[40]", "u_tile*.desc_data[41]"]
reason = "constant in the tile: bit 0 of start1, start2, l3_start and l4_start, since header starts are even, and bit 6 of l3_start, since at OFFSETS = 24 no L3 header starts past byte 46"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the RTL connects the tiles' part of each chain; the top's own flops join the chains after placement, between the tile and scan_out, which the RTL ties low"

[[allow]]
what = "constant_output"
names = ["desc*_data[48]", "desc*_data[49]", "desc*_data[50]", "desc*_data[51]", "desc*_data[52]", "desc*_data[53]", "desc*_data[54]", "desc*_data[55]", "desc*_data[56]", "desc*_data[57]", "desc*_data[58]", "desc*_data[59]", "desc*_data[60]", "desc*_data[61]", "desc*_data[62]", "desc*_data[63]", "desc*_data[64]", "desc*_data[65]", "desc*_data[66]", "desc*_data[67]", "desc*_data[68]", "desc*_data[69]", "desc*_data[70]", "desc*_data[71]", "desc*_data[72]", "desc*_data[73]", "desc*_data[74]", "desc*_data[75]", "desc*_data[76]", "desc*_data[77]", "desc*_data[78]", "desc*_data[79]", "desc*_data[80]", "desc*_data[81]", "desc*_data[82]", "desc*_data[83]", "desc*_data[84]", "desc*_data[85]", "desc*_data[86]", "desc*_data[87]", "desc*_data[88]", "desc*_data[89]", "desc*_data[90]", "desc*_data[91]", "desc*_data[92]", "desc*_data[93]", "desc*_data[94]", "desc*_data[95]"]
reason = "reserved descriptor bits, zero by the interface specification; the top drives them as constant zero"

# Peak power: the sustained workload, over its traffic window.
[power]
workload = "+test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
# Each tile draws its own sign-off run's power (run 014: 23.76 mW at TT on
# this workload). Left to the default, the top's run gave the tiles no
# current at all (macro power 0 mW in run 011).
macro_mw.ppr_tile = 23.76
