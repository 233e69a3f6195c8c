source $::env(FLOW_LIB)/stage.tcl

# One mode a session, because an input delay with a reference pin cannot be replaced. Read on the extracted
# layout as the ECO stage reads them, so that each port delay names its reference register.
set ::clock_tree_built 1
read_platform
read_db $::env(FLOW_DIR)/final.odb
read_spef $::env(FLOW_DIR)/final.spef
read_constraints $::env(VIEW_SDC)

write_sdc $::env(VIEW_FILE)
