# LEF abstract of the SAFT engine

source flow/settings.tcl
read_stage 12_finish
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/saft.lef
