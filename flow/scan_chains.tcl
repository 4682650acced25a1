# Scan chains in a written DEF

# Read the scan chain section of a DEF, with the blank line behind it
proc scan_chain_section {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set start [string first "\nSCANCHAINS " $text]
  set end [string first "\nEND SCANCHAINS\n" $text]
  if {$start < 0 || $end < 0} {
    error "scan chains: no scan chains in $path"
  }
  return "[string range $text [expr {$start + 1}] [expr {$end + 15}]]\n"
}

# Add a scan chain section behind the nets of a DEF that the database wrote
# The database keeps no scan chains, so the section is added to the file.
proc add_scan_chains {path section} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set nets_end [string first "\nEND NETS\n" $text]
  set place [string first "\nGROUPS " $text $nets_end]
  if {$place < 0} {
    set place [string first "\nEND DESIGN" $text $nets_end]
  }
  if {$nets_end < 0 || $place < 0} {
    error "scan chains: no place for the scan chains in $path"
  }
  set handle [open $path w]
  puts -nonewline $handle [string range $text 0 $place]
  puts -nonewline $handle $section
  puts -nonewline $handle [string range $text [expr {$place + 1}] end]
  close $handle
}
