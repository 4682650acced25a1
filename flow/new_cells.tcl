# New cells in a placed layout

# Record the place and orientation of every cell, by name
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Create one spare cluster, every input on the tie's low output, and return its cells, tie first
# Each type is given as type, master and its counts in a small and a large cluster.
proc create_spare_cluster {name types tie_master large} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set tie [odb::dbInst_create $block [$db findMaster $tie_master] spare_${name}_tie]
  set tie_net [odb::dbNet_create $block spare_${name}_tie_lo]
  [$tie findITerm LO] connect $tie_net
  set cells [list $tie]
  foreach {type master small_count large_count} $types {
    set count [expr {$large ? $large_count : $small_count}]
    for {set index 1} {$index <= $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${name}_${type}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend cells $inst
    }
  }
  return $cells
}

# Place new cells at their targets and legalize them with every other cell locked
# A target is the cell and its centre in database units.
proc legalize_new_cells {targets} {
  set new [dict create]
  foreach target $targets {
    dict set new [[lindex $target 0] getName] 1
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $new [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
      lappend held [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  foreach target $targets {
    lassign $target inst x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement
}

# Stop if a cell of the start layout no longer stands where it stood
proc check_unmoved {places stage start} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} {
      continue
    }
    lassign [dict get $places $name] x y orient
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
      puts "$stage: $start cell $name moved"
      incr moved
    }
  }
  if {$moved > 0} {
    error "$stage: $moved cells of the $start layout moved in legalization"
  }
}
