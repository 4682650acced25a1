# Parasitic extraction of a routed stage

source flow/settings.tcl
set stage $::env(EXTRACT_STAGE)
set output $::env(EXTRACT_OUTPUT)
read_stage $stage

# Extract with the kit's rules at each RC corner
# The calibre rules are used because the kit's other set gives about half the capacitance.
foreach rc {max nom min} {
  extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.$rc.calibre
  write_spef ${output}_$rc.spef
}
