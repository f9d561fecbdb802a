# ---------------------------------------------------------------------------
# views.tcl   abstract, parasitics and timing model of one corner
# ---------------------------------------------------------------------------

set layout $::env(PNR_DIR)
set views  $::env(VIEW_DIR)
set work   $::env(VIEW_WORK)
set corner $::env(VIEW_CORNER)
set rc     $::env(VIEW_RC)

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

# The flow's layer settings leave 2 ohm cuts in the database, a tenth of the
# technology LEF's.  Sign-off extracts with the LEF's cut resistances, so
# they are put back before the extraction.
set cut ""
set tech_lef [open $::env(TECH_LEF)]
foreach line [split [read $tech_lef] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut $layer
  } elseif {$cut ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
    puts "views: $cut $ohms ohm a cut"
    set cut ""
  } elseif {[regexp {^\s*END\s} $line]} {
    set cut ""
  }
}
close $tech_lef

# The kit's rules are nominal.  As in sign-off, the corner's copy scales
# every capacitance through the SPEF's unit and keeps the resistances.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $work/npdfe_$corner.nominal.spef

set nominal [open $work/npdfe_$corner.nominal.spef]
set text [read $nominal]
close $nominal
set unit "*C_UNIT $::env(VIEW_CAP_SCALE) PF"
if {![regsub {\*C_UNIT 1 PF} $text $unit text]} {
  error "views: no capacitance unit of 1 PF in the extracted SPEF"
}
set scaled [open $views/npdfe_rc$rc.spef w]
puts -nonewline $scaled $text
close $scaled
unset text
file delete $work/npdfe_$corner.nominal.spef

read_spef $views/npdfe_rc$rc.spef

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The port drivers are left out, because the model would count the clock
# port's driver into every arc.
set ::SIGNOFF_MODE func
set ::npdfe_view_model 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

write_timing_model -library_name npdfe_$corner $views/npdfe_$corner.lib
if {$::env(VIEW_ABSTRACT) eq "1"} {
  write_abstract_lef -bloat_occupied_layers $views/npdfe.lef
}
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1
