# The finishing stage's check of router markers at the notch strips, on
# planted reports: a marker between a notch pin's end and its strip passes,
# and one between a wire and a strip stops it.

set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
source $flow_dir/settings.tcl
read_db $::env(STRIP_DB)
source $flow_dir/notch_strips.tcl
lassign [notch_strips] strips obstructions
set work $::env(STRIP_WORK)
file mkdir $work

# The first pin of the receive edge, and its strip
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set found 0
dict for {key ports} $strips {
  lassign $key layer axis inner low high
  if {$axis eq "x"} {
    set port [lindex [dict keys $ports] 0]
    set found 1
    break
  }
}
if {!$found} {
  error "strip markers fault: no receive strip"
}
set bpin [lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
proc um {value} {
  format %.4f [expr {double($value) / $::dbu}]
}
set pin_marker [format "violation type: Short\n\tsrcs: net:%s obstruction: \n\tbbox = (%s, %s) - (%s, %s) on Layer %s\n" \
  $port [um [expr {$inner - 1}]] [um [$box yMin]] [um [expr {$inner + 1}]] [um [$box yMax]] $layer]
set wire_marker [format "violation type: Short\n\tsrcs: net:%s obstruction: \n\tbbox = (%s, %s) - (%s, %s) on Layer %s\n" \
  net_planted [um $inner] [um [expr {$low + 11136}]] [um [expr {$inner + 9}]] [um [expr {$low + 11160}]] $layer]

set clean $work/pins.rpt
set handle [open $clean w]
puts -nonewline $handle $pin_marker
close $handle
set bad $work/wire.rpt
set handle [open $bad w]
puts -nonewline $handle "$pin_marker$wire_marker"
close $handle

set status 0
if {[catch {check_strip_markers $clean $strips} message]} {
  puts "strip markers fault: the pin's marker alone stopped the check: $message"
  set status 1
}
if {![catch {check_strip_markers $bad $strips} message]} {
  puts "strip markers fault: a wire's marker in the strip passed"
  set status 1
} elseif {![string match "*left 1 markers at the strips*" $message]} {
  puts "strip markers fault: stopped for another cause: $message"
  set status 1
} else {
  puts "strip markers fault: a wire's marker in the strip stops the check ($message)"
}
if {$status} {
  exit 1
}
