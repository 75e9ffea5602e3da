# hand-off views of the final database, one corner and one mode in a session of its own, so that no view
# takes another corner's delays; the slow func session also writes the abstract, the netlist and the DEF
set corner $::env(CORNER)
set mode $::env(MODE)
set views $::env(VIEWS)
set top $::env(TOP)
set extraction $::env(VIEW_EXTRACTION)
set reference_after_parasitics $::env(VIEW_REFERENCE_AFTER_PARASITICS)
set checked_loads $::env(VIEW_CHECKED_LOADS)
if {$extraction ni {kit matched}} {
  error "VIEW_EXTRACTION is $extraction, not kit or matched"
}
if {$reference_after_parasitics ni {0 1}} {
  error "VIEW_REFERENCE_AFTER_PARASITICS is $reference_after_parasitics, not 0 or 1"
}
if {$checked_loads ni {0 1}} {
  error "VIEW_CHECKED_LOADS is $checked_loads, not 0 or 1"
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)

# extraction reaches the timer only through the SPEF file; the kit's extraction rules hold one model,
# which serves both corners, as in sign-off
proc read_parasitics {} {
  global corner mode views top extraction
  set spef $views/${top}_$corner.spef

  # the shift session comes after the slow func session, which wrote the file
  if {$mode ne "func"} {
    read_spef $views/${top}_slow.spef
    return
  }

  # matched: sign-off's extractor has already written the slow file from the final DEF
  # (flow/view_extraction.tcl), and the fast corner takes a copy of it
  if {$extraction eq "matched"} {
    if {$corner ne "slow"} {
      file copy -force $views/${top}_slow.spef $spef
    }
    read_spef $spef
    return
  }

  # the database holds the fitted estimate table's via resistances, and the rules file has none, so the kit's
  # values are set here as sign-off sets them. they are in the session's resistance unit, which the Liberty
  # files above make kohm; the kit's wire values are left out, since the rules file gives the wires
  set kit_rc [open $::env(KIT_RC)]
  set vias 0
  foreach line [split [read $kit_rc] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s} $line]} {
      eval $line
      incr vias
    }
  }
  close $kit_rc
  if {$vias == 0} {
    error "no via resistance in $::env(KIT_RC)"
  }
  report_layer_rc

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# sign-off reads its parasitics before the constraints, and at_mean_arrival then picks the reference
# registers on the extracted clock tree
if {$reference_after_parasitics} {
  read_parasitics
}

# the SDC copies lack set_driving_cell, which would count the clock port's driver into every arc
set ::SCAN_EN [expr {$mode eq "shift" ? 1 : 0}]
set ::clock_tree_built 1
source $views/sdc/ipe_$mode.sdc
set_propagated_clock [all_clocks]

# one SDC a mode, with every variable and procedure of the sources resolved to plain values and names
if {$corner eq "slow"} {
  write_sdc -no_timestamp $views/${top}_$mode.sdc
}

if {$mode eq "func"} {
  if {!$reference_after_parasitics} {
    read_parasitics
  }
  write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
}

# the model takes an output's load axis from the cell that drives the port, so the port's own wire plus the
# SDC's set_load lies between two points of it. Each output's tables get that load as a point of their own,
# timed here with the derates off, since the model's arcs are underated (scripts/view_load_axis.py)
if {$mode eq "func" && $checked_loads} {
  set lib $views/${top}_$corner.lib
  set handoff_sdc $views/${top}_func.sdc
  set load_axis [file join [file dirname [info script]] .. scripts view_load_axis.py]
  set arcs [lmap line [lrange [split [string trim [exec python3 $load_axis arcs $lib --sdc $handoff_sdc]] \n] 1 end] {
    split $line ,
  }]
  unset_timing_derate
  foreach arc $arcs {
    lassign $arc port - - pin_load
    set_load -pin_load $pin_load [get_ports $port]
  }

  set times_file $views/${top}_${corner}_checked_loads.csv
  set times [open $times_file w]
  puts $times [join {port related edge slew max_rise max_fall min_rise min_fall max_rise_transition
    max_fall_transition min_rise_transition min_fall_transition} ,]
  foreach related [lsort -unique [lmap arc $arcs {lindex $arc 1}]] {
    set clocks [lmap clock [all_clocks] {
      if {$related ni [lmap source [get_property $clock sources] {get_full_name $source}]} continue
      set clock
    }]
    if {[llength $clocks] != 1} {
      error "$related is the source of [llength $clocks] clocks, not one"
    }
    set related_arcs [lsearch -all -inline -exact -index 1 $arcs $related]
    foreach slew [lsort -real -unique [concat {*}[lmap arc $related_arcs {lindex $arc 4}]]] {
      set_input_transition $slew [get_ports $related]
      foreach arc $related_arcs {
        lassign $arc port - edge - slews
        if {$slew ni $slews} {
          continue
        }
        set row [list $port $related $edge $slew]
        foreach delay {max min} {
          foreach output_edge {rise fall} {
            set path [lindex [find_timing_paths -${edge}_from $clocks -path_delay $delay -${output_edge}_to [get_ports $port]] 0]
            if {$path eq ""} {
              error "no $delay path from $related to $port with a $output_edge edge"
            }
            lappend row [format %.4f [get_property $path arrival]]
          }
        }
        foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
          lappend row [format %.4f [get_property [get_ports $port] $property]]
        }
        puts $times [join $row ,]
      }
    }
  }
  close $times
  puts [exec python3 $load_axis insert $lib $times_file --sdc $handoff_sdc --out $lib]
}

if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  write_verilog -remove_cells $::env(PHYSICAL_CELLS) $views/$top.v
  write_def $views/$top.def
}
