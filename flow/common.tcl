set design $::env(DESIGN)
set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set reports $::env(REPORTS)
set_thread_count $::env(THREADS)

proc read_lefs {} {
  read_lef $::env(LEF_DIR)/asap7_tech_1x_201209.lef
  foreach tag [list $::env(VT_BASE) $::env(VT_FAST) $::env(VT_LOW_LEAK)] {
    read_lef $::env(LEF_DIR)/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $::env(MACROS) {
    read_lef $::env(LEF_DIR)/$macro.lef
  }
}

# Macros have a typical view only, so every corner reads that one.
proc read_libraries {corners} {
  suppress_message STA 1212
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set where [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach tag [list $::env(VT_BASE) $::env(VT_FAST) $::env(VT_LOW_LEAK)] {
      foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty {*}$where $::env(LIB_DIR)/asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_$release
      }
    }
    foreach macro $::env(MACROS) {
      read_liberty {*}$where $::env(LIB_DIR)/$macro.lib
    }
  }
  set_dont_use [concat {*}[lmap pattern $::env(DONT_USE) { get_lib_cells */$pattern }]]
}

proc set_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::env(PLACE_CLOCK_LAYER)
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(PLACE_LAYER_ADJUSTMENT)
}

# Each macro by the RTL instance that its name ends in, checked against its master.
proc find_macros {} {
  set expected {u_snap0 fakeram_256x128 u_snap1 fakeram_256x128 u_snap2 fakeram_256x128
                u_snap3 fakeram_256x128 u_pmat fakeram_256x64 u_csnap fakeram7_128x64}
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set role ""
    dict for {name cell} $expected {
      if {[$master getName] eq $cell && [regexp "(^|\[./\])${name}(\[./\]|$)" [$inst getName]]} {
        set role $name
      }
    }
    if {$role eq ""} {
      error "macro [$inst getName] ([$master getName]) matches no wrapper of the floorplan"
    }
    if {[dict exists $found $role]} {
      error "two macros for $role: [[dict get $found $role] getName] and [$inst getName]"
    }
    dict set found $role $inst
  }
  foreach role [dict keys $expected] {
    if {![dict exists $found $role]} {
      error "no macro found for $role ([dict get $expected $role])"
    }
  }
  return $found
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
