# Pins that the routed edits act on, found by name

# Reset pins that get a delay cell: pattern, then the number of pins
set core_reset_targets {
  {u_core_reset*sync_q*/RESETN} 2
  {g_port_reset*copy_q*/RESETN} 4
}

# Fabric reset synchronizer pins that the tree stage delays
set fabric_reset_targets {
  {u_fabric_reset*sync_q*/RESETN} 2
}

# A pattern that matches nothing would make its edit a silent no-op, so each
# pattern must find exactly its count. A renamed instance after a change of
# synthesis stops the stage here rather than leaving a reset path unpadded.
proc edit_pins {targets} {
  set pins {}
  foreach {pattern count} $targets {
    set found [get_pins -quiet -hierarchical $pattern]
    if {[llength $found] != $count} {
      error "edit targets: $pattern matches [llength $found] pins, $count expected"
    }
    lappend pins {*}$found
  }
  return $pins
}
