# Yapok-FHT two-carrier derivative sign-off at 140 MHz
include = "signoff/yapok_fht_dual.limits.toml"
design = "design_dual.json"
# The decks and the power run take longer than the defaults allow on a die of
# 2.2 x 1.4 mm.
patience = 3

[files]
synth = "build/yapok_fht_dual/synth/yapok_fht_dual.v"
def = "build/yapok_fht_dual/flow/results/ihp-sg13g2/yapok_fht_dual/base/6_final.def"
gds = "build/yapok_fht_dual/flow/results/ihp-sg13g2/yapok_fht_dual/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement; the RTL only declares the ports"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_reg_port.request_level", "u_core.u_reg_port.acknowledge_level"]
reason = "request and acknowledge levels of the register port handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_port.held_write", "u_core.u_reg_port.held_address", "u_core.u_reg_port.held_wdata"]
reason = "held from the accepted request until its acknowledge, and read in core_clk only after the synchronized request level"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_port.read_data"]
reason = "loaded before the acknowledge level rises, and captured in reg_clk only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the reset synchronizer of its own domain"

[[crossing]]
scheme = "reset"
from = ["u_core.u_core_reset_sync.sync_q"]
modes = ["func"]
reason = "the core reset holds the register port's acknowledge while the core is in reset; it enters reg_clk through a reset synchronizer of its own (u_core.u_reg_port.u_core_running_sync)"

[power]
workload = "test=workload"
