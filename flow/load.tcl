source $::env(DESIGN_CONFIG)

set_thread_count $::env(NUM_CORES)

# LIBRARIES
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*] 0]
  }
}
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty $lib
}

# DESIGN
if {[info exists ::env(START_DB)]} {
  read_db $::env(START_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
}

# CONSTRAINTS
# A constraint that matches nothing is only a warning to the timer, so it is
# caught here and stops the run.
with_output_to_variable sdc_log {
  read_sdc $::env(SDC_FILE)
}
puts -nonewline $sdc_log
if {[regexp -line -nocase {^.*warning.*$} $sdc_log unmatched]} {
  error "constraints: $unmatched"
}
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
