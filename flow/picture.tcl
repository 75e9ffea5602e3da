foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# room around the die for the pin labels, in um
set margin_side 40
set margin_south 22
set margin_north 6
set resolution 0.25
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]
set left [expr {-$margin_side}]
set top [expr {$die_height + $margin_north}]

# the supply grid would cover the cells, and the pins get markers of their own below
save_image -resolution $resolution \
  -area [list $left [expr {-$margin_south}] [expr {$die_width + $margin_side}] $top] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option {{Shape Types/Pins} false} \
  $::env(IMAGE)

# the rest is drawn over the image by ImageMagick, in pixels of it
proc pixel_x {x} {
  return [format %.1f [expr {($x - $::left) / $::resolution}]]
}
proc pixel_y {y} {
  return [format %.1f [expr {($::top - $y) / $::resolution}]]
}

set draw [open $::env(ANNOTATION) w]
puts $draw "font DejaVu-Sans-Bold font-size 30"

# macro outlines
puts $draw "fill none stroke white stroke-width 5"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    puts $draw "rectangle [pixel_x [expr {[$box xMin] / $dbu}]],[pixel_y [expr {[$box yMax] / $dbu}]]\
      [pixel_x [expr {[$box xMax] / $dbu}]],[pixel_y [expr {[$box yMin] / $dbu}]]"
  }
}

# pin groups: label, colour, name patterns, and the label's row below the south edge and its anchor there;
# a pin joins the first group that matches it
set pin_groups {
  {core_clk  white   {core_clk}               1 middle}
  {ring_clk  white   {ring_clk}               1 middle}
  {"req, res" yellow {req_* res_*}            0 middle}
  {rdata     orange  {axi_rdata*}             0 middle}
  {AXI       #40c0ff {axi_*}                  0 middle}
  {resets    #ff8080 {core_rst_n ring_rst_n}  0 end}
  {ring      #80ff80 {ring_*}                 0 start}
  {scan      #d0a0ff {scan_*}                 0 middle}
}

# a tick outside the die at every signal pin, in its group's colour
set tick 4.0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set x [expr {[$box xCenter] / $dbu}]
  set y [expr {[$box yCenter] / $dbu}]
  set gaps [list $x [expr {$die_width - $x}] $y [expr {$die_height - $y}]]
  set edge [lindex {west east south north} [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]]
  foreach group $pin_groups {
    lassign $group label colour patterns
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    switch $edge {
      west  { set line [list 0 $y [expr {-$tick}] $y] }
      east  { set line [list $die_width $y [expr {$die_width + $tick}] $y] }
      south { set line [list $x 0 $x [expr {-$tick}]] }
      north { set line [list $x $die_height $x [expr {$die_height + $tick}]] }
    }
    lassign $line x0 y0 x1 y1
    puts $draw "stroke $colour stroke-width 4 line [pixel_x $x0],[pixel_y $y0] [pixel_x $x1],[pixel_y $y1]"
    dict lappend spans $label $edge [expr {$edge in {west east} ? $y : $x}]
    break
  }
}

# one label a group, beside the middle of its pins
puts $draw "stroke none"
foreach group $pin_groups {
  lassign $group label colour patterns row anchor
  if {![dict exists $spans $label]} {
    continue
  }
  set positions {}
  foreach {edge position} [dict get $spans $label] {
    lappend positions $position
  }
  set low [tcl::mathfunc::min {*}$positions]
  set high [tcl::mathfunc::max {*}$positions]
  set middle [expr {($low + $high) / 2}]
  set gap [expr {$tick + 2}]
  switch $edge {
    west  { set place [list end [expr {-$gap}] [expr {$middle - 2}]] }
    east  { set place [list start [expr {$die_width + $gap}] [expr {$middle - 2}]] }
    south {
      set along [expr {$anchor eq "start" ? $low : ($anchor eq "end" ? $high : $middle)}]
      set place [list $anchor $along [expr {-$gap - 6 - 8 * $row}]]
    }
    north { set place [list middle $middle [expr {$die_height + $gap}]] }
  }
  lassign $place text_anchor x y
  puts $draw "fill $colour text-anchor $text_anchor text [pixel_x $x],[pixel_y $y] '$label'"
}
close $draw
