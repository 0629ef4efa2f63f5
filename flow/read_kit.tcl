# KIT VIEWS
# The technology LEF, the cell LEFs of the three threshold voltages, and the
# level's own macros.
proc read_kit_lefs {platform extra} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $extra {
    read_lef $lef
  }
}
