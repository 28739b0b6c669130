# Design repair behind timing repair
# repair_timing's buffers get no design repair after them. In route-17 one of
# them, north of the hop table, drove A_DIN[61] on the table's south edge
# round the table's end, at 1.03 ns at the slow corner against the pin's
# 0.60 ns. Repair once more on the global route's wires, with the margins of
# global_route.tcl, and legalize the new cells.
estimate_parasitics -global_routing
repair_design -verbose -cap_margin 20 -slew_margin 60
detailed_placement
check_placement

# Whole global route after the repairs
# Incremental routing behind the repairs left 25 tracks over at the south-east
# corner of the hop table. A whole route spreads them again, and detailed
# routing reads its guides from the database.
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_rerouted.rpt
