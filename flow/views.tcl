source flow/common.tcl
source flow/checks.tcl

set view $::env(VIEW)
read_db $build/6_final.odb

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)
} else {
  read_libraries $::env(CORNER)
  set_propagated_clock [all_clocks]
  read_spef $build/6_final.spef
  set ::clock_tree_built 1

  if {$view eq "sdc"} {
    read_constraints constraints/fjord_pimc_$::env(MODE).sdc
    write_sdc -no_timestamp $::env(OUT)
  } else {
    # write_timing_model counts the driving cell of each input into every arc from it, the clock ports
    # included, which would make the block look faster to hold at the top than it is. The timing view is
    # written with ideal drivers instead.
    rename set_driving_cell {}
    proc set_driving_cell {args} {}
    read_constraints constraints/fjord_pimc_func.sdc

    # The output load goes into the model's tables, so it must not sit in the parasitics as well: with
    # the SDC's 5 fF read before the SPEF, clock-to-output came out 8.2 ps late at SS (r08).
    set_load 0 [all_outputs]
    read_spef $build/6_final.spef
    write_timing_model -library_name $design -cell_name $design $::env(OUT).tmp

    # The supply pins belong to the LEF only, and the model writes them as signal inputs.
    set in [open $::env(OUT).tmp]
    set text [read $in]
    close $in
    foreach net {VDD VSS} {
      if {![regsub [format {\n *pin\("%s"\) \{\n[^\}]*\}} $net] $text "" text]} {
        error "no pin group of $net in the timing model"
      }
    }
    set out [open $::env(OUT) w]
    puts -nonewline $out $text
    close $out
    file delete $::env(OUT).tmp
  }
}
