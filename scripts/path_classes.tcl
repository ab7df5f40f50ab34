# ============================================================================
# path_classes.tcl    Setup slack by path class at SS
# ============================================================================

# Reads one final database with sign-off's SS parasitics in one mode, sorts
# every setup endpoint into a path class, and splits the worst path of each
# class into clock-to-output, logic, repair buffers, wire, clock skew and
# the derate on the clock path that launch and capture do not share.

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl

set checkpoint $::env(CLASS_CHECKPOINT)
set spef $::env(CLASS_SPEF)
set report_file $::env(CLASS_REPORT)
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)

if {$::env(FLOW_CORNERS) ne "SS"} {
  error "path_classes.tcl: FLOW_CORNERS must be SS alone, not $::env(FLOW_CORNERS)"
}
load_design $checkpoint
if {$spef eq "placement"} {
  estimate_parasitics -placement
} elseif {$spef eq "global_route"} {
  estimate_parasitics -global_routing
} elseif {[file exists $spef]} {
  read_spef -corner SS $spef
} else {
  error "path_classes.tcl: no parasitics at $spef"
}
read_constraints

set macro_masters {}
foreach macro $::env(TECH_MACROS) {
  lappend macro_masters $macro
}

# ----------------------------------------------------------------------------
# Path class of an endpoint
# ----------------------------------------------------------------------------

proc is_macro_pin {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  return [expr {$master in $::macro_masters}]
}

proc path_class {path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]

  if {$start_clock ni {"" NULL} && $end_clock ni {"" NULL} && [get_name $start_clock] ne [get_name $end_clock]} {
    return crossing
  }
  if {[get_property $start is_port] || [get_property $end is_port]} {
    return port
  }
  if {[is_macro_pin $end]} {
    return macro_input
  }
  if {[is_macro_pin $start]} {
    return macro_read
  }
  if {[string match *u_lane.* $end_name]} {
    return blend_lane
  }
  return [unit_of $end_name]
}

# Registers that drive a unit's output port carry the port's name after
# flattening, without the unit's instance name.
set port_registers {
  sequencer   {check_valid entry_load entry_segment even_address odd_address framing
               overrun next_row product_segment level_valid rows_written load_segment}
  config      {acknowledge enable reload_request slope image_rows dither}
  assembler   {even_loaded odd_loaded even_row odd_write_data}
  ring        {request hold_clears hold_fields ring_out}
  phase       {sample_row sample_seen group_phase group_row}
  skew_buffer {blank even_word}
  dose_mapper {entry_bits}
  reset       {core_reset_n ring_reset_n}
}

proc unit_of {pin_name} {
  foreach {pattern unit} {
    *u_dose.* dose_mapper *u_buffer.* skew_buffer u_sequencer.* sequencer u_phase.* phase
    u_assembler.* assembler u_config.* config u_ring.* ring u_*_reset.* reset
  } {
    if {[string match $pattern $pin_name]} {
      return $unit
    }
  }
  regexp {^(gen_group\[\d+\]\.u_group\.)?([A-Za-z_]+)} $pin_name -> group base
  foreach {unit names} $::port_registers {
    if {$base in $names} {
      return $unit
    }
  }
  return [expr {$group ne "" ? "column_group" : "top"}]
}

# Names of the two ends. A later report_checks frees the path objects, so
# only names are kept.
proc path_ends_of {path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set start_instance ""
  if {![get_property $start is_port]} {
    set start_instance [get_full_name [get_cells -of_objects $start]]
  }
  return [dict create start [get_full_name $start] end [get_full_name $end] \
    start_port [get_property $start is_port] end_port [get_property $end is_port] \
    start_instance $start_instance]
}

# ----------------------------------------------------------------------------
# Every setup endpoint at SS
# ----------------------------------------------------------------------------

set path_ends [find_timing_paths -path_delay max -scenes SS -sort_by_slack \
  -group_path_count 1000000 -endpoint_path_count 1]
if {[llength $path_ends] == 0} {
  error "path_classes.tcl: no setup paths found"
}

set classes {}
foreach path_end $path_ends {
  set class [path_class $path_end]
  set slack [get_property $path_end slack]
  if {![dict exists $classes $class]} {
    dict set classes $class [dict create endpoints 0 failing 0 worst $slack tns 0.0 path [path_ends_of $path_end]]
  }
  dict with classes $class {
    incr endpoints
    if {$slack < 0} {
      incr failing
      set tns [expr {$tns + $slack}]
    }
    if {$slack < $worst} {
      set worst $slack
      set path [path_ends_of $path_end]
    }
  }
}

# ----------------------------------------------------------------------------
# Worst path of a class in parts
# ----------------------------------------------------------------------------

# The timing report of the one path is read line by line. Launch clock,
# data and capture clock are told apart by the lines that end each part.
proc path_text {ends} {
  set start [dict get $ends start]
  set end [dict get $ends end]
  set from [expr {[dict get $ends start_port] ? [get_ports $start] : [get_pins $start]}]
  set to [expr {[dict get $ends end_port] ? [get_ports $end] : [get_pins $end]}]
  sta::redirect_string_begin
  report_checks -path_delay max -scenes SS -from $from -to $to \
    -format full_clock_expanded -fields {input_pin} -digits 2
  return [sta::redirect_string_end]
}

proc repair_cell {instance} {
  return [regexp {^(place|fanout|rebuffer|split|wire|max_length|max_cap|clone|sizer|gate|hold|input|output)\d+} $instance]
}

proc path_parts {ends} {
  set text [path_text $ends]
  set section launch
  set launch {}
  set capture {}
  set data {}
  set crpr 0.0
  set setup 0.0
  set uncertainty 0.0
  set external 0.0
  set start_instance [dict get $ends start_instance]
  set start_name [dict get $ends start]

  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]?\s*(input|output) external delay} $line -> value]} {
      if {$section eq "launch" || $section eq "data"} {
        set section data
        set external [expr {$external + $value}]
      } else {
        set external [expr {$external - $value}]
      }
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)} $line -> delay time pin]} {
      set instance [file dirname $pin]
      if {$pin eq $start_name || ($start_instance ne "" && $instance eq $start_instance && $section eq "launch")} {
        if {$section eq "launch" && [string match */CLK $pin]} {
          lappend launch [list $pin $delay $time]
          continue
        }
        set section data
      }
      switch $section {
        launch  { lappend launch [list $pin $delay $time] }
        data    { lappend data [list $pin $delay $time] }
        capture { lappend capture [list $pin $delay $time] }
      }
    } elseif {[regexp {data arrival time} $line] && $section eq "data"} {
      set section between
    } elseif {[regexp {clock \S+ \((rise|fall) edge\)} $line] && $section eq "between"} {
      set section capture
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism} $line -> value]} {
      set crpr $value
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+library setup time} $line -> value]} {
      set setup [expr {-$value}]
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock uncertainty} $line -> value]} {
      set uncertainty [expr {-$value}]
    }
  }
  if {[llength $data] == 0} {
    error "path_classes.tcl: no data path read for [dict get $ends end]"
  }

  # Clock latency at each end and the point where the paths part
  set launch_latency [expr {[llength $launch] ? [lindex $launch end 2] : 0.0}]
  set capture_start [expr {[llength $capture] ? [lindex $capture 0 2] - [lindex $capture 0 1] : 0.0}]
  set capture_latency [expr {[llength $capture] ? [lindex $capture end 2] - $capture_start : 0.0}]
  set launch_pins [lmap point $launch {lindex $point 0}]
  set common_launch 0.0
  set common_capture 0.0
  set common_pin "none"
  foreach point $capture {
    set index [lsearch -exact $launch_pins [lindex $point 0]]
    if {$index >= 0} {
      set common_pin [lindex $point 0]
      set common_launch [lindex $launch $index 2]
      set common_capture [expr {[lindex $point 2] - $capture_start}]
    }
  }
  set launch_own [expr {$launch_latency - $common_launch}]
  set capture_own [expr {$capture_latency - $common_capture}]
  set skew [expr {$capture_own / 0.95 - $launch_own / 1.05}]
  set ocv [expr {$launch_own * 0.05 / 1.05 + $capture_own * 0.05 / 0.95}]

  # Data path by kind of cell
  set clock_to_output 0.0
  set logic 0.0
  set repair 0.0
  set wire 0.0
  set logic_cells 0
  set repair_cells 0
  set previous ""
  foreach point $data {
    lassign $point pin delay time
    set instance [file dirname $pin]
    if {$instance eq "."} {
      set wire [expr {$wire + $delay}]
    } elseif {$previous ne "" && $instance eq [file dirname $previous]} {
      if {$instance eq $start_instance} {
        set clock_to_output [expr {$clock_to_output + $delay}]
      } elseif {[repair_cell $instance]} {
        set repair [expr {$repair + $delay}]
        incr repair_cells
      } else {
        set logic [expr {$logic + $delay}]
        incr logic_cells
      }
    } elseif {$instance eq $start_instance} {
      set clock_to_output [expr {$clock_to_output + $delay}]
    } else {
      set wire [expr {$wire + $delay}]
    }
    set previous $pin
  }

  return [dict create text $text launch_latency $launch_latency capture_latency $capture_latency \
    common_pin $common_pin launch_own $launch_own capture_own $capture_own crpr $crpr \
    skew $skew ocv $ocv clock_to_output $clock_to_output logic $logic logic_cells $logic_cells \
    repair $repair repair_cells $repair_cells wire $wire setup $setup uncertainty $uncertainty \
    external $external]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set period [get_property [get_clocks clk] period]
set report [open $report_file w]
puts $report "Path classes, mode $::SIGNOFF_MODE, clk period $period ps, SS, $checkpoint of $build"
puts $report "parasitics $spef"
puts $report ""
puts $report [format "%-12s %9s %8s %9s %11s" class endpoints failing "worst ps" "TNS ps"]
set order [lsort -command {apply {{a b} {
  expr {[dict get $::classes $a worst] < [dict get $::classes $b worst] ? -1 : 1}
}}} [dict keys $classes]]
foreach class $order {
  dict with classes $class {
    puts $report [format "%-12s %9d %8d %9.1f %11.1f" $class $endpoints $failing $worst $tns]
  }
}
puts $report ""
puts $report "Worst path of each class in parts (ps). Latencies are derated, late at"
puts $report "launch and early at capture. Skew is capture less launch after the common"
puts $report "pin without derate. OCV is the derate on the clock path after that pin."
puts $report ""
puts $report [format "%-12s %7s %6s %6s %8s %6s %7s %6s %6s %6s %6s %6s %6s %6s" \
  class slack clk_q logic "repair" wire ext launch captur common skew ocv crpr setup]
set details {}
foreach class $order {
  set parts [path_parts [dict get $classes $class path]]
  dict with parts {
    puts $report [format "%-12s %7.1f %6.1f %6.1f %2d/%-5.1f %6.1f %7.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f" \
      $class [dict get $classes $class worst] $clock_to_output $logic $repair_cells $repair $wire $external \
      $launch_latency $capture_latency [expr {$launch_latency - $launch_own}] $skew $ocv $crpr $setup]
  }
  lappend details $class [dict get $parts text] [dict get $parts common_pin] [dict get $parts logic_cells]
}
puts $report ""
puts $report "Common pin and logic depth of each worst path"
foreach {class text common cells} $details {
  puts $report [format "%-12s %3d logic cells, paths part after %s" $class $cells $common]
}
foreach {class text common cells} $details {
  puts $report ""
  puts $report "---- $class ----"
  puts $report $text
}
close $report
puts "path_classes.tcl: wrote $report_file"
