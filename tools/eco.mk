# The layout tool's own options for the timing ECO rounds

# -few_cells keeps setup repair to steps that change a few cells at a time,
# each of them timed, so a round touches as few instances as it can.
# -skip_cell_moves keeps the repair from moving cells that it did not change,
# since only new and resized cells may be legalized.
ECO_REPAIR_OPTIONS := -few_cells -skip_cell_moves

# The base's database keeps tools/sizing.tcl's setting, under which setup
# repair would also trade slack for area. A round changes only what its
# repair needs, so the setting is turned off at its start.
ECO_SIZING := set_opt_config -spend_slack 0

# Equivalence of a round's netlist with the base netlist:
# $(call prove_netlists_equal,BASE,ROUND,WORK)
prove_netlists_equal = bash tools/eco_equivalence.sh $(1) $(2) $(3)
