# Scan flop swap

# The kit's scan commands fail once the power grid exists, so every flop is
# swapped for its scan twin here, before the grid, by this database script.
# SCD stays open until the chains are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# scan_en net
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Flops to swap
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_twin $master]} {
    lappend flops $inst
  } elseif {[string match sg13g2_df* $master]} {
    error "no scan twin for $master ([$inst getName])"
  }
}

# Swap, keeping name and nets
foreach flop $flops {
  set name [$flop getName]
  set twin [$db findMaster [dict get $scan_twin [[$flop getMaster] getName]]]
  set scan_flop [odb::dbInst_create $block $twin "${name}_scan"]
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $flop
  $scan_flop rename $name
}

puts "scan: [llength $flops] flops swapped for their scan twins"

# Sizing settings for the later steps
source $::env(SIZING_TCL)
