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

# every net of the clock network, traced from the clock ports through buffers, inverters and the clock gates'
# clock pins, with the slowest edge at its loads
set out [open $::env(OUT)/clock_tree_nets.csv w]
puts $out "net,kind,driver,loads,slew_ps"
set pending {}
foreach port {core_clk ring_clk} {
  lappend pending [[[ord::get_db_block] findBTerm $port] getNet]
}
set seen [dict create]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set worst 0.0
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|CKINV|INV)} $master]} {
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pending [[$inst findITerm GCLK] getNet]
    }
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  set name [[$driver getInst] getName]
  if {[regexp {^clock_tap_} $name]} {
    set kind tap
  } elseif {[regexp {^clock_(root|trunk_[0-9]+|h[0-9]+_[0-9]+)$} $name]} {
    set kind trunk
  } elseif {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set kind gate
  } else {
    set kind leaf
  }
  puts $out [format "%s,%s,%s,%d,%.1f" [$net getName] $kind $name $loads $worst]
}
close $out
