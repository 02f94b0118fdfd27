source scripts/reports/common.tcl

set corner $::env(CORNER)
set part $::env(CHECK_PART)
set figures_file $::env(CHECK_DIR)/block_$corner.tcl
file mkdir $::env(CHECK_DIR)

# A view that is right differs from the block only in its output tables, which load the port's driver
# with a lumped capacitance where the block also has the port net's wire. That is a few picoseconds at
# the port load, so anything over 5 ps is a view that does not describe this layout at this corner.
set tolerance 5.0

# The timing views are written with ideal drivers and without derates (write_timing_model sets them
# aside), so the block is timed the same way for the comparison. The figures with the constraints'
# derates are kept as well, to show what the top does not see in the views.
proc no_driving_cell {} {
  rename ::set_driving_cell {}
  proc ::set_driving_cell {args} {}
}

# The output load is noted as the constraints set it, for the views to be read at the same load.
proc note_load {} {
  rename ::set_load ::constraints_set_load
  proc ::set_load {args} {
    set ::output_load [lindex $args end-1]
    ::constraints_set_load {*}$args
  }
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

if {$part eq "block"} {
  report_open check-views.$corner.block
  no_driving_cell
  note_load
  read_design $corner
  read_mode func

  # A load set after the parasitics are read is timed wrongly until they are read again.
  read_spef $::env(REPORT_SPEF)
  set block [ord::get_db_block]

  # OUTLINE AND PINS
  set die [$block getDieArea]
  dict set figures die [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
  foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] {*}[lmap {value origin} \
          [list [$box xMin] [$die xMin] [$box yMin] [$die yMin] [$box xMax] [$die xMin] [$box yMax] [$die yMin]] {
            format %.3f [um [expr {$value - $origin}]] }]]
      }
    }
    dict set figures pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] $boxes]
  }

  # CLOCKS AND LOAD
  set clock_ports {}
  foreach clock [all_clocks] {
    set sources [lmap pin [get_property $clock sources] { get_full_name $pin }]
    dict set figures clocks [get_name $clock] [list [ps [get_property $clock period]] $sources]
    lappend clock_ports {*}$sources
  }
  if {![info exists output_load]} {
    verdict 0 "the constraints set no output load"
  }
  dict set figures load $output_load
  report "output load: $output_load fF"

  # PORT PATHS
  # Inputs as write_timing_model measures them: for each capturing clock the largest of the path from
  # the port plus setup minus the capture clock's latency, and of that latency minus the path plus hold.
  proc input_margins {port} {
    set margins {}
    foreach edge {rise fall} {
      foreach path_end [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 10 \
                          -endpoint_path_count 1] {
        if {[$path_end target_clk] eq "NULL"} continue
        set path [$path_end path]
        set delay [expr {[ps [$path arrival]] - [ps [[$path start_path] arrival]]}]
        set latency [ps [$path_end target_clk_delay]]
        set check [ps [$path_end margin]]
        if {[$path_end min_max] eq "max"} {
          set key setup_$edge
          set margin [expr {$delay - $latency + $check}]
        } else {
          set key hold_$edge
          set margin [expr {$latency - $delay + $check}]
        }
        set clock [get_name [$path_end target_clk]]
        if {![dict exists $margins $clock $key] || $margin > [dict get $margins $clock $key]} {
          dict set margins $clock $key $margin
        }
      }
    }
    return $margins
  }

  # Outputs: the latest and earliest arrival at the port after the launching edge, by launching clock.
  proc output_delays {port} {
    set delays {}
    foreach edge {rise fall} {
      foreach path_end [find_timing_paths -${edge}_to $port -path_delay min_max -group_path_count 10 \
                          -endpoint_path_count 4] {
        set clock [get_property $path_end startpoint_clock]
        if {$clock eq "" || $clock eq "NULL"} continue
        set delay [expr {[ps [$path_end data_arrival_time]] - [ps [$clock time rise]]}]
        set key [expr {[$path_end min_max] eq "max" ? "late" : "early"}]_$edge
        set name [get_name $clock]
        if {![dict exists $delays $name $key] ||
            ($key in {late_rise late_fall} ? $delay > [dict get $delays $name $key] : $delay < [dict get $delays $name $key])} {
          dict set delays $name $key $delay
        }
      }
    }
    return $delays
  }

  proc port_paths {clock_ports} {
    set paths {}
    foreach port [get_ports -filter "direction == input"] {
      set name [get_full_name $port]
      if {$name in $clock_ports} continue
      dict set paths inputs $name [input_margins $port]
    }
    foreach port [get_ports -filter "direction == output"] {
      dict set paths outputs [get_full_name $port] [output_delays $port]
    }
    return $paths
  }

  # REGISTER CLOCK LATENCY
  proc register_latency {} {
    set latency {}
    foreach clock [all_clocks] {
      set name [get_name $clock]
      tee -variable text -quiet [list report_clock_latency -clock $name]
      if {[regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+)\s+latency\n} $text -> min max]} {
        dict set latency $name [list min $min max $max]
      }
    }
    return $latency
  }

  dict set figures derated [port_paths $clock_ports]
  unset_timing_derate
  dict set figures nominal [port_paths $clock_ports]
  dict set figures latency [register_latency]

  set file [open $figures_file w]
  puts $file [list set figures $figures]
  close $file
  set inputs [dict size [dict get $figures nominal inputs]]
  set outputs [dict size [dict get $figures nominal outputs]]
  verdict 1 "$inputs inputs and $outputs outputs of the block timed at $corner, in $figures_file"
  # The block session ends here: the views are read in a fresh one.
  exit 0
}

# VIEWS AS THE TOP READS THEM
report_open check-views.$corner
set design $::env(DESIGN)
set views $::env(VIEWS)
set netlist $::env(NETLIST)
foreach file [list $views/$design.lef $views/${design}_$corner.lib $netlist $figures_file] {
  require_file $file
}
source $figures_file
read_lefs
read_lef $views/$design.lef
read_liberty $views/${design}_$corner.lib
report "views: $views/$design.lef, $views/${design}_$corner.lib"
report "netlist: $netlist"
set problems {}

# NETLIST PORTS
# Only the module header is read: the declarations end at the first net or instance.
set file [open $netlist]
set declarations {}
set state outside
while {[gets $file line] >= 0} {
  if {$state eq "outside"} {
    if {[regexp "^\\s*module\\s+$design\\M" $line]} {
      set state names
    }
  }
  if {$state eq "names"} {
    if {[string first ");" $line] >= 0} {
      set state declarations
    }
    continue
  }
  if {$state eq "declarations"} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction msb lsb name]} {
      lappend declarations $name $direction $msb $lsb
    } elseif {[string trim $line] ne ""} {
      break
    }
  }
}
close $file
set netlist_bits {}
set netlist_buses {}
foreach {name direction msb lsb} $declarations {
  if {$msb eq ""} {
    dict set netlist_bits $name $direction
    continue
  }
  dict set netlist_buses $name [list $msb $lsb]
  for {set index [expr {min($msb, $lsb)}]} {$index <= max($msb, $lsb)} {incr index} {
    dict set netlist_bits "$name\[$index\]" $direction
  }
}
if {![dict size $netlist_bits]} {
  verdict 0 "no module $design with port declarations in $netlist"
}

# LEF PINS
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  verdict 0 "the LEF has no macro $design"
}
set lef_bits {}
set lef_supplies {}
set lef_boxes {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        format %.3f [expr {double($value) / $dbu}] }]]
    }
  }
  dict set lef_boxes $name $boxes
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set lef_supplies $name [$mterm getSigType]
  } else {
    dict set lef_bits $name [string tolower [$mterm getIoType]]
  }
}

# LIBERTY PINS
set cell [get_lib_cells */$design]
if {[llength $cell] != 1} {
  verdict 0 "the Liberty has [llength $cell] cells named $design"
}
set liberty_bits {}
set liberty_buses {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {![$port is_bus]} {
    dict set liberty_bits [get_name $port] [get_property $port direction]
    continue
  }
  set indices {}
  set members [$port member_iterator]
  while {[$members has_next]} {
    set member [$members next]
    dict set liberty_bits [get_name $member] [get_property $member direction]
    regexp {\[(\d+)\]$} [get_name $member] -> index
    lappend indices $index
  }
  $members finish
  dict set liberty_buses [get_name $port] [list [lindex $indices 0] [lindex $indices end]]
}
$ports finish

# PIN AGREEMENT
foreach {view bits} [list LEF $lef_bits Liberty $liberty_bits] {
  dict for {bit direction} $netlist_bits {
    if {![dict exists $bits $bit]} {
      lappend problems "$bit is missing from the $view"
    } elseif {[dict get $bits $bit] ne $direction} {
      lappend problems "$bit is $direction in the netlist and [dict get $bits $bit] in the $view"
    }
  }
  dict for {bit direction} $bits {
    if {![dict exists $netlist_bits $bit]} {
      lappend problems "$bit ($direction) is in the $view and not in the netlist"
    }
  }
}
dict for {bus range} $netlist_buses {
  if {[dict exists $liberty_buses $bus] && [dict get $liberty_buses $bus] ne $range} {
    lappend problems "$bus is \[[join $range :]\] in the netlist and \[[join [dict get $liberty_buses $bus] :]\] in the Liberty"
  }
}
dict for {bus range} $liberty_buses {
  if {![dict exists $netlist_buses $bus]} {
    lappend problems "bus $bus is in the Liberty and not a bus in the netlist"
  }
}
report "ports: [dict size $netlist_bits] bits in the netlist ([dict size $netlist_buses] buses), [dict size $lef_bits] in the LEF, [dict size $liberty_bits] in the Liberty"

# SUPPLY PINS
# The supply pins belong in the LEF alone, on the layers that the layout gives them.
foreach type {POWER GROUND} {
  if {$type ni [dict values $lef_supplies]} {
    lappend problems "the LEF has no $type pin"
  }
}
dict for {name type} $lef_supplies {
  set layers [lsort -unique [lmap box [dict get $lef_boxes $name] { lindex $box 0 }]]
  set expected {}
  if {[dict exists $figures pins $name]} {
    set expected [lsort -unique [lmap box [lindex [dict get $figures pins $name] 2] { lindex $box 0 }]]
  }
  if {$layers ne $expected} {
    lappend problems "supply pin $name is on [join $layers {, }] in the LEF and on [join $expected {, }] in the layout"
  }
  report "supply pin $name ($type): [llength [dict get $lef_boxes $name]] shapes on [join $layers {, }]"
}

# OUTLINE AND PIN SHAPES
# The abstract must have the layout's outline and every pin shape where the layout has it.
lassign [dict get $figures die] x0 y0 x1 y1
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
if {abs($width - ($x1 - $x0)) > 0.001 || abs($height - ($y1 - $y0)) > 0.001} {
  lappend problems "the LEF outline is $width x $height um and the layout's die [expr {$x1 - $x0}] x [expr {$y1 - $y0}] um"
}
report "outline: $width x $height um"
set moved 0
dict for {name boxes} $lef_boxes {
  if {![dict exists $figures pins $name]} continue
  set layout [lsort [lindex [dict get $figures pins $name] 2]]
  if {[lsort $boxes] ne $layout && [dict exists $lef_bits $name]} {
    incr moved
    if {$moved <= 5} {
      lappend problems "pin $name has other shapes in the LEF than in the layout"
    }
  }
}
if {$moved > 5} {
  lappend problems "[expr {$moved - 5}] more pins with other shapes in the LEF than in the layout"
}

# PIN MAP
# Each port by the edge and layer of its pins, as the top places the instance.
set map {}
dict for {bit boxes} $lef_boxes {
  if {![dict exists $lef_bits $bit]} continue
  set base [regsub {\[\d+\]$} $bit {}]
  foreach box $boxes {
    lassign $box layer bx0 by0 bx1 by1
    set edge [expr {$by1 >= $height ? "north" : $by0 <= 0 ? "south" : $bx1 >= $width ? "east" : $bx0 <= 0 ? "west" : "inside"}]
    dict set map "$edge $layer" $base 1
    if {$edge eq "inside"} {
      lappend problems "pin $bit does not reach the outline"
    }
  }
}
dict for {place bases} $map {
  report "pins on $place: [join [lsort [dict keys $bases]] {, }]"
}

# ONE INSTANCE AT A TOP
# Ideal wires and propagated clocks with no tree, so that every figure read here is the Liberty's own.
set declarations_top {}
set connections {}
set top_ports {}
foreach {name direction msb lsb} $declarations {
  set range [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]
  lappend declarations_top "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
  lappend top_ports $name
}
set top_file $::env(CHECK_DIR)/top_$corner.v
set file [open $top_file w]
puts $file "module ${design}_top ([join $top_ports {, }]);"
puts $file [join $declarations_top \n]
puts $file "  $design u_block (\n[join $connections ,\n]\n  );"
puts $file "endmodule"
close $file
read_verilog $top_file
link_design ${design}_top

set clock_ports {}
dict for {name clock} [dict get $figures clocks] {
  lassign $clock period sources
  create_clock -name $name -period $period [get_ports $sources]
  lappend clock_ports {*}$sources
}
set_propagated_clock [all_clocks]
set first [lindex [dict keys [dict get $figures clocks]] 0]
set data_inputs [lmap port [get_ports -filter "direction == input"] {
  expr {[get_full_name $port] in $clock_ports ? [continue] : $port}
}]
set_input_delay -clock $first 0 $data_inputs
foreach clock [dict keys [dict get $figures clocks]] {
  set_output_delay -clock $clock -add_delay 0 [get_ports -filter "direction == output"]
}
set_load [dict get $figures load] [get_ports -filter "direction == output"]

# LIBERTY AGAINST THE BLOCK
# Judged bit by bit and edge by edge: each bit's Liberty arc against that bit's own worst path.
proc compare {kind bit clock key model measured} {
  set difference [expr {$model - $measured}]
  if {abs($difference) > abs($::worst($kind))} {
    set ::worst($kind) $difference
    set ::worst_at($kind) "$bit $key against $clock"
  }
  if {abs($difference) > $::tolerance} {
    incr ::over($kind)
    if {$::over($kind) <= 5} {
      lappend ::problems [format "%s %s against %s: %.1f ps in the Liberty, %.1f ps in the block" \
        $bit $key $clock $model $measured]
    }
  }
}
foreach kind {setup hold output} {
  set worst($kind) 0.0
  set worst_at($kind) ""
  set over($kind) 0
}
array set optimism {setup "" hold "" output "" early ""}

proc note_optimism {kind bit key difference} {
  if {$::optimism($kind) eq "" || $difference > [lindex $::optimism($kind) 0]} {
    set ::optimism($kind) [list $difference "$bit $key"]
  }
}

set unmatched 0
foreach port $data_inputs {
  set bit [get_full_name $port]
  set model {}
  foreach edge {rise fall} {
    foreach path_end [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 10 -endpoint_path_count 1] {
      if {![$path_end is_check]} continue
      set side [expr {[$path_end min_max] eq "max" ? "setup" : "hold"}]
      dict set model [get_name [$path_end target_clk]] ${side}_$edge [ps [$path_end margin]]
    }
  }
  set block_paths [dict get $figures nominal inputs $bit]
  foreach clock [lsort -unique [concat [dict keys $model] [dict keys $block_paths]]] {
    foreach key {setup_rise setup_fall hold_rise hold_fall} {
      set in_model [dict exists $model $clock $key]
      set in_block [dict exists $block_paths $clock $key]
      if {$in_model && $in_block} {
        compare [lindex [split $key _] 0] $bit $clock $key [dict get $model $clock $key] [dict get $block_paths $clock $key]
        if {[dict exists $figures derated inputs $bit $clock $key]} {
          note_optimism [lindex [split $key _] 0] $bit $key \
            [expr {[dict get $figures derated inputs $bit $clock $key] - [dict get $model $clock $key]}]
        }
      } elseif {$in_model || $in_block} {
        incr unmatched
        if {$unmatched <= 5} {
          lappend problems "$bit $key against $clock is only in the [expr {$in_model ? {Liberty} : {block}}]"
        }
      }
    }
  }
}

foreach port [get_ports -filter "direction == output"] {
  set bit [get_full_name $port]
  set model {}
  foreach edge {rise fall} {
    foreach path_end [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 10 -endpoint_path_count 4] {
      set clock [get_property $path_end startpoint_clock]
      if {$clock eq "" || $clock eq "NULL" || [get_name $clock] ne [get_name [$path_end target_clk]]} continue
      set delay [expr {[ps [$path_end data_arrival_time]] - [ps [$clock time rise]]}]
      set name [get_name $clock]
      if {![dict exists $model $name late_$edge] || $delay > [dict get $model $name late_$edge]} {
        dict set model $name late_$edge $delay
      }
    }
  }
  set block_paths [dict get $figures nominal outputs $bit]
  foreach clock [lsort -unique [concat [dict keys $model] [dict keys $block_paths]]] {
    foreach key {late_rise late_fall} {
      set in_model [dict exists $model $clock $key]
      set in_block [dict exists $block_paths $clock $key]
      if {$in_model && $in_block} {
        compare output $bit $clock $key [dict get $model $clock $key] [dict get $block_paths $clock $key]
        if {[dict exists $figures derated outputs $bit $clock $key]} {
          note_optimism output $bit $key \
            [expr {[dict get $figures derated outputs $bit $clock $key] - [dict get $model $clock $key]}]
        }
        set early [string map {late early} $key]
        if {[dict exists $figures derated outputs $bit $clock $early]} {
          note_optimism early $bit $early \
            [expr {[dict get $model $clock $key] - [dict get $figures derated outputs $bit $clock $early]}]
        }
      } elseif {$in_model || $in_block} {
        incr unmatched
        if {$unmatched <= 5} {
          lappend problems "$bit $key from $clock is only in the [expr {$in_model ? {Liberty} : {block}}]"
        }
      }
    }
  }
}
if {$unmatched > 5} {
  lappend problems "[expr {$unmatched - 5}] more arcs or paths on one side only"
}
foreach kind {setup hold output} {
  if {$over($kind) > 5} {
    lappend problems "[expr {$over($kind) - 5}] more $kind figures over the tolerance"
  }
}

report ""
report [format "tolerance %.1f ps, each bit and edge on its own" $tolerance]
foreach {kind label} {setup "input setup" hold "input hold" output "clock to output"} {
  report [format "%-16s worst difference %+.1f ps (Liberty minus block) at %s, %d over" $label $worst($kind) \
    $worst_at($kind) $over($kind)]
}

# CLOCK LATENCY
dict for {name clock} [dict get $figures clocks] {
  tee -variable text -quiet [list report_clock_latency -include_internal_latency -clock $name]
  if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+)\s+latency\n} $text -> min max]} {
    lappend problems "the Liberty gives $name no clock tree latency"
    continue
  }
  set block_latency [dict get $figures latency $name]
  report [format "%-16s clock tree in the Liberty %.1f to %.1f ps, in the block %.1f to %.1f ps (rising edge)" \
    $name $min $max [dict get $block_latency min] [dict get $block_latency max]]
  if {abs($min - [dict get $block_latency min]) > $tolerance || abs($max - [dict get $block_latency max]) > $tolerance} {
    lappend problems "the clock tree of $name differs between the Liberty and the block by more than the tolerance"
  }
}

# WITH THE CONSTRAINTS' DERATES
# Not part of the verdict: the views carry no derate, and these are the amounts that the top's own
# analysis will not see.
report ""
foreach {kind label} {setup "input setup" hold "input hold" output "clock to output"} {
  if {$optimism($kind) eq ""} continue
  lassign $optimism($kind) difference where
  report [format "%-16s the derated block needs up to %.1f ps more than the Liberty gives (%s)" $label $difference $where]
}
if {$optimism(early) ne ""} {
  lassign $optimism(early) difference where
  report [format "%-16s the derated block's earliest is up to %.1f ps before the Liberty's figure (%s)" \
    "earliest output" $difference $where]
}

report ""
foreach problem $problems {
  report $problem
}
set worst_all [tcl::mathfunc::max {*}[lmap kind {setup hold output} { expr {abs($worst($kind))} }]]
if {[llength $problems]} {
  verdict 0 [format "%d disagreements between the views and the block at %s, worst timing difference %.1f ps" \
    [llength $problems] $corner $worst_all]
}
verdict 1 [format "LEF, Liberty and netlist agree at %s, worst timing difference %.1f ps within %.1f" \
  $corner $worst_all $tolerance]
