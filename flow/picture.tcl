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
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list "Misc/Scale bar" true] \
  [file normalize $::env(PICTURE_PNG)]
