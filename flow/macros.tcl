set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set site [lindex [[lindex [$block getRows] 0] getSite] 0]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set channel $::env(MACRO_CHANNEL_UM)
set east_margin $::env(MACRO_EAST_MARGIN_UM)

# backs of neighbouring pairs stay apart, since their M4 obstructions 20 nm
# apart broke metal spacing; the row halo keeps cells out of the gap
set pair_gap $::env(MACRO_PAIR_GAP_UM)

proc find_macro {role} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    if {[regexp "(^|\[./\])u_${role}(\[./\]|\$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "macro u_$role: [llength $found] instances match, expected one"
  }
  return [lindex $found 0]
}

proc snap {value origin pitch {direction down}} {
  set steps [expr {($value - $origin) / $pitch}]
  if {$direction eq "up"} {
    set steps [expr {ceil($steps - 1e-6)}]
  } else {
    set steps [expr {floor($steps + 1e-6)}]
  }
  return [expr {$origin + $steps * $pitch}]
}

# pairs from west to east, west macro mirrored
set pairs {
  {filter0 filter1 {} {}}
  {fence0 fence1 {} {}}
  {ikey0 ikey1 iptr0 iptr1}
  {ikey2 ikey3 iptr2 iptr3}
}

set key_macro [find_macro ikey0]
set key_width [expr {double([[$key_macro getMaster] getWidth]) / $dbu}]
set key_height [expr {double([[$key_macro getMaster] getHeight]) / $dbu}]
set pointer_macro [find_macro iptr0]
set pointer_width [expr {double([[$pointer_macro getMaster] getWidth]) / $dbu}]
set pointer_height [expr {double([[$pointer_macro getMaster] getHeight]) / $dbu}]

set key_y [snap [expr {$core_uy - $key_height}] $core_ly $row_height]
set pointer_y [snap [expr {$key_y - $pointer_height}] $core_ly $row_height]

# positions first, so the fit is known before anything moves
set places {}
set x $core_lx
foreach pair $pairs {
  lassign $pair west east west_pointer east_pointer
  set west_x [snap $x $core_lx $site_width up]
  set east_x [snap [expr {$west_x + $key_width + $channel}] $core_lx $site_width up]
  lappend places [list $west $west_x $key_y MY] [list $east $east_x $key_y R0]
  if {$west_pointer ne ""} {
    set pointer_x [snap [expr {$west_x + $key_width - $pointer_width}] $core_lx $site_width]
    lappend places [list $west_pointer $pointer_x $pointer_y MY] [list $east_pointer $east_x $pointer_y R0]
  }
  set x [expr {$east_x + $key_width + $pair_gap}]
}

set row_end $x
puts [format "macro row from x %.3f to %.3f, %.3f um to the east core edge" $core_lx $row_end [expr {$core_ux - $row_end}]]
if {$row_end + $east_margin > $core_ux + 1e-6} {
  utl::error FLW 902 [format "macro row ends at %.3f um, less than %.1f um from the east core edge at %.3f um" \
    $row_end $east_margin $core_ux]
}
if {$pointer_y - $core_ly < $east_margin} {
  utl::error FLW 903 [format "pointer macros end %.3f um above the south core edge, less than %.1f um" \
    [expr {$pointer_y - $core_ly}] $east_margin]
}

foreach place $places {
  lassign $place role place_x place_y orient
  place_macro -macro_name [[find_macro $role] getName] -location [list $place_x $place_y] -orientation $orient
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "  %-40s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
