# ---------------------------------------------------------------------------
# picture.tcl   layout picture from a stage's DEF
# ---------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply straps would hide the cells.  Display settings are passed with
# the picture, because the viewer takes no other settings without a window.
# The picture shows the die exactly, so that marks can be drawn on it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
           [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
               -display_option [list "Misc/Scale bar" true]]
if {[info exists ::env(PICTURE_CELLS)] && $::env(PICTURE_CELLS)} {
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {{Instances/Physical/Fill cell} false}
}
save_image -area $area -width 800 {*}$options [file normalize $::env(PICTURE_PNG)]
