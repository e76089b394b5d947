# Hand-off views of the routed layout, one step (and one corner) a session

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set step $::env(HANDOFF_STEP)
if {$step ni {abstract constraints model slice}} {
  error "handoff: unknown step '$step'"
}
file mkdir $out_dir $work_dir

# Abstract and slice sites
if {$step eq "abstract"} {
  read_db $::env(ROUTED_DB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Every layer in use is blocked over the whole bounding box here, the notch
  # too. The notch is cut out afterwards, from the die outline of the DEF.
  write_abstract_lef -bloat_occupied_layers $work_dir/abstract_raw.lef

  # The sites get the die size, so that the slice script can turn the block
  # at the top without the block's database
  set die [$block getDieArea]
  set sites_in [open $::env(SLICE_SITES)]
  set sites_out [open $out_dir/slice_sites.txt w]
  puts $sites_out [format "# die %.3f %.3f" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
  puts -nonewline $sites_out [read $sites_in]
  close $sites_in
  close $sites_out

  # The slice script of the hand-off, on the engine's own database
  set slice_instance ""
  set slice_origin {0 0}
  set slice_orient R0
  set slice_action check
  set slice_sites $out_dir/slice_sites.txt
  source $flow_dir/slice_top.tcl
  puts "handoff: abstract and slice sites of [$block getName]"
}

# Slice script on the routed database, with the settings of the environment
if {$step eq "slice"} {
  read_db $::env(ROUTED_DB)
  source $flow_dir/slice_top.tcl
}

# Design at one corner
if {$step in {constraints model}} {
  set corner $::env(HANDOFF_CORNER)
  set mode $::env(HANDOFF_MODE)
  set timing_corners [list $corner]
  source $flow_dir/corners.tcl
  set_thread_count $::env(HANDOFF_THREADS)
  read_db $::env(ROUTED_DB)
  set design [[ord::get_db_block] getName]

  # The sign-off variant of the functional constraints
  unset -nocomplain ::env(LAYOUT_SHIFT_TIMING)
  set ::clock_tree_built 1

  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Parasitics and standalone constraints
if {$step eq "constraints"} {
  # The rules hold one process model, so the extraction is the same at
  # every corner and each corner's file is written from it.
  if {$::env(HANDOFF_EXTRACT)} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
    write_spef $::env(HANDOFF_SPEF)
  }
  read_spef $::env(HANDOFF_SPEF)
  read_sdc $::env(HANDOFF_SDC)

  # Clock arrival at the register that each port group counts from
  proc reference_arrival {clock} {
    set words [at_mean_arrival $clock]
    set index [lsearch -exact $words -reference_pin]
    if {$index < 0} {
      error "handoff: $clock has no reference register on this layout"
    }
    set pin [lindex $words $index+1]
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "handoff: no rising arrival of $clock at [get_full_name $pin]: $text"
    }
    list [get_full_name $pin] $early $late [mean_clock_arrival $clock]
  }

  # The committed file is copied command by command. Delays that count from
  # at_mean_arrival become numbers against the clock port, and values that
  # read the environment are written as they evaluate for sign-off.
  set source [open $::env(HANDOFF_SDC)]
  set lines [split [read $source] \n]
  close $source
  set corner_name [string toupper $corner]
  set output {}
  lappend output "# [string trimleft [lindex $lines 0] {# }], standalone at $corner_name"
  lappend output "# Written from the routed layout with its extracted parasitics. The port delays count from"
  lappend output "# the clock ports and hold this corner's clock arrival, so each corner has its own file."
  set references [dict create]
  set command ""
  foreach line [lrange $lines 1 end] {
    if {$command eq "" && ([string trim $line] eq "" || [string match "#*" [string trim $line]])} {
      lappend output $line
      continue
    }
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    set text [string trimright $command]
    set command ""

    # The file that provides at_mean_arrival also propagates both clocks
    # through the built tree, and the port delays below count from that tree
    if {[regexp {^(\s*)source\s+\S*sdc\.tcl$} $text -> indent]} {
      lappend output "${indent}# The clocks run through the engine's routed clock tree"
      lappend output "${indent}set_propagated_clock \[all_clocks\]"
      continue
    }
    if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $text -> indent name clock]} {
      lassign [reference_arrival $clock] pin early late mean
      dict set references $name [list $clock $early $late]
      lappend output "${indent}# $clock reaches its registers at a mean of [format %.1f $mean] ps at $corner_name. Its port delays count"
      lappend output "${indent}# from $pin, the register nearest that mean, which it"
      lappend output "${indent}# reaches at [format %.3f $early] ps early and [format %.3f $late] ps late."
      continue
    }
    if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+([-0-9.]+)\s+(.+)$} $text \
           -> indent command_name name side delay targets]} {
      if {![dict exists $references $name]} {
        error "handoff: \$$name is not a clock reference: $text"
      }
      lassign [dict get $references $name] clock early late
      # Inputs launch at the late arrival for setup and at the early one for
      # hold. Outputs are captured the other way round.
      set launch [expr {$side eq "max" ? "late" : "early"}]
      set sign 1
      set relation "after"
      if {$command_name eq "set_output_delay"} {
        set launch [expr {$side eq "max" ? "early" : "late"}]
        set sign -1
        set relation "before"
      }
      set value [expr {$delay + $sign * [set $launch]}]
      lappend output "${indent}# $delay ps $relation the $launch arrival of $clock at the reference register"
      lappend output "${indent}$command_name -clock $clock -$side [format %.3f $value] $targets"
      continue
    }
    foreach name [dict keys $references] {
      if {[regexp "\\\$$name\\M" $text]} {
        error "handoff: no rule to write a number for: $text"
      }
    }
    if {[regexp {^(\s*)set\s+(\w+)\s+(.*::env\(.*)$} $text -> indent name value]} {
      lappend output "${indent}set $name [uplevel #0 [list subst $value]]"
      continue
    }
    if {[string match "*at_mean_arrival*" $text] || [string match "*mean_clock_arrival*" $text]} {
      error "handoff: no rule to write the clock arrival in: $text"
    }
    lappend output $text
  }
  set sdc_file $out_dir/${design}_${mode}_$corner.sdc
  set handle [open $sdc_file w]
  puts $handle [join $output \n]
  close $handle
  puts "handoff: $sdc_file from $::env(HANDOFF_SDC), references [dict keys $references]"
}

# Timing model
# write_timing_model counts an input's driving cell into every arc, so the
# model reads a copy of the constraints without set_driving_cell.
if {$step eq "model"} {
  read_spef $::env(HANDOFF_SPEF)
  read_sdc $::env(HANDOFF_MODEL_SDC)
  set library ${design}_${mode}_$corner
  set raw_file $work_dir/$library.lib
  write_timing_model -library_name $library -cell_name $design $raw_file

  set handle [open $raw_file]
  set text [read $handle]
  close $handle
  set note "$design, $mode mode at [string toupper $corner], from the routed layout with extracted parasitics.\
    The SRAM macros have a typical view only, so arcs through them are estimates.\
    Setup and hold arcs include the on-chip variation of the constraints, and delay arcs do not,\
    since the top applies its own derate to them."
  set count [regsub {comment : "";} $text "comment : \"$note\";" text]
  if {$count != 1} {
    error "handoff: $raw_file has $count empty comment attributes, one expected"
  }
  set handle [open $out_dir/$library.lib w]
  puts -nonewline $handle $text
  close $handle
  puts "handoff: $out_dir/$library.lib"
}
