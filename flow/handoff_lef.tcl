# Abstract of the block
# Every layer that the block uses is blocked over the whole die, so the chip
# can route over it only on TopMetal2. The supply pins are the TopMetal1 straps.
read_db $::env(HANDOFF_ODB)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)
