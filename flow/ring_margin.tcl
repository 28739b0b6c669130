# Ring margin
# The 20 um between the core and the die edge carries the power ring and the
# pins' stubs, which cross it. Routing obstructions close it on the layers
# that run along each edge, so that no signal net runs in the margin. Route-13
# only cut the global router's capacity there, and 122 wires still ran in the
# margin, one of them 520 um along the south edge under a pre-trigger bank.
set ring_block [ord::get_db_block]
set ring_tech [ord::get_db_tech]
set ring_die [$ring_block getDieArea]
set ring_core [$ring_block getCoreArea]

foreach {box layers} [list \
  [list [$ring_die xMin] [$ring_die yMin] [$ring_core xMin] [$ring_die yMax]] {Metal2 Metal4} \
  [list [$ring_core xMax] [$ring_die yMin] [$ring_die xMax] [$ring_die yMax]] {Metal2 Metal4} \
  [list [$ring_die xMin] [$ring_die yMin] [$ring_die xMax] [$ring_core yMin]] {Metal1 Metal3 Metal5} \
  [list [$ring_die xMin] [$ring_core yMax] [$ring_die xMax] [$ring_die yMax]] {Metal1 Metal3 Metal5}] {
  foreach layer $layers {
    odb::dbObstruction_create $ring_block [$ring_tech findLayer $layer] {*}$box
  }
}
