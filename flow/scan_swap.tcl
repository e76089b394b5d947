# Scan flops: every DFFHQN becomes the SDFH of the same drive and Vt
#
# Chains are stitched after global placement. Until then SE is held on
# scan_en and SI takes the flop's own output, so that shift mode has no
# open input and no tie cell is added per flop.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net to hold the scan enables"
}

# The scan flop has two more pins, so the cell is rebuilt under its own name
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan twin for [$inst getName] ($master_name)"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  set output [[$inst findITerm QN] getNet]
  if {$output ne "NULL"} {
    [$inst findITerm SI] connect $output
  }
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQ} [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "scan swap: $swapped flops swapped, $plain plain flops left"
if {$plain > 0} {
  error "$plain plain flops have no scan twin"
}
