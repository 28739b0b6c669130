# Ring margin
# The 20 um between the core and the die edge carries the power ring and the
# pins' stubs, which cross it. Global routing gets no capacity there on the
# layers that run along each edge, so that no signal net runs in the margin.
set ring_block [ord::get_db_block]
set ring_die [$ring_block getDieArea]
set ring_core [$ring_block getCoreArea]
set die_west [ord::dbu_to_microns [$ring_die xMin]]
set die_south [ord::dbu_to_microns [$ring_die yMin]]
set die_east [ord::dbu_to_microns [$ring_die xMax]]
set die_north [ord::dbu_to_microns [$ring_die yMax]]
set core_west [ord::dbu_to_microns [$ring_core xMin]]
set core_south [ord::dbu_to_microns [$ring_core yMin]]
set core_east [ord::dbu_to_microns [$ring_core xMax]]
set core_north [ord::dbu_to_microns [$ring_core yMax]]

foreach {region layers} [list \
  [list $die_west $die_south $core_west $die_north] {Metal2 Metal4} \
  [list $core_east $die_south $die_east $die_north] {Metal2 Metal4} \
  [list $die_west $die_south $die_east $core_south] {Metal1 Metal3 Metal5} \
  [list $die_west $core_north $die_east $die_north] {Metal1 Metal3 Metal5}] {
  foreach layer $layers {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
  }
}
