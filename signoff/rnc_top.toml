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
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram_models.sv"]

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

# The raw core reset also enters each partition, whose own reset synchronizer releases it there;
# the partition's sign-off checks that synchronizer
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_part0.core_rst_n", "u_part1.core_rst_n", "u_part2.core_rst_n", "u_part3.core_rst_n"]
modes = ["func"]
reason = "the raw core reset enters each partition, and the partition's own reset synchronizer releases it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a reset synchronizer in each domain"

# The core reset reaches the APB side as a level, never at a reset pin
[[crossing]]
scheme = "synchroniser"
from = ["u_core_rst_sync.stage2"]
modes = ["func"]
reason = "the synchronized core reset enters the APB domain only through the two-flop synchronizer u_sync_core_down, whose output alone feeds apb_regs and cdc, so its assertion and its release reach every APB-side flop in the same cycle"

# Register access handshake between the two clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.req", "u_cdc.ack", "u_cdc.core_idle"]
reason = "the request, acknowledge and idle levels of the register access, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.req_write", "u_cdc.req_addr", "u_cdc.req_wdata", "u_cdc.req_tag"]
reason = "the request's payload stays still from the request until the access ends, and the core side captures it once it sees the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.acc_rdata_held", "u_cdc.acc_err_held", "u_cdc.ack_tag"]
reason = "the answer's data, error and tag stay still while the acknowledge is high, and the APB side takes them once it sees the synchronized acknowledge"

# APB byte addresses
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word, so the APB address bits 1:0 are ignored, as the interface specifies"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_part*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout after synthesis; the top's chains drive the partitions' scan inputs, which the RTL ties low and which the partitions read only while scan_en is high"

# The extra rules of the kit's deck are left out, as a release leaves them out on a design of over
# 10,000 cells, since they take over an hour on this die
[decks]
extra_rules = false
