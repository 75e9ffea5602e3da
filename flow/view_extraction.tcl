# the views' parasitics from sign-off's extractor, on the final DEF that sign-off reads, with the kit's rules
# and via resistances; one file serves both corners
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# the kit's via values are in the Liberty resistance unit (kohm), so the libraries are read first
foreach lib $::env(LIBS) {
  read_liberty $lib
}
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
write_spef $::env(OUT)
