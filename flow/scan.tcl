# Scan flop swap of the SAFT engine

source flow/settings.tcl
read_stage 5_pdn

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every flop for its scan twin
# The twin's scan data takes the flop's own output until the chains are stitched, so that
# shifting holds each flop and no scan input is left open.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df\w+)$} $master_name -> kind]} {
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__s$kind]
  if {$twin eq "NULL"} {
    error "scan: $master_name has no scan twin"
  }

  # Note the connections and the place of the old flop
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  set region [$inst getRegion]

  # Make the twin under the same name and wire it up
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  if {$region ne "NULL"} {
    $region addInst $scan_flop
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  set output [expr {[dict exists $connections Q] ? [dict get $connections Q] : [dict get $connections Q_N]}]
  [$scan_flop findITerm SCD] connect $output
  if {$status ne "NONE"} {
    $scan_flop setLocation {*}$location
    $scan_flop setOrient $orientation
    $scan_flop setPlacementStatus $status
  }
  incr swapped
}
puts "scan: $swapped flops swapped for their scan twins"

# Connect the supplies of the new flops
global_connect

write_db $flow_dir/6_scan.odb
