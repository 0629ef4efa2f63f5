set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(EXTRA_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# DRAWING
# Wires and the grid are left out, so cells, macros and their keep-outs
# stay legible. At the top a cell is smaller than a pixel, so the picture
# shows the placement density instead.
set block [ord::get_db_block]
set resolution [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron] / $::env(IMAGE_WIDTH)}]
set options [list -display_option {Nets/* false} -display_option {Instances/Physical/* false}]
if {$::env(IMAGE_DENSITY)} {
  lappend options -display_option {{Heat Maps/Placement Density} true}
}
save_image -resolution $resolution {*}$options $::env(IMAGE)
