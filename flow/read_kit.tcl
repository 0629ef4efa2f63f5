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

# Timing views of one process corner (SS, TT or FF) for a session of one
# corner, with the level's own views after the kit's.
proc read_kit_libs {platform process extra} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {LVT RVT SLVT} {
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*]] 0]
    }
  }
  foreach lib $extra {
    read_liberty $lib
  }
}
