include = "signoff/rnc_partition.limits.toml"
design = "designs/rnc_partition.json"

[files]
synth = "build/rnc_partition/synth.v"
def = "build/rnc_partition/final.def"
gds = "build/rnc_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rnc_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rnc_partition.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram_models.sv"]

# The partition is tested where it stands in the top, so the bench also needs the top's
# history SRAM and the PHY model
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "abus_phy"
lef = "views/abus_phy.lef"
lib = { slow = "views/abus_phy_slow.lib", typical = "views/abus_phy_typ.lib", fast = "views/abus_phy_fast.lib" }
model = ["views/abus_phy.sv"]

# Port budgets: every port is registered next to its pin on both sides of the boundary
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

# The partition's own pins: reset values, release and init timing, the coefficient port and BIST status
[[extra_bench]]
top = "partition_tb"
files = ["tb/partition_boundary.sv", "tb/partition_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the raw core reset is asserted asynchronously and released through the partition's own reset synchronizer"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout after synthesis"

# The extra rules of the kit's deck are left out, as a release leaves them out on a design of over
# 10,000 cells, since they take over an hour on this die
[decks]
extra_rules = false
