# The tree builder leaves barred cells out of its buffer list and stops on a barred root buffer. The stock
# tree stage bars DONT_USE_CELLS again just before the tree builder, so freeing also takes the clock cells
# out of that variable for the rest of the session.
proc free_clock_cells {} {
  unset_dont_use $::env(CLOCK_CELLS)
  set kept {}
  foreach pattern $::env(DONT_USE_CELLS) {
    if {$pattern ni $::env(CLOCK_CELLS)} {
      lappend kept $pattern
    }
  }
  set ::env(DONT_USE_CELLS) $kept
  puts "clock cells free for the tree: $::env(CLOCK_CELLS)"
}

proc reserve_clock_cells {} {
  foreach pattern $::env(CLOCK_CELLS) {
    if {[llength [get_lib_cells -quiet $pattern]] == 0} {
      utl::error FLW 971 "clock cell $pattern matches no library cell"
    }
    if {$pattern ni $::env(DONT_USE_CELLS)} {
      lappend ::env(DONT_USE_CELLS) $pattern
    }
  }
  set_dont_use $::env(DONT_USE_CELLS)
  puts "clock cells reserved for the tree: $::env(CLOCK_CELLS)"
}
