set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 921 "net scan_en not found"
}

# swapMaster refuses a master with more pins, so each flop is made anew under its own name
proc swap_flop {inst twin scan_enable} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  $scan setOrient $orient
  $scan setLocation {*}$location
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
}

# flops take at least the speed of FLOP_VT (R or L); synthesis keeps its faster choices
set floor [expr {[info exists ::env(FLOP_VT)] ? $::env(FLOP_VT) : "R"}]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> drive vt]} {
    if {$floor eq "L" && $vt eq "R"} {
      set vt L
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      utl::error FLW 922 "[$inst getName]: no scan twin SDFHx${drive}_ASAP7_75t_$vt"
    }
    swap_flop $inst $twin $scan_enable
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $name]} {
    # a register without a scan twin would leave a hole in a chain
    utl::error FLW 923 "[$inst getName]: $name has no scan twin"
  }
}
puts "scan flip-flops: $swapped"
