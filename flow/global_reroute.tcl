# Whole global route after the repairs
# Incremental routing behind the repairs left 25 tracks over at the south-east
# corner of the hop table. A whole route spreads them again, and detailed
# routing reads its guides from the database.
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_rerouted.rpt
