# Writes one line per placed instance (unit and box in database units) for scripts/layout_picture.py.
read_db $::env(PICTURE_DB)
set out [open $::env(BOXES) w]
set die [[ord::get_db_block] getDieArea]
puts $out "other [$die xMin] [$die yMin] [$die xMin] [$die yMin]"
puts $out "other [$die xMax] [$die yMax] [$die xMax] [$die yMax]"
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set unit macro
  } else {
    set unit [lindex [split [$inst getName] "./"] 0]
  }
  puts $out "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
