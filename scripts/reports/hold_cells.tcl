source scripts/reports/common.tcl

report_open hold-cells
require_file $::env(REPORT_DB)
read_db $::env(REPORT_DB)
report "database: $::env(REPORT_DB)"
set block [ord::get_db_block]

# Whether a cell passes its one input straight on, as the hold and repair buffers do.
proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
      return $iterm
    }
  }
  return ""
}

# Pins that a net reaches through repeaters, as {instance pin} pairs, and port:NAME for outputs.
proc sinks_of {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend found [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        set output [output_of $inst]
        if {$output ne "" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
        continue
      }
      lappend found [list $inst [[$iterm getMTerm] getName]]
    }
  }
  return $found
}

# The cell behind the repeaters that drive a net, or port:NAME.
proc source_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return port:[$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return $inst
    }
    set net [[input_of $inst] getNet]
  }
  return ""
}

proc is_flop {inst} {
  return [expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm CLK] ne "NULL"}]
}

# The nearest clock gate above a flop, or the clock port where no gate comes first.
proc gate_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[input_of $inst] getNet]
  }
  return ""
}

# HOLD BUFFERS
# The resizer names the buffers of its hold repair hold<N>, at the tree stage and on the global routes.
set hold {}
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    if {![is_repeater $inst]} {
      verdict 0 "[$inst getName] is a [[$inst getMaster] getName], not a buffer"
    }
    lappend hold $inst
  }
}
if {![llength $hold]} {
  verdict 0 "no hold buffers (hold<N>) in the database"
}
set cells [llength [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER} ? [continue] : 1}
}]]
report [format "hold buffers: %d of %d standard cells (%.1f%%)" [llength $hold] $cells [expr {100.0 * [llength $hold] / $cells}]]

# SCAN CHAINS
# Each chain is followed from its scan input port, flop to flop, through the repeaters on SI.
set feeds {}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} continue
  set source [source_of [[$inst findITerm SI] getNet]]
  if {$source ne ""} {
    dict set feeds $source $inst
  }
}
set chain_of {}
set position {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set next [expr {[dict exists $feeds port:[$bterm getName]] ? [dict get $feeds port:[$bterm getName]] : ""}]
  set count 0
  while {$next ne "" && ![dict exists $chain_of $next]} {
    dict set chain_of $next $chain
    dict set position $next [incr count]
    set next [expr {[dict exists $feeds $next] ? [dict get $feeds $next] : ""}]
  }
}
report "flops on scan chains: [dict size $chain_of]"

# CLASSES
# A buffer sits on a scan hop when every pin that it reaches through repeaters is a flop's SI, on the
# scan enable when it is fed from scan_en or reaches only SE pins, on a functional path when it reaches
# neither, and on both when the net of a flop's output carries a scan hop and a functional path.
set counts {scan 0 enable 0 functional 0 both 0}
set ends {}
set pins {}
set hops {}
set unclassified {}
foreach inst $hold {
  set sinks [sinks_of [[output_of $inst] getNet]]
  if {![llength $sinks]} {
    lappend unclassified [$inst getName]
    continue
  }
  set scan 0
  set enable 0
  set functional 0
  foreach sink $sinks {
    lassign $sink target pin
    if {$target eq "port"} {
      incr functional
      set key "output port"
    } elseif {[[$target getMaster] isBlock]} {
      incr functional
      regsub {\[\d+\]$} $pin {} key
      set key "macro $key"
    } elseif {[is_flop $target] && $pin eq "SI"} {
      incr scan
      set key "flop SI"
    } elseif {$pin eq "SE"} {
      incr enable
      set key "[expr {[is_flop $target] ? "flop" : "gate"}] SE"
    } elseif {[is_flop $target]} {
      incr functional
      set key "flop $pin"
    } else {
      incr functional
      set key logic
    }
    dict incr pins $key
  }
  set from_enable [expr {[source_of [[input_of $inst] getNet]] eq "port:scan_en"}]
  if {$scan && $functional} {
    dict incr counts both
  } elseif {$scan} {
    dict incr counts scan
  } elseif {$from_enable || ($enable && !$functional)} {
    dict incr counts enable
  } else {
    dict incr counts functional
    set end [lindex [lsort [lmap sink $sinks {
      lassign $sink target pin
      expr {$target eq "port" ? "4 output port" : ([[$target getMaster] isBlock] ? "1 macro input" :
        ([is_flop $target] ? "2 flop data input" : "3 logic"))}
    }]] 0]
    dict incr ends [lrange $end 1 end]
  }
  if {!$scan} continue

  # Hop of a scan buffer: the flops at its ends, their chain, distance and clock gates
  foreach sink $sinks {
    lassign $sink target pin
    if {$target eq "port" || $pin ne "SI" || ![is_flop $target]} continue
    set source [source_of [[$target findITerm SI] getNet]]
    if {$source eq "" || [string match port:* $source]} {
      set key [list $source [$target getName]]
      set length 0.0
      set crossing 0
    } else {
      set key [list [$source getName] [$target getName]]
      lassign [$source getLocation] x0 y0
      lassign [$target getLocation] x1 y1
      set length [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
      set crossing [expr {[is_flop $source] && [gate_of $source] ne [gate_of $target]}]
    }
    set chain [expr {[dict exists $chain_of $target] ? [dict get $chain_of $target] : "-"}]
    if {![dict exists $hops $key]} {
      dict set hops $key [list $chain $length $crossing 0]
    }
    dict set hops $key [lreplace [dict get $hops $key] 3 3 [expr {[lindex [dict get $hops $key] 3] + 1}]]
  }
}

report ""
report [format "%-20s %8s" class buffers]
foreach {class name} {scan "scan hop" enable "scan enable" functional functional both "scan and functional"} {
  report [format "%-20s %8d" $name [dict get $counts $class]]
}
report ""
report "functional buffers by their nearest kind of end: [join [lmap {end count} $ends { string cat $end " " $count }] {, }]"
report "pins reached, by kind: [lsort -stride 2 -integer -decreasing -index 1 $pins]"

# HOPS
# Buffers per hop, by chain, by length and by whether the two flops sit under different clock gates.
if {[dict size $hops]} {
  set by_chain {}
  set by_length {}
  set crossing {0 {0 0} 1 {0 0}}
  dict for {key hop} $hops {
    lassign $hop chain length across buffers
    dict lappend by_chain $chain $buffers
    set bin [expr {$length < 10 ? "under 10 um" : ($length < 30 ? "10 to 30 um" : ($length < 60 ? "30 to 60 um" : "60 um and more"))}]
    dict lappend by_length $bin $buffers
    lassign [dict get $crossing $across] hop_count buffer_count
    dict set crossing $across [list [incr hop_count] [incr buffer_count $buffers]]
  }
  report ""
  report [format "%-8s %6s %8s" chain hops buffers]
  foreach chain [lsort -dictionary [dict keys $by_chain]] {
    set list [dict get $by_chain $chain]
    report [format "%-8s %6d %8d" $chain [llength $list] [tcl::mathop::+ {*}$list]]
  }
  report ""
  report [format "%-16s %6s %8s" "hop length" hops buffers]
  foreach bin {"under 10 um" "10 to 30 um" "30 to 60 um" "60 um and more"} {
    if {![dict exists $by_length $bin]} continue
    set list [dict get $by_length $bin]
    report [format "%-16s %6d %8d" $bin [llength $list] [tcl::mathop::+ {*}$list]]
  }
  report ""
  report [format "hops within one clock gate: %d with %d buffers, between gates: %d with %d buffers" \
    {*}[dict get $crossing 0] {*}[dict get $crossing 1]]
  report ""
  report "most buffered hops (buffers, chain, length, between gates, from, to):"
  set ranked [lsort -integer -decreasing -index 1 [lmap {key hop} $hops { list $key [lindex $hop 3] {*}[lrange $hop 0 2] }]]
  foreach item [lrange $ranked 0 19] {
    lassign $item key buffers chain length across
    report [format "  %3d  %s  %6.1f um  %s  %s -> %s" $buffers $chain $length [expr {$across ? "yes" : "no"}] {*}$key]
  }
}

if {[llength $unclassified]} {
  verdict 0 "[llength $unclassified] hold buffers reach no pin, first [lindex $unclassified 0]"
}
verdict 1 [format "%d hold buffers: %d on scan hops, %d on functional paths, %d on both, %d on the scan enable" \
  [llength $hold] [dict get $counts scan] [dict get $counts functional] [dict get $counts both] [dict get $counts enable]]
