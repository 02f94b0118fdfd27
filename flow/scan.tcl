source flow/common.tcl

read_db $build/3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Every DFFHQN becomes the SDFH of its drive and flavour under the same name, with the same D, CLK and
# QN, so that the netlist's function holds while the scan enable is low. The twin has more pins than
# the flop, so the instance is made anew rather than swapped. The reset synchronizers' flops have no
# reset either, so they are swapped and stitched like the others.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
    if {[regexp {^DFF} $name]} {
      dict incr kept $name
    }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "$name has no scan twin"
  }
  set inst_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

set file [open $reports/scan.txt w]
puts $file "swapped $swapped flops to SDFH"
dict for {name count} $kept {
  puts $file "kept $count $name"
}
close $file
puts "swapped $swapped flops"

global_connect
write_db $build/4_scan.odb
