source $::env(FLOW_DIR)/load.tcl

# TIMING VIEW OF ONE CORNER
# Each corner is written in a session of its own, because with several
# corners loaded every view would get the slow corner's clock-to-output. The
# constraints are the copy without input drivers, which the model would
# otherwise count into every arc.
set design $::env(DESIGN_NAME)
read_spef $::env(RESULTS_DIR)/final.spef
write_timing_model -library_name ${design}_$corners $::env(RESULTS_DIR)/${design}_$corners.lib
