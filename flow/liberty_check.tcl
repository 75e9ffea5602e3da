# port timing of the block at one corner, either flat from the routed database and its parasitics or from
# the block's Liberty view alone, for scripts/check_liberty.py; each side and corner runs in a session of
# its own. Port budgets are the func view SDC's, taken against the clock at the block's pin on both sides,
# since the Liberty view cannot name the registers that the SDC references.
set side $::env(SIDE)

if {$side eq "flat"} {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_db $::env(DATABASE)
  read_spef $::env(SPEF)
} else {
  read_liberty $::env(VIEW_LIB)
  read_verilog $::env(WRAPPER)
  link_design $::env(WRAPPER_TOP)
}

# the view SDC with the budgets re-referenced to the clock pin; the Liberty side keeps only what names
# ports and clocks. The view's arcs hold underated delays, so the Liberty side keeps the derates too, as
# a chip applies its own to every cell, and its clocks are propagated, so that the clock pin's arcs count
set sdc_in [open $::env(SDC)]
set check_sdc [file join $::env(WORK) ${side}_$::env(CORNER).sdc]
set sdc_out [open $check_sdc w]
foreach line [split [string map [list "\\\n" " "] [read $sdc_in]] "\n"] {
  regsub -all {\s-reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
  if {$side ne "flat" && [regexp {get_pins|get_cells|get_lib_cells} $line]} {
    continue
  }
  puts $sdc_out $line
}
close $sdc_in
close $sdc_out
read_sdc $check_sdc

proc worst_path {args} {
  set worst ""
  foreach path_end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

proc figure {path_end property} {
  if {$path_end eq ""} {
    return ""
  }
  return [format "%.2f" [get_property $path_end $property]]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set out [open $::env(OUT) w]
puts $out "port,direction,setup_slack,hold_slack,max_arrival,min_arrival"
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
  set name [get_full_name $port]
  if {[lsearch -exact $clock_ports $name] >= 0} {
    continue
  }
  set direction [get_property $port direction]
  if {$direction ne "input" && $direction ne "output"} {
    continue
  }
  if {$direction eq "input"} {
    set late [worst_path -from $port -path_delay max]
    set early [worst_path -from $port -path_delay min]
    puts $out [format "%s,%s,%s,%s,," $name $direction [figure $late slack] [figure $early slack]]
  } else {
    set late [worst_path -to $port -path_delay max]
    set early [worst_path -to $port -path_delay min]
    puts $out [format "%s,%s,%s,%s,%s,%s" $name $direction [figure $late slack] [figure $early slack] \
      [figure $late arrival] [figure $early arrival]]
  }
}
close $out
