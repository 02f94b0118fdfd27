source flow/common.tcl
source flow/checks.tcl

read_db $build/4_scan.odb
read_libraries SS
set_parasitics
read_constraints constraints/fjord_pimc_flow.sdc
check_macros
set block [ord::get_db_block]
set started [clock seconds]
proc elapsed {step} {
  puts "PLACE $step done at [expr {[clock seconds] - $::started}] s"
}

# SCAN CHAINS
# A quick initial placement gives the flops places, and the chains are stitched along them.
global_placement -skip_nesterov_place -density $::env(PLACE_DENSITY)
source flow/stitch.tcl
elapsed {stitching}

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_$::env(VT_BASE)
elapsed {port buffers}

# GLOBAL PLACEMENT
global_placement {*}$::env(PLACE_GLOBAL_OPTIONS) -density $::env(PLACE_DENSITY) \
  -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)
elapsed {global placement}

# READ PORTS
# Each SRAM's read-data registers and read clock gate are brought into the half channel before its pins,
# keeping their height, and the detailed placer legalizes them there. Left free, the placer spread them
# between the pin channel and the read multiplexer by the other macros, and the clock nets that reach
# them crossed macros: in r09 their leaf wires ran round the macros to 131.6 ps of clock-pin slew at TT,
# and in r12 one delay-chain net from the pair channel to the read gates on the far sides of u_snap0 and
# u_snap1 ran 61 fF at global route and left a branch 119 ps late. Regions for them stopped the global
# placer (GPL-0305).
set depth $::env(PLACE_READ_REGION_UM)
if {$depth > 0} {
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($::env(FLOORPLAN_PIN_HALO) * $dbu)}]
  set reach [expr {round($depth * $dbu)}]
  dict for {role inst} [find_macros] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      set x1 [expr {[$box xMax] + $halo}]
      set x2 [expr {[$box xMax] + $reach}]
    } else {
      set x1 [expr {[$box xMin] - $reach}]
      set x2 [expr {[$box xMin] - $halo}]
    }
    set unit [string map {u_ ""} $role]
    set moved 0
    set count 0
    foreach member [$block getInsts] {
      set name [$member getName]
      if {!([string match "${role}.rdata*" $name] || [string match "${unit}_rdata*" $name] ||
            [string match "${role}.u_rdata_gate.*" $name])} continue
      incr count
      lassign [$member getLocation] x y
      set master [$member getMaster]
      set nx [expr {min(max($x, $x1), $x2 - [$master getWidth])}]
      set ny [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
      if {$nx != $x || $ny != $y} {
        $member setLocation $nx $ny
        incr moved
      }
    }
    puts "read port $role: $moved of $count cells moved into [expr {$x1 / double($dbu)}] to [expr {$x2 / double($dbu)}] um"
  }
}

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design -slew_margin $::env(PLACE_SLEW_MARGIN) -cap_margin $::env(PLACE_CAP_MARGIN)
elapsed {repair_design}

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
elapsed {detailed placement}

# CHECKS
global_connect
check_supplies
check_macros
estimate_parasitics -placement
check_constrained
elapsed {checks}

# REPORT
report_design_area
report_cell_usage -file $reports/place_cells.txt
write_db $build/5_place.odb
