# The clock port and the gated branch of a flop, traced through gates and buffers.
proc clock_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  set branch [$net getName]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $branch]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  error "no clock port found for [$flop getName]"
}

# The instance that drives a net, looked for behind buffers and inverters, or port:NAME.
proc source_of {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port:[string map {\\ ""} [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# The first stages of the synchronizers: flops whose D comes straight from a flop of another clock
# or from an asynchronous input, and which feed a second flop straight. A word captured across the
# bridge feeds logic instead.
proc crossing_flops {domain} {
  set candidates {}
  dict for {flop where} $domain {
    set driver [source_of [[$flop findITerm D] getNet]]
    if {[dict exists $domain $driver] && [lindex [dict get $domain $driver] 0] ne [lindex $where 0]} {
      dict set candidates $flop 1
    }
    if {[string range $driver 5 end] in $::env(PLACE_ASYNC_INPUTS)} {
      dict set candidates $flop 1
    }
    dict set ::fed_by $flop $driver
  }
  set first {}
  dict for {flop driver} $::fed_by {
    if {[dict exists $candidates $driver]} {
      dict set first $driver $flop
    }
  }
  return $first
}

set block [ord::get_db_block]
set db [ord::get_db]

# A port bit by its bus name and index.
proc port_bit {name index} {
  set bterm [$::block findBTerm "$name\[$index\]"]
  if {$bterm eq "NULL"} {
    error "no port $name\[$index\]"
  }
  return $bterm
}

# FLOPS BY DOMAIN
set domain {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set domain $inst [clock_of $inst]
  }
}
set fed_by {}
set first_stages [crossing_flops $domain]

# ORDER
# Flops of one gated branch stay together, and each branch runs in a serpentine over bands of rows, so
# that neighbours in a chain are neighbours on the die. A synchronizer's first stage is followed by its
# own second stage, which it feeds in any case.
set band [dbu $::env(SCAN_BAND)]
proc serpentine {inst band} {
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}
set chains_of [dict create $::env(SCAN_CORE_CLOCK) $::env(SCAN_CORE_CHAINS) $::env(SCAN_FABRIC_CLOCK) $::env(SCAN_FABRIC_CHAINS)]
set port_base [dict create $::env(SCAN_CORE_CLOCK) 0 $::env(SCAN_FABRIC_CLOCK) $::env(SCAN_CORE_CHAINS)]
set report [open $reports/scan_chains.txt w]
set chain_order {}
dict for {clock count} $chains_of {
  set branches {}
  dict for {flop where} $domain {
    lassign $where port branch
    if {$port ne $clock} continue
    dict lappend branches $branch [concat [serpentine $flop $band] [list $flop]]
  }
  if {![dict size $branches]} {
    error "no scan flops on $clock"
  }
  set ordered {}
  foreach branch [lsort [dict keys $branches]] {
    set members [lsort -integer -index 0 [lsort -integer -index 1 [dict get $branches $branch]]]
    set head [lindex $members 0]
    lappend ordered [list [lindex $head 0] [lindex $head 1] [lmap member $members { lindex $member 2 }]]
  }
  set flops {}
  foreach branch [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] {
    lappend flops {*}[lindex $branch 2]
  }

  # Pull each second stage up behind its first stage.
  dict for {flop second} $first_stages {
    if {[lsearch -exact $flops $flop] < 0} continue
    set flops [lreplace $flops [lsearch -exact $flops $second] [lsearch -exact $flops $second]]
    set flops [linsert $flops [expr {[lsearch -exact $flops $flop] + 1}] $second]
  }

  # STITCH
  set total [llength $flops]
  set length [expr {int(ceil(double($total) / $count))}]
  # A chain over the limit is stitched all the same and judged by scripts/check_floorplan.tcl.
  if {$length > $::env(SCAN_MAX_LENGTH)} {
    puts "Warning: $total flops on $clock make chains of $length, over $::env(SCAN_MAX_LENGTH)"
  }
  # A cut never falls between a synchronizer's two stages. Each chain ends on a flop with a synchronous
  # reset (Yosys names it $_SDFF...), so that the scan output is known after reset in functional mode: its
  # last such flop, or else the next one along the order, taken from the chains after it.
  proc resettable {flop first_stages} {
    return [expr {[string match {*$_SDFF*} [$flop getName]] && ![dict exists $first_stages $flop]
                  && [lsearch -exact [dict values $first_stages] $flop] < 0}]
  }
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {$chain == $count - 1 ? $total - 1 : min($total - 1, $start + $length - 1)}]
    if {[dict exists $first_stages [lindex $flops $end]]} {
      incr end
    }
    set last ""
    for {set position $end} {$position >= $start} {incr position -1} {
      if {[resettable [lindex $flops $position] $first_stages]} {
        set last $position
        break
      }
    }
    if {$last eq ""} {
      for {set position [expr {$end + 1}]} {$position < $total} {incr position} {
        if {[resettable [lindex $flops $position] $first_stages]} {
          set last $position
          break
        }
      }
    }
    if {$last eq ""} {
      error "chain $chain on $clock has no flop with a synchronous reset to end on"
    }
    set tail [lindex $flops $last]
    set flops [lreplace $flops $last $last]
    if {$last > $end} {
      set flops [linsert $flops [expr {$end + 1}] $tail]
      incr end
    } else {
      set flops [linsert $flops $end $tail]
    }
    set members [lrange $flops $start $end]
    set start [expr {$end + 1}]
    if {![llength $members]} {
      error "chain $chain on $clock would hold [llength $members] flops"
    }
    set index [expr {[dict get $port_base $clock] + $chain}]
    set net [[port_bit scan_in $index] getNet]
    foreach flop $members {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
    }
    lappend chain_order {*}$members

    # The scan output port is tied low in the netlist. Its driver is removed and an AND of the last
    # flop with scan_en takes its place, so that the port is low and known out of shift: in r07 the
    # last flops of chains 2 to 4 hold no reset, and the ports stayed unknown after reset (gate-reset).
    set out [[port_bit scan_out $index] getNet]
    foreach iterm [$out getITerms] {
      if {[$iterm isOutputSignal]} {
        set old [$iterm getInst]
        $iterm disconnect
        set unused 1
        foreach other [$old getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            set unused 0
          }
        }
        if {$unused} {
          odb::dbInst_destroy $old
        }
      }
    }
    set gate [odb::dbInst_create $block [$db findMaster AND2x4_ASAP7_75t_$::env(VT_BASE)] scan_out_gate_$index]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [$block findNet scan_en]
    [$gate findITerm Y] connect $out
    puts $report [format "chain %d on %s: %d flops, from %s to %s" $index $clock [llength $members] \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
}
close $report

# SCAN ENABLE TREE
# The scan enable reaches every flop, and the resizer takes many minutes over a net of that size. A
# two-level tree is built here instead, with the flops of one leaf next to each other along a chain.
set scan_enable [$block findNet scan_en]
set fanout $::env(SCAN_ENABLE_FANOUT)
set buffer_master [$db findMaster BUFx4_ASAP7_75t_$::env(VT_BASE)]
set leaves {}
for {set first 0} {$first < [llength $chain_order]} {incr first $fanout} {
  set leaf [odb::dbNet_create $block scan_en_leaf_[llength $leaves]]
  foreach flop [lrange $chain_order $first [expr {$first + $fanout - 1}]] {
    set pin [$flop findITerm SE]
    $pin disconnect
    $pin connect $leaf
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_en_leaf_buffer_[llength $leaves]]
  [$buffer findITerm Y] connect $leaf
  lappend leaves $buffer
}
for {set first 0} {$first < [llength $leaves]} {incr first $fanout} {
  set index [expr {$first / $fanout}]
  set branch [odb::dbNet_create $block scan_en_branch_$index]
  foreach leaf [lrange $leaves $first [expr {$first + $fanout - 1}]] {
    [$leaf findITerm A] connect $branch
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_en_branch_buffer_$index]
  [$buffer findITerm Y] connect $branch
  [$buffer findITerm A] connect $scan_enable
}

# Tie cells left without a load go.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set loads [expr {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] - 1}]
    }
  }
  if {!$loads} {
    odb::dbInst_destroy $inst
  }
}
