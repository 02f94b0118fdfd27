# Writes one line per placed instance (unit, box in database units, name) for scripts/layout_picture.py.
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set units {}

# UNITS BY NAME
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  if {[$master isBlock]} {
    dict set units $inst macro
  } elseif {[regexp {^(u_[A-Za-z0-9_]+)[./]} [$inst getName] -> unit]} {
    dict set units $inst $unit
  }
}

# CLOCK TREES
# A cell of a clock tree takes the unit of every register and macro that it clocks (a macro counts for
# its wrapper), or "clock" when they belong to more than one unit. The trees are walked from the clock ports through buffers,
# inverters and gates.
proc clock_output {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
    return [$inst findITerm Y]
  }
  if {[string match ICG* $master]} {
    return [$inst findITerm GCLK]
  }
  return NULL
}

# Units of the sinks below a clock net, and every tree cell on the way with its own set of units.
proc clock_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set output [clock_output $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      if {[[$inst getMaster] isBlock] && [regexp {^(u_[A-Za-z0-9_]+)[./]} [$inst getName] -> unit]} {
        dict set found $unit 1
      } elseif {[dict exists $::units $inst]} {
        dict set found [dict get $::units $inst] 1
      }
      continue
    }
    set below [clock_sinks [$output getNet]]
    dict set ::tree_units $inst [dict keys $below]
    set found [dict merge $found $below]
  }
  return $found
}

set tree_units {}
foreach port {core_clk ahb_hclk} {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    clock_sinks [$bterm getNet]
  }
}
dict for {inst found} $tree_units {
  if {[dict exists $units $inst]} continue
  dict set units $inst [expr {[llength $found] == 1 ? [lindex $found 0] : "clock"}]
}

# LOGIC BY ITS NEIGHBOURS
# Buffers, hold and repair cells, ties and the flattened logic take the unit that most of the cells
# they drive have, or else that of their drivers. Each round labels the cells next to labelled ones.
# Clock nets and the supplies carry no vote.
proc neighbour_units {inst side} {
  set votes {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND CLOCK}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {($side eq "loads") != [$iterm isOutputSignal]} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $::units $neighbour]} continue
      set unit [dict get $::units $neighbour]
      if {$unit in {macro clock}} continue
      dict incr votes $unit
    }
  }
  return $votes
}

proc winner {votes} {
  return [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
}

set open {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER} || [dict exists $units $inst]} continue
  lappend open $inst
}
set round 0
while {[llength $open]} {
  set labelled {}
  set still_open {}
  foreach inst $open {
    set votes [neighbour_units $inst loads]
    if {![dict size $votes]} {
      set votes [neighbour_units $inst drivers]
    }
    if {[dict size $votes]} {
      lappend labelled $inst [winner $votes]
    } else {
      lappend still_open $inst
    }
  }
  incr round
  puts "round $round: [expr {[llength $labelled] / 2}] cells labelled, [llength $still_open] open"
  if {![llength $labelled]} break
  dict for {inst unit} $labelled {
    dict set units $inst $unit
  }
  set open $still_open
}
foreach inst $open {
  dict set units $inst other
}
puts "[llength $open] cells without a labelled neighbour drawn as other"

# BOXES
set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out "other [$die xMin] [$die yMin] [$die xMin] [$die yMin] die"
puts $out "other [$die xMax] [$die yMax] [$die xMax] [$die yMax] die"
dict for {inst unit} $units {
  set box [$inst getBBox]
  puts $out "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]"
}
close $out
