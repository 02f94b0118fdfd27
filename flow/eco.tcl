source flow/common.tcl
source flow/checks.tcl
source flow/clock_balance.tcl
source flow/stage.tcl

read_db $build/7_route.odb
read_libraries $::env(CTS_CORNERS)
set_parasitics
set_propagated_clock [all_clocks]
foreach corner $::env(CTS_CORNERS) {
  read_spef -corner $corner $build/7_route.spef
}
set ::clock_tree_built 1
read_flow_constraints
set block [ord::get_db_block]
set report [open $reports/eco.txt w]
set started [clock seconds]
proc elapsed {step} {
  puts "ECO $step done at [expr {[clock seconds] - $::started}] s"
  puts $::report "$step done at [expr {[clock seconds] - $::started}] s"
}
report_clock_balance $report $::env(CTS_CORNERS)
report_figures $report "routed, extracted"

# BEFORE
# Cells, masters, places and nets before the edits, so that only what changed is placed and routed again.
set before {}
foreach inst [$block getInsts] {
  set nets [lmap iterm [$inst getITerms] {
    expr {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND} ? [continue] : [[$iterm getNet] getName]}
  }]
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}
# BRANCH BALANCE
# The tree was balanced on estimated clock wires, and the routed branches of the first full pass spread
# 59 ps from the mean at SS against 45 ps before routing. One round moves each branch by whole buffers
# on the extracted delays. The incremental router can not follow a removed buffer (GRT-0703), so the
# removals come before it starts and the insertions after.
set moves [branch_moves]
set moved [apply_moves $moves -1]
remove_fillers
global_route -start_incremental
incr moved [apply_moves $moves 1]
puts $report "branch balance moved $moved buffers"
elapsed {branch balance}

# CLOCK SLEW
# Sign-off holds clock pins to 60 ps at TT, and the first full pass had 123 over, up to 170 ps, on
# long wires where SS and TT slews differ little.
puts $report "clock slew repair added [repair_clock_slew $::env(ECO_CLOCK_SLEW)] buffers"
report_clock_balance $report $::env(CTS_CORNERS)

# REPAIR
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
# Buffer removal, pin swaps and cloning would change nets of cells that are not rerouted, so they are
# left out.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -skip_pin_swap \
  -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
elapsed {repair}

# CHANGES
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
  }
}
set removed [lmap name [dict keys $before] { expr {[$block findInst $name] eq "NULL" ? $name : [continue]} }]
puts $report "repair changed [dict size $changed] cells and removed [llength $removed]"

# Unchanged cells are locked while the new and resized ones are legalized, and every net of a new,
# resized or moved cell, or of a removed one, loses its wires and is routed again.
if {[dict size $changed] || [llength $removed]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $changed $name] || [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
          dict set nets [[$iterm getNet] getName] 1
        }
      }
    }
  }
  foreach name $removed {
    foreach net [lindex [dict get $before $name] 2] {
      dict set nets $net 1
    }
  }
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts $report "[dict size $nets] nets routed again"
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  set violations 0
  if {[file exists $reports/eco_drc.rpt]} {
    set file [open $reports/eco_drc.rpt]
    set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $file]]]
    close $file
  }
  puts $report "detailed route violations $violations"
  elapsed {routing}
  # As after detailed route, violations are reported and the run goes on to the sign-off.
  if {$violations} {
    puts "WARNING: $violations violations after the ECO route, see $reports/eco_drc.rpt"
  }
} else {
  global_route -end_incremental
}

global_connect
check_supplies
write_db $build/8_eco.odb
close $report
