source $::env(DESIGN_CONFIG)

set_thread_count $::env(NUM_CORES)

# LIBRARIES
source $::env(FLOW_DIR)/read_kit.tcl
set platform $::env(PLATFORM_DIR)
read_kit_lefs $platform $::env(ADDITIONAL_LEFS)

# Placement times the slow corner alone. Later stages name their corners
# (CORNERS), and each corner gets the kit's libraries of its process and the
# level's own views for that corner.
set corners slow
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set process [dict get {slow SS typical TT fast FF} $corner]
  set option {}
  if {[llength $corners] > 1} {
    set option [list -corner $corner]
  }
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {LVT RVT SLVT} {
      read_liberty {*}$option [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*]] 0]
    }
  }
  set libraries $::env(ADDITIONAL_LIBS)
  if {[info exists ::env(CORNER_LIBS_$corner)]} {
    lappend libraries {*}$::env(CORNER_LIBS_$corner)
  }
  foreach lib $libraries {
    read_liberty {*}$option $lib
  }
}

# DESIGN
if {[info exists ::env(START_DB)]} {
  read_db $::env(START_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
}

# CONSTRAINTS
# Behind the clock tree the port budgets count from the registers' mean
# clock arrival, which the constraints find only once this flag is set.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}

source $::env(FLOW_DIR)/read_constraints.tcl
read_checked_sdc $::env(SDC_FILE) constraints
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
