# ============================================================================
# check_clock_slew.tcl    Clock-path slew against the SDC limit
# ============================================================================

# Run from the project root:
#   BUILD=build/flow FLOW_ROOT=$PWD openroad -exit -no_init scripts/check_clock_slew.tcl
# CLOCK_SLEW_SDC names further SDC files read after the project's own, and
# CLOCK_SLEW_DB another checkpoint than final.odb.

set ::env(FLOW_CORNERS) {SS TT FF}
source $::env(FLOW_ROOT)/flow/scripts/setup.tcl

set checkpoint [expr {[info exists ::env(CLOCK_SLEW_DB)] ? $::env(CLOCK_SLEW_DB) : "final.odb"}]
set extra_sdc [expr {[info exists ::env(CLOCK_SLEW_SDC)] ? $::env(CLOCK_SLEW_SDC) : ""}]
set modes {func shift}
set report_file $build/reports/clock_slew.rpt

# ----------------------------------------------------------------------------
# Clock-path limit as the SDC sets it
# ----------------------------------------------------------------------------

# set_max_transition is wrapped so that the last -clock_path value that the
# SDC gives is kept. A limit on data paths or ports is not a clock limit.
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set values [lsearch -all -inline -regexp $args {^[0-9.eE+-]+$}]
    set ::clock_path_limit [lindex $values 0]
  }
  sdc_set_max_transition {*}$args
}

proc read_mode {mode} {
  set ::SIGNOFF_MODE $mode
  set ::clock_path_limit ""
  read_constraints
  foreach sdc $::extra_sdc {
    read_sdc $sdc
  }
}

# ----------------------------------------------------------------------------
# Layout and extracted parasitics
# ----------------------------------------------------------------------------

set ::SIGNOFF_MODE [lindex $modes 0]
load_design $checkpoint

set spef $build/reports/clock_slew.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef

# ----------------------------------------------------------------------------
# Pins of both clock trees
# ----------------------------------------------------------------------------

# Every pin on a net from a clock port to the register clock pins, through
# buffers, inverters and clock gates.
proc passes_clock {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^(BUF|INV|CKINV|ICG)} $master]
}

set block [ord::get_db_block]
set clock_pins {}
foreach port {clk ring_clk} {
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      lappend clock_pins $pin_name
      if {[$iterm isOutputSignal] || ![passes_clock $inst]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
set clock_pins [lsort -unique $clock_pins]

# ----------------------------------------------------------------------------
# Worst slew by mode and corner
# ----------------------------------------------------------------------------

set report [open $report_file w]
puts $report [format "%-6s %-6s %8s %8s %6s %6s  %s" mode corner limit worst over unread "worst pin"]
set failed 0

foreach mode $modes {
  read_mode $mode
  foreach corner $::env(FLOW_CORNERS) {
    read_spef -corner $corner $spef
  }

  if {$clock_path_limit eq ""} {
    puts "check_clock_slew: the SDC sets no clock-path max transition in mode $mode"
    set failed 1
    continue
  }

  foreach corner $::env(FLOW_CORNERS) {
    set worst 0.0
    set worst_pin ""
    set over 0
    set unread 0
    foreach pin_name $clock_pins {
      set pin [sta::find_pin $pin_name]
      set slew ""
      foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
          set value [$vertex slew_scenes_string $edge [list [sta::find_scene $corner]] max 0 3]
          if {[string is double -strict $value] && ($slew eq "" || $value > $slew)} {
            set slew $value
          }
        }
      }
      if {$slew eq ""} {
        incr unread
        continue
      }
      if {$slew > $clock_path_limit} {
        incr over
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $pin_name
      }
    }
    set line [format "%-6s %-6s %8.1f %8.1f %6d %6d  %s" $mode $corner $clock_path_limit $worst $over $unread $worst_pin]
    puts $report $line
    puts "check_clock_slew: $line"
    if {$over > 0 || $unread > 0} {
      set failed 1
    }
  }
}

puts $report "[llength $clock_pins] clock pins, slews in ps, extracted parasitics of $checkpoint"
close $report

if {$failed} {
  puts "check_clock_slew: FAIL"
  exit 1
}
puts "check_clock_slew: PASS"
