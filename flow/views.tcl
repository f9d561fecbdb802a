# ---------------------------------------------------------------------------
# views.tcl   abstract and timing model of one mode and corner
# ---------------------------------------------------------------------------

set layout $::env(PNR_DIR)
set views  $::env(VIEW_DIR)
set model  $::env(VIEW_MODEL)

# ---------------------------------------------------------------------------
# Design at one corner
# ---------------------------------------------------------------------------

# One corner a session, so that the fast model gets the fast clock-to-output.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $layout/6_final.odb

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# Sign-off's extraction of this corner, which carries the corner's
# capacitance scale in its unit.  Nets without wires (unread inputs, spare
# outputs) stay unannotated, and a net that it covers in part stops here.
read_spef $::env(VIEW_SPEF)
sta::with_output_to_variable annotation report_parasitic_annotation
puts $annotation
if {![regexp {Found 0 partially unannotated} $annotation]} {
  error "views: $::env(VIEW_SPEF) covers some nets of $layout only in part"
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The port drivers are left out, because the model would count the clock
# port's driver into every arc.
set ::SIGNOFF_MODE $::env(VIEW_MODE)
set ::npdfe_view_model 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

write_timing_model -library_name [file rootname $model] $views/$model
if {$::env(VIEW_ABSTRACT) eq "1"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(VIEW_CELL).lef
}
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1
