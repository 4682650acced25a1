# LEF abstract of the SAFT engine

source flow/settings.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(VIEW_DATABASE)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$top.lef
