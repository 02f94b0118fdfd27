set directory $::env(IR_DIR)
set supply $::env(IR_SUPPLY_V)
set share $::env(IR_SHARE_PCT)
set report [open $::env(REPORTS)/ir-share.txt w]
fconfigure $report -buffering line

proc report {line} {
  puts $::report $line
  puts $line
}

proc verdict {passed text} {
  report "ir-share [expr {$passed ? "PASS" : "FAIL"}]: $text"
  close $::report
  exit [expr {!$passed}]
}

# Fields of one line; a quoted field may hold commas and doubled quotes. Returns "" for a broken line.
proc csv_fields {line} {
  if {[string first \" $line] < 0} {
    return [split $line ,]
  }
  set fields {}
  while 1 {
    if {[string index $line 0] eq "\""} {
      if {![regexp {^"((?:[^"]|"")*)"(.*)$} $line -> field line]} {
        return ""
      }
      lappend fields [string map {{""} {"}} $field]
    } else {
      regexp {^([^,"]*)(.*)$} $line -> field line
      lappend fields $field
    }
    if {$line eq ""} {
      return $fields
    }
    if {[string index $line 0] ne ","} {
      return ""
    }
    set line [string range $line 1 end]
  }
}

# The lowest voltage on VDD or the highest on VSS, as {volts instance terminal layer x y}, with the
# number of rows read.
proc worst_of {net file} {
  if {![file readable $file]} {
    verdict 0 "cannot read $file"
  }
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream

  set header [lmap name [csv_fields [string trim [lindex $lines 0]]] { string trim $name }]
  set columns {}
  foreach name {Instance Terminal Layer {X location} {Y location} Voltage} {
    set index [lsearch -exact $header $name]
    if {$index < 0} {
      verdict 0 "$file: no column \"$name\" in the header \"[lindex $lines 0]\""
    }
    lappend columns $index
  }

  set worst ""
  set rows 0
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set line [string trimright $line \r]
    if {[string trim $line] eq ""} continue
    set fields [csv_fields $line]
    if {[llength $fields] != [llength $header]} {
      verdict 0 "$file line $number: [llength $fields] fields where the header has [llength $header]: $line"
    }
    lassign [lmap index $columns { string trim [lindex $fields $index] }] instance terminal layer x y volts
    foreach value [list $x $y $volts] {
      if {![string is double -strict $value]} {
        verdict 0 "$file line $number: \"$value\" is not a number: $line"
      }
    }
    incr rows
    if {$worst eq "" || ($net eq "VDD" ? $volts < [lindex $worst 0] : $volts > [lindex $worst 0])} {
      set worst [list $volts $instance $terminal $layer $x $y]
    }
    # A VDD node above the supply or a VSS node below ground means that the run used another supply.
    if {$net eq "VDD" ? $volts > $::supply + 1e-6 : $volts < -1e-6} {
      verdict 0 "$file line $number: $volts V lies outside 0 to $::supply V, so the run used another supply"
    }
  }
  if {!$rows} {
    verdict 0 "$file holds no rows"
  }
  return [list $rows $worst]
}

# DROP BY RAIL
report "IR results: $directory"
report [format "supply %.3f V, share of each rail %s%% (%.2f mV)" $supply $share [expr {$supply * $share * 10}]]
report ""
report [format "%-4s %8s %9s %7s  %s" net pins "drop mV" share "worst pin"]
set failed {}
set highest 0.0
foreach net {VDD VSS} {
  lassign [worst_of $net [file join $directory $net.voltage.csv]] rows worst
  lassign $worst volts instance terminal layer x y
  set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
  set percent [expr {100.0 * $drop / $supply}]
  report [format "%-4s %8d %9.3f %6.3f%%  %s/%s (%s, %s, %s um)" $net $rows [expr {1000 * $drop}] $percent \
    $instance $terminal $layer $x $y]
  if {$percent > $share} {
    lappend failed $net
  }
  set highest [expr {max($highest, $percent)}]
}

# FEED POINTS
# The share holds at the crossings with the top's M8 straps. A run whose configuration names no sources
# is fed over the whole M7 pins instead and reads a smaller drop.
report ""
if {![file readable $::env(SIGNOFF_CONFIG)]} {
  verdict 0 "cannot read $::env(SIGNOFF_CONFIG)"
}
set stream [open $::env(SIGNOFF_CONFIG)]
set config [read $stream]
close $stream
# The feed points may stand in a file that the configuration includes, so those files are read too.
set files [list $::env(SIGNOFF_CONFIG)]
if {[regexp -line {^\s*include\s*=\s*\[([^\]]*)\]} $config -> included]} {
  foreach name [regexp -all -inline {"[^"]*"} $included] {
    set name [string trim $name \"]
    if {![file readable $name]} {
      verdict 0 "cannot read $name, which $::env(SIGNOFF_CONFIG) includes"
    }
    set stream [open $name]
    append config "\n" [read $stream]
    close $stream
    lappend files $name
  }
}
if {![regexp -line {^\s*(sources\.\w+\s*=|\[power\.sources\])} $config]} {
  report "note: [join $files {, }] name no IR feed points, so a run of it feeds each net over its whole M7 pins"
} else {
  report "IR feed points named in [join $files {, }]"
}

if {[llength $failed]} {
  verdict 0 [format "%s over the share: worst drop %.3f%% of the supply, against %s%%" [join $failed " and "] $highest $share]
}
verdict 1 [format "worst drop %.3f%% of the supply, against %s%%" $highest $share]
