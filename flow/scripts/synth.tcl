# ============================================================================
# synth.tcl    Flat Yosys synthesis of canoas_tdl to ASAP7 LVT
# ============================================================================

yosys -import

set build $::env(BUILD)
set top $::env(SYNTH_TOP)
source $build/tech/files.tcl
source $build/tech/cell_lists.tcl
file mkdir $build/synth $build/reports

# ----------------------------------------------------------------------------
# Cells, macros and RTL
# ----------------------------------------------------------------------------

set libraries $liberty(SS,$::env(TECH_VT_PRIMARY))
foreach library [concat $libraries $macro_libs] {
  read_liberty -lib $library
}

set slang_options [list --top $top --keep-hierarchy --ignore-assertions -D SYNTHESIS]
foreach directory $::env(SYNTH_INCLUDES) {
  lappend slang_options -I $directory
}
foreach define $::env(SYNTH_DEFINES) {
  lappend slang_options -D $define
}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend slang_options -G $parameter
}
read_slang {*}$slang_options {*}$::env(SYNTH_FILES)

hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Generic synthesis, flat
# ----------------------------------------------------------------------------

yosys proc
flatten
synth -top $top -run coarse:fine
opt -fast -full
memory_map
opt -full

# Each cell is tagged with the module of its source file (every module has
# a file of its own), so that cells can be counted by module after mapping.
set sources {}
foreach file $::env(SYNTH_FILES) {
  lappend sources [file rootname [file tail $file]]
}
foreach module $sources {
  setattr -set module_group "\"$module\"" t:* a:src=*/$module.sv:* %i a:module_group %d
}
setattr -set module_group "\"other\"" t:* a:module_group %d

# Cells that a pass creates carry no tag. They join the module of a
# neighbouring cell of the given kind.
proc tag_new_cells {neighbours} {
  foreach module $::sources {
    setattr -set module_group "\"$module\"" \
      a:module_group=$module {*}$neighbours %x2 t:* %i a:module_group %d
  }
  setattr -set module_group "\"other\"" t:* a:module_group %d
}
set without_macros {}
foreach macro $::env(TECH_MACROS) {
  lappend without_macros t:$macro %d
}

# Techmap leaves the cells that it creates unmapped when they lie outside
# the selection, so each module is mapped again until no coarse cell is left.
# The carry chains of the modules in SYNTH_PREFIX_ADDER_MODULES are mapped
# as Sklansky prefix trees, because their 20- to 32-bit ripple adders set
# the longest paths at 833 ps.
foreach module [concat $sources other] {
  set coarse "t:\$* t:\$_* %d t:\$scopeinfo %d a:module_group=$module %i"
  set maps {}
  if {$module in $::env(SYNTH_PREFIX_ADDER_MODULES)} {
    set maps {-map +/techmap.v -map +/choices/sklansky.v}
  }
  for {set pass 0} {[lindex [tee -q -s result.string select -count {*}$coarse] 0] > 0} {incr pass} {
    if {$pass == 10} {
      error "synth.tcl: coarse cells of $module are left after $pass techmap passes"
    }
    techmap {*}$maps {*}$coarse
    setattr -set module_group "\"$module\"" t:* a:module_group %d
  }
}
opt -fast
opt_clean -purge
tag_new_cells $without_macros

# Registers are named after the wires that they drive, so that equivalence
# and the scan scripts find them by their RTL names.
splitnets
yosys rename -wire t:*DFF*

# ----------------------------------------------------------------------------
# Mapping by module
# ----------------------------------------------------------------------------

set dont_use_options {}
foreach cell $dont_use_synth {
  lappend dont_use_options -dont_use $cell
}

# The reset synchronizers keep their asynchronous flop (DFFASRHQNx1), which
# has no scan twin and stays out of the chains.
set flop_dont_use_options {}
foreach cell [lsearch -all -inline -not $dont_use_synth DFFASRHQN*] {
  lappend flop_dont_use_options -dont_use $cell
}

set seq_library [lsearch -inline $libraries *SEQ*]
dfflibmap -liberty $seq_library {*}$flop_dont_use_options
tag_new_cells {t:DFF* %i}

set liberty_options {}
foreach library $libraries {
  lappend liberty_options -liberty $library
}

# ABC maps one module at a time. The area script leaves sizing and
# buffering to the placer, which sees the wires; the delay script maps with
# area recovery and sizes every gate at synthesis.
set abc_commands(area)  "strash\ndch\nmap -a\ntopo\nstime -c"
set abc_commands(delay) "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
set abc_script $build/synth/abc.script
set script [open $abc_script w]
puts $script $abc_commands($::env(SYNTH_ABC_SCRIPT))
close $script
set abc_constraints $build/synth/abc.constr
set constraints [open $abc_constraints w]
puts $constraints "set_driving_cell $::env(SYNTH_DRIVER)\nset_load $::env(SYNTH_LOAD_FF)"
close $constraints

foreach module [concat $sources other] {
  abc -script $abc_script {*}$liberty_options {*}$dont_use_options \
    -constr $abc_constraints a:module_group=$module
  setattr -set module_group "\"$module\"" t:* a:module_group %d
}

# ----------------------------------------------------------------------------
# Clean-up and constants
# ----------------------------------------------------------------------------

opt_clean -purge
setundef -zero
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$::env(SYNTH_DRIVER) A Y
opt_clean -purge
setattr -set module_group "\"other\"" t:* a:module_group %d

check -assert -mapped

# ----------------------------------------------------------------------------
# Netlist and reports
# ----------------------------------------------------------------------------

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

set area_options [concat $liberty_options -liberty [lindex $macro_libs 0]]
tee -q -o $build/1_synth.stat stat {*}$area_options

proc count {selection} {
  return [lindex [tee -q -s result.string select -count {*}$selection] 0]
}

proc area {selection} {
  set statistics [tee -q -s result.string stat {*}$::area_options {*}$selection]
  if {![regexp {Chip area for [^:]*:\s*([\d.]+)} $statistics -> area]} {
    error "synth.tcl: stat gave no area for $selection"
  }
  return $area
}

set report [open $build/reports/synth_stat.txt w]
puts $report "Synthesis of $top at SS, $::env(TECH_VT_PRIMARY), by source module\n"
puts $report [format "%-24s %8s %8s %12s" module cells flops "area (um2)"]
set listed 0
foreach module [concat $sources other] {
  set cells "t:* a:module_group=$module %i"
  set cell_count [count $cells]
  set area [expr {$cell_count ? [area $cells] : 0.0}]
  puts $report [format "%-24s %8d %8d %12.1f" $module $cell_count [count "$cells t:DFF* %i"] $area]
  incr listed $cell_count
}

set total [count t:*]
if {$listed != $total} {
  error "synth.tcl: the modules list $listed cells of $total"
}
set macro_cells [lmap macro $::env(TECH_MACROS) {string cat t:$macro}]
set macros [count $macro_cells]
set macro_area [expr {$macros ? [area $macro_cells] : 0.0}]
set buffers_and_ties [count "t:BUF* t:TIE*"]
set total_area [area t:*]

puts $report ""
puts $report [format "%-36s %10d" "cells" $total]
puts $report [format "%-36s %10d" "macros" $macros]
puts $report [format "%-36s %10d" "buffers and ties" $buffers_and_ties]
puts $report [format "%-36s %10d" "cells without macros, buffers, ties" [expr {$total - $macros - $buffers_and_ties}]]
puts $report [format "%-36s %10.1f" "standard-cell area (um2)" [expr {$total_area - $macro_area}]]
puts $report [format "%-36s %10.1f" "macro area, Liberty (um2)" $macro_area]
close $report
