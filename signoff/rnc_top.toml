include = "signoff/rnc_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/rnc_top/synth.v"
def = "build/rnc_top/final.def"
gds = "build/rnc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rnc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rnc_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "abus_phy"
lef = "views/abus_phy.lef"
lib = { slow = "views/abus_phy_slow.lib", typical = "views/abus_phy_typ.lib", fast = "views/abus_phy_fast.lib" }
model = ["views/abus_phy.sv"]

[[macro]]
name = "rnc_partition"
lef = "build/rnc_partition/rnc_partition.lef"
gds = "build/rnc_partition/final.gds"
lib = { slow = "build/rnc_partition/rnc_partition_slow.lib", typical = "build/rnc_partition/rnc_partition_typ.lib", fast = "build/rnc_partition/rnc_partition_fast.lib" }

[[timing.analog_port]]
name = ["line_p", "line_n"]
reason = "the two-wire audio bus line pins go straight to the PHY's line pins and carry no digital timing"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a reset synchronizer in each domain"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout after synthesis"

# The extra rules of the kit's deck are left out, as a release leaves them out on a design of over
# 10,000 cells, since they take over an hour on this die
[decks]
extra_rules = false
