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
from = ["u_core.u_reg_port.request_level", "u_core.u_reg_port.acknowledge_level", "u_core.u_reg_port.executing"]
reason = "request and acknowledge levels of the register port handshake and the core's executing flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_port.held_write", "u_core.u_reg_port.held_address", "u_core.u_reg_port.held_wdata"]
reason = "held from the accepted request until the core has finished it, also when a register port reset aborts it (the port takes no request while the synchronized executing flag is set), and read in core_clk from the synchronized request level until the access finishes"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_port.read_data"]
reason = "loaded when an access finishes, before its acknowledge level rises, and not again until the next accepted request executes; captured in reg_clk only after the synchronized acknowledge"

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

# Feed points where the chip's TopMetal2 straps cross the block's TopMetal1
# straps, printed by flow/power_sources.tcl (make power-sources
# LEVEL=yapok_fht_dual) from the frozen floorplan.
[power]
workload = "test=workload"
sources.VDD = [
  ["TopMetal1", 71.560, 94.500],
  ["TopMetal1", 147.160, 94.500],
  ["TopMetal1", 222.760, 94.500],
  ["TopMetal1", 298.360, 94.500],
  ["TopMetal1", 373.960, 94.500],
  ["TopMetal1", 449.560, 94.500],
  ["TopMetal1", 525.160, 94.500],
  ["TopMetal1", 600.760, 94.500],
  ["TopMetal1", 676.360, 94.500],
  ["TopMetal1", 751.960, 94.500],
  ["TopMetal1", 827.560, 94.500],
  ["TopMetal1", 903.160, 94.500],
  ["TopMetal1", 978.760, 94.500],
  ["TopMetal1", 1054.360, 94.500],
  ["TopMetal1", 1129.960, 94.500],
  ["TopMetal1", 1205.560, 94.500],
  ["TopMetal1", 1281.160, 94.500],
  ["TopMetal1", 1356.760, 94.500],
  ["TopMetal1", 1432.360, 94.500],
  ["TopMetal1", 1507.960, 94.500],
  ["TopMetal1", 1583.560, 94.500],
  ["TopMetal1", 1659.160, 94.500],
  ["TopMetal1", 1734.760, 94.500],
  ["TopMetal1", 1810.360, 94.500],
  ["TopMetal1", 1885.960, 94.500],
  ["TopMetal1", 1961.560, 94.500],
  ["TopMetal1", 2037.160, 94.500],
  ["TopMetal1", 2112.760, 94.500],
  ["TopMetal1", 71.560, 396.900],
  ["TopMetal1", 147.160, 396.900],
  ["TopMetal1", 222.760, 396.900],
  ["TopMetal1", 298.360, 396.900],
  ["TopMetal1", 373.960, 396.900],
  ["TopMetal1", 449.560, 396.900],
  ["TopMetal1", 525.160, 396.900],
  ["TopMetal1", 600.760, 396.900],
  ["TopMetal1", 676.360, 396.900],
  ["TopMetal1", 751.960, 396.900],
  ["TopMetal1", 827.560, 396.900],
  ["TopMetal1", 903.160, 396.900],
  ["TopMetal1", 978.760, 396.900],
  ["TopMetal1", 1054.360, 396.900],
  ["TopMetal1", 1129.960, 396.900],
  ["TopMetal1", 1205.560, 396.900],
  ["TopMetal1", 1281.160, 396.900],
  ["TopMetal1", 1356.760, 396.900],
  ["TopMetal1", 1432.360, 396.900],
  ["TopMetal1", 1507.960, 396.900],
  ["TopMetal1", 1583.560, 396.900],
  ["TopMetal1", 1659.160, 396.900],
  ["TopMetal1", 1734.760, 396.900],
  ["TopMetal1", 1810.360, 396.900],
  ["TopMetal1", 1885.960, 396.900],
  ["TopMetal1", 1961.560, 396.900],
  ["TopMetal1", 2037.160, 396.900],
  ["TopMetal1", 2112.760, 396.900],
  ["TopMetal1", 71.560, 699.300],
  ["TopMetal1", 147.160, 699.300],
  ["TopMetal1", 222.760, 699.300],
  ["TopMetal1", 298.360, 699.300],
  ["TopMetal1", 373.960, 699.300],
  ["TopMetal1", 449.560, 699.300],
  ["TopMetal1", 525.160, 699.300],
  ["TopMetal1", 600.760, 699.300],
  ["TopMetal1", 676.360, 699.300],
  ["TopMetal1", 751.960, 699.300],
  ["TopMetal1", 827.560, 699.300],
  ["TopMetal1", 903.160, 699.300],
  ["TopMetal1", 978.760, 699.300],
  ["TopMetal1", 1054.360, 699.300],
  ["TopMetal1", 1129.960, 699.300],
  ["TopMetal1", 1205.560, 699.300],
  ["TopMetal1", 1281.160, 699.300],
  ["TopMetal1", 1356.760, 699.300],
  ["TopMetal1", 1432.360, 699.300],
  ["TopMetal1", 1507.960, 699.300],
  ["TopMetal1", 1583.560, 699.300],
  ["TopMetal1", 1659.160, 699.300],
  ["TopMetal1", 1734.760, 699.300],
  ["TopMetal1", 1810.360, 699.300],
  ["TopMetal1", 1885.960, 699.300],
  ["TopMetal1", 1961.560, 699.300],
  ["TopMetal1", 2037.160, 699.300],
  ["TopMetal1", 2112.760, 699.300],
  ["TopMetal1", 71.560, 1001.700],
  ["TopMetal1", 147.160, 1001.700],
  ["TopMetal1", 222.760, 1001.700],
  ["TopMetal1", 298.360, 1001.700],
  ["TopMetal1", 373.960, 1001.700],
  ["TopMetal1", 449.560, 1001.700],
  ["TopMetal1", 525.160, 1001.700],
  ["TopMetal1", 600.760, 1001.700],
  ["TopMetal1", 676.360, 1001.700],
  ["TopMetal1", 751.960, 1001.700],
  ["TopMetal1", 827.560, 1001.700],
  ["TopMetal1", 903.160, 1001.700],
  ["TopMetal1", 978.760, 1001.700],
  ["TopMetal1", 1054.360, 1001.700],
  ["TopMetal1", 1129.960, 1001.700],
  ["TopMetal1", 1205.560, 1001.700],
  ["TopMetal1", 1281.160, 1001.700],
  ["TopMetal1", 1356.760, 1001.700],
  ["TopMetal1", 1432.360, 1001.700],
  ["TopMetal1", 1507.960, 1001.700],
  ["TopMetal1", 1583.560, 1001.700],
  ["TopMetal1", 1659.160, 1001.700],
  ["TopMetal1", 1734.760, 1001.700],
  ["TopMetal1", 1810.360, 1001.700],
  ["TopMetal1", 1885.960, 1001.700],
  ["TopMetal1", 1961.560, 1001.700],
  ["TopMetal1", 2037.160, 1001.700],
  ["TopMetal1", 2112.760, 1001.700],
  ["TopMetal1", 71.560, 1304.100],
  ["TopMetal1", 147.160, 1304.100],
  ["TopMetal1", 222.760, 1304.100],
  ["TopMetal1", 298.360, 1304.100],
  ["TopMetal1", 373.960, 1304.100],
  ["TopMetal1", 449.560, 1304.100],
  ["TopMetal1", 525.160, 1304.100],
  ["TopMetal1", 600.760, 1304.100],
  ["TopMetal1", 676.360, 1304.100],
  ["TopMetal1", 751.960, 1304.100],
  ["TopMetal1", 827.560, 1304.100],
  ["TopMetal1", 903.160, 1304.100],
  ["TopMetal1", 978.760, 1304.100],
  ["TopMetal1", 1054.360, 1304.100],
  ["TopMetal1", 1129.960, 1304.100],
  ["TopMetal1", 1205.560, 1304.100],
  ["TopMetal1", 1281.160, 1304.100],
  ["TopMetal1", 1356.760, 1304.100],
  ["TopMetal1", 1432.360, 1304.100],
  ["TopMetal1", 1507.960, 1304.100],
  ["TopMetal1", 1583.560, 1304.100],
  ["TopMetal1", 1659.160, 1304.100],
  ["TopMetal1", 1734.760, 1304.100],
  ["TopMetal1", 1810.360, 1304.100],
  ["TopMetal1", 1885.960, 1304.100],
  ["TopMetal1", 1961.560, 1304.100],
  ["TopMetal1", 2037.160, 1304.100],
  ["TopMetal1", 2112.760, 1304.100],
]
sources.VSS = [
  ["TopMetal1", 33.760, 245.700],
  ["TopMetal1", 109.360, 245.700],
  ["TopMetal1", 184.960, 245.700],
  ["TopMetal1", 260.560, 245.700],
  ["TopMetal1", 336.160, 245.700],
  ["TopMetal1", 411.760, 245.700],
  ["TopMetal1", 487.360, 245.700],
  ["TopMetal1", 562.960, 245.700],
  ["TopMetal1", 638.560, 245.700],
  ["TopMetal1", 714.160, 245.700],
  ["TopMetal1", 789.760, 245.700],
  ["TopMetal1", 865.360, 245.700],
  ["TopMetal1", 940.960, 245.700],
  ["TopMetal1", 1016.560, 245.700],
  ["TopMetal1", 1092.160, 245.700],
  ["TopMetal1", 1167.760, 245.700],
  ["TopMetal1", 1243.360, 245.700],
  ["TopMetal1", 1318.960, 245.700],
  ["TopMetal1", 1394.560, 245.700],
  ["TopMetal1", 1470.160, 245.700],
  ["TopMetal1", 1545.760, 245.700],
  ["TopMetal1", 1621.360, 245.700],
  ["TopMetal1", 1696.960, 245.700],
  ["TopMetal1", 1772.560, 245.700],
  ["TopMetal1", 1848.160, 245.700],
  ["TopMetal1", 1923.760, 245.700],
  ["TopMetal1", 1999.360, 245.700],
  ["TopMetal1", 2074.960, 245.700],
  ["TopMetal1", 33.760, 548.100],
  ["TopMetal1", 109.360, 548.100],
  ["TopMetal1", 184.960, 548.100],
  ["TopMetal1", 260.560, 548.100],
  ["TopMetal1", 336.160, 548.100],
  ["TopMetal1", 411.760, 548.100],
  ["TopMetal1", 487.360, 548.100],
  ["TopMetal1", 562.960, 548.100],
  ["TopMetal1", 638.560, 548.100],
  ["TopMetal1", 714.160, 548.100],
  ["TopMetal1", 789.760, 548.100],
  ["TopMetal1", 865.360, 548.100],
  ["TopMetal1", 940.960, 548.100],
  ["TopMetal1", 1016.560, 548.100],
  ["TopMetal1", 1092.160, 548.100],
  ["TopMetal1", 1167.760, 548.100],
  ["TopMetal1", 1243.360, 548.100],
  ["TopMetal1", 1318.960, 548.100],
  ["TopMetal1", 1394.560, 548.100],
  ["TopMetal1", 1470.160, 548.100],
  ["TopMetal1", 1545.760, 548.100],
  ["TopMetal1", 1621.360, 548.100],
  ["TopMetal1", 1696.960, 548.100],
  ["TopMetal1", 1772.560, 548.100],
  ["TopMetal1", 1848.160, 548.100],
  ["TopMetal1", 1923.760, 548.100],
  ["TopMetal1", 1999.360, 548.100],
  ["TopMetal1", 2074.960, 548.100],
  ["TopMetal1", 33.760, 850.500],
  ["TopMetal1", 109.360, 850.500],
  ["TopMetal1", 184.960, 850.500],
  ["TopMetal1", 260.560, 850.500],
  ["TopMetal1", 336.160, 850.500],
  ["TopMetal1", 411.760, 850.500],
  ["TopMetal1", 487.360, 850.500],
  ["TopMetal1", 562.960, 850.500],
  ["TopMetal1", 638.560, 850.500],
  ["TopMetal1", 714.160, 850.500],
  ["TopMetal1", 789.760, 850.500],
  ["TopMetal1", 865.360, 850.500],
  ["TopMetal1", 940.960, 850.500],
  ["TopMetal1", 1016.560, 850.500],
  ["TopMetal1", 1092.160, 850.500],
  ["TopMetal1", 1167.760, 850.500],
  ["TopMetal1", 1243.360, 850.500],
  ["TopMetal1", 1318.960, 850.500],
  ["TopMetal1", 1394.560, 850.500],
  ["TopMetal1", 1470.160, 850.500],
  ["TopMetal1", 1545.760, 850.500],
  ["TopMetal1", 1621.360, 850.500],
  ["TopMetal1", 1696.960, 850.500],
  ["TopMetal1", 1772.560, 850.500],
  ["TopMetal1", 1848.160, 850.500],
  ["TopMetal1", 1923.760, 850.500],
  ["TopMetal1", 1999.360, 850.500],
  ["TopMetal1", 2074.960, 850.500],
  ["TopMetal1", 33.760, 1152.900],
  ["TopMetal1", 109.360, 1152.900],
  ["TopMetal1", 184.960, 1152.900],
  ["TopMetal1", 260.560, 1152.900],
  ["TopMetal1", 336.160, 1152.900],
  ["TopMetal1", 411.760, 1152.900],
  ["TopMetal1", 487.360, 1152.900],
  ["TopMetal1", 562.960, 1152.900],
  ["TopMetal1", 638.560, 1152.900],
  ["TopMetal1", 714.160, 1152.900],
  ["TopMetal1", 789.760, 1152.900],
  ["TopMetal1", 865.360, 1152.900],
  ["TopMetal1", 940.960, 1152.900],
  ["TopMetal1", 1016.560, 1152.900],
  ["TopMetal1", 1092.160, 1152.900],
  ["TopMetal1", 1167.760, 1152.900],
  ["TopMetal1", 1243.360, 1152.900],
  ["TopMetal1", 1318.960, 1152.900],
  ["TopMetal1", 1394.560, 1152.900],
  ["TopMetal1", 1470.160, 1152.900],
  ["TopMetal1", 1545.760, 1152.900],
  ["TopMetal1", 1621.360, 1152.900],
  ["TopMetal1", 1696.960, 1152.900],
  ["TopMetal1", 1772.560, 1152.900],
  ["TopMetal1", 1848.160, 1152.900],
  ["TopMetal1", 1923.760, 1152.900],
  ["TopMetal1", 1999.360, 1152.900],
  ["TopMetal1", 2074.960, 1152.900],
]
