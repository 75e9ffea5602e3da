foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_SLOW)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc late {iterm} {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

# walk up from a register's clock pin to its gate and on to the tap that drives the gate
proc stages {iterm} {
  set gate NULL
  set tap NULL
  set net [$iterm getNet]
  for {set depth 0} {$depth < 48 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[string match clock_tap_* $name]} {
      set tap $driver
      break
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gate [$inst findITerm CLK]
    }
    set input NULL
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getMTerm] getName] in {A CLK}} {
        set input $pin
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [list $tap $gate]
}

set out [open $::env(OUT)/clock_stages.csv w]
puts $out "pin,tap,tap_ps,gate_ps,register_ps"
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]] || (![$master isSequential] && [$master getType] ne "BLOCK")} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {CLK clk} || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [stages $iterm] tap gate
    if {$tap eq "NULL"} {
      continue
    }
    set gate_ps [expr {$gate eq "NULL" ? [late $tap] : [late $gate]}]
    puts $out [format "%s/%s,%s,%.1f,%.1f,%.1f" [$inst getName] [[$iterm getMTerm] getName] [[$tap getInst] getName] \
      [late $tap] $gate_ps [late $iterm]]
  }
}
close $out

# every net of the trunk, the H-tree and the taps, with the slowest edge at its loads
set out [open $::env(OUT)/clock_tree_nets.csv w]
puts $out "net,driver,loads,slew_ps"
foreach net [[ord::get_db_block] getNets] {
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![regexp {^clock_(root|trunk_[0-9]+|h[0-9]+_[0-9]+|tap_[0-9]+)$} [[$driver getInst] getName]]} {
    continue
  }
  set worst 0.0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
      incr loads
    }
  }
  puts $out [format "%s,%s,%d,%.1f" [$net getName] [[$driver getInst] getName] $loads $worst]
}
close $out
