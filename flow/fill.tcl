source $::env(FLOW_DIR)/load.tcl

# DECAP AND FILLER CELLS
# Every gap in the rows is filled, widest cells first, so the wells and rails
# run unbroken and the free trunk and arm area holds decoupling cells. This
# comes before detailed routing, because the decaps' M1 shapes could break
# spacing to wires drawn before them.
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
check_placement -verbose

global_connect
source $::env(FLOW_DIR)/supply_check.tcl
write_db $::env(RESULT_DB)
