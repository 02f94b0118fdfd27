proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centre {iterms} {
  set xs [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 0 }]
  set ys [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 1 }]
  return [list [expr {round([mean $xs])}] [expr {round([mean $ys])}]]
}

# Loads grouped by single linkage: two loads closer than the limit (Manhattan, database units) share a
# group.
proc load_groups {loads limit} {
  set groups {}
  foreach iterm $loads {
    set here [[$iterm getInst] getLocation]
    set joined [list $iterm]
    set rest {}
    foreach group $groups {
      set near 0
      foreach other $group {
        if {[distance $here [[$other getInst] getLocation]] <= $limit} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend joined {*}$group
      } else {
        lappend rest $group
      }
    }
    set groups [lappend rest $joined]
  }
  return $groups
}

# Brings the driver of a leaf net to its loads: it moves to the nearest group when that group's centre is
# further than near, and each other group further than near from it gets a copy. Returns the cells moved
# or added. A net that gives loads to a copy keeps wires to their pins, so it is added to ::emptied to be
# routed again as well.
proc patch_leaf {net near cluster} {
  set block [ord::get_db_block]
  set driver [driver_of $net]
  if {$driver eq "" || ![is_buffer $driver]} {
    puts $::report "  [$net getName]: driver [expr {$driver eq "" ? "a port" : [$driver getName]}] is not a buffer, left"
    return {}
  }
  set groups [lsort -integer -index 1 [lmap group [load_groups [loads_of $net] $cluster] {
    list $group [distance [$driver getLocation] [centre $group]]
  }]]
  set changed {}
  lassign [lindex $groups 0] group gap
  if {$gap > $near} {
    set from [$driver getLocation]
    $driver setLocation {*}[centre $group]
    $driver setPlacementStatus PLACED
    lappend changed $driver
    puts $::report [format "  %s: %s moved %.1f um to its %d nearest loads" [$net getName] [$driver getName] \
      [um $gap] [llength $group]]
  }
  foreach item [lrange $groups 1 end] {
    lassign $item group gap
    set gap [distance [$driver getLocation] [centre $group]]
    if {$gap <= $near} continue
    set copy [copy_driver $driver $net $group clkpatch]
    lappend ::emptied [$net getName]
    lappend changed $copy
    puts $::report [format "  %s: copy %s for %d loads %.1f um from the driver" [$net getName] [$copy getName] \
      [llength $group] [um $gap]]
  }
  return $changed
}


# Leaf nets of the clock trees (a buffer driving registers only) with a group of loads whose centre stands
# further than near from the driver.
proc far_leaf_nets {near cluster} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_buffer $inst] || [$inst findITerm Y] eq "NULL"} continue
    set pin [sta::find_pin "[$inst getName]/Y"]
    if {$pin eq "NULL" || ![sta::is_clock $pin]} continue
    set net [[$inst findITerm Y] getNet]
    set loads [loads_of $net]
    if {![llength $loads]} continue
    set leaf 1
    foreach iterm $loads {
      set load [$iterm getInst]
      if {[is_buffer $load] || [is_gate $load] || [[$load getMaster] isBlock]} {
        set leaf 0
        break
      }
    }
    if {!$leaf} continue
    set groups [load_groups $loads $cluster]
    set gap [tcl::mathfunc::max {*}[lmap group $groups { distance [$inst getLocation] [centre $group] }]]
    if {$gap > $near} {
      lappend found [$net getName]
    }
  }
  return $found
}
