# ---------------------------------------------------------------------------
# views.tcl   hand-off abstract, parasitics and timing model of one corner
# ---------------------------------------------------------------------------

set results $::env(PNR_DIR)
set views   $::env(VIEW_DIR)
set corner  $::env(VIEW_CORNER)

# ---------------------------------------------------------------------------
# Design at one corner
# ---------------------------------------------------------------------------

# One corner a session, so that the fast model gets the fast clock-to-output.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $results/6_final.odb

# The port drivers are left out, because the model would count the clock
# port's driver into every arc.
set ::npdfe_view_model 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

source $::env(RC_FILE)
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/npdfe_$corner.spef
read_spef $views/npdfe_$corner.spef

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

write_timing_model -library_name npdfe_$corner $views/npdfe_$corner.lib
if {$::env(VIEW_ABSTRACT) eq "1"} {
  write_abstract_lef -bloat_occupied_layers $views/npdfe.lef
}
report_checks -path_delay max -format end -group_path_count 1
