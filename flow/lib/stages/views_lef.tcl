read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_db $::env(FLOW_DIR)/final.odb

# every layer that the block uses is blocked over the whole outline
write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
