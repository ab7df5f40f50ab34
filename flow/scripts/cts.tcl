# ============================================================================
# cts.tcl    Clock trees, macro clock taps and post-tree repair
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
load_design 4_place.odb

set block [ord::get_db_block]
set report_file $build/reports/cts.rpt
file delete $report_file

# ----------------------------------------------------------------------------
# Macro clock pins off the net
# ----------------------------------------------------------------------------

# The tree builder gives the SRAMs a macro tree of their own that lands far
# from the register leaves. Their pins are taken off here and hung from the
# register tree after it is built.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    lappend macros $inst
  }
}
puts "cts.tcl: [llength $macros] macro clock pins taken off clk"

# ----------------------------------------------------------------------------
# Clock tree synthesis
# ----------------------------------------------------------------------------

# Clock gates are built as plain sinks, and those of clk are moved up the
# tree below. With the tree builder's own balance, chains of delay buffers
# at the gates and at the register root added about 100 ps of insertion to
# clk, and its gated groups still lay up to 50 ps from the free registers.
# Dummy loads are left out, because the tree builder takes the dummy cell
# from the FF library of a two-corner session and then stops (CTS-0118).
clock_tree_synthesis \
  -buf_list $::env(CTS_TREE_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_buffer $::env(CTS_LEAF_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -sink_clustering_enable \
  -repair_clock_nets \
  -no_insertion_delay \
  -apply_ndr none \
  -dont_use_dummy_load

set ::clock_tree_built 1
read_constraints
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree helpers
# ----------------------------------------------------------------------------

proc is_tree_cell {inst} {
  return [expr {[[$inst getMaster] getName] in $::clock_buffers}]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# Nets of one clock ahead of any clock gate
proc tree_nets {root} {
  set nets {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[is_tree_cell $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $nets
}

proc register_clock_pins {nets} {
  set pins {}
  foreach net $nets {
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {![is_tree_cell $inst] && ![is_clock_gate $inst] && ![[$inst getMaster] isBlock]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# Late arrival at SS (max) or early arrival at FF (min)
proc arrival {iterm {side max}} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_${side}_rise]
}

proc mean_arrival {iterms {side max}} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [arrival $iterm $side]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# The tree net that brings a tap pin closest to its required arrival.
# A net is judged by the arrival at its pin nearest the tap plus the Elmore
# delay of the tap wire on M5 at SS (about 16 ps at 100 um). The current
# net is kept unless another is better by tap_hysteresis.
proc best_tap {current candidates point required {side max}} {
  set best $current
  set best_cost 1e9
  foreach net $candidates {
    set nearest ""
    set reach 1e9
    foreach iterm [loads $net] {
      if {[is_clock_gate [$iterm getInst]]} {
        continue
      }
      lassign [location $iterm] x y
      set span [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$span < $reach} {
        set nearest $iterm
        set reach $span
      }
    }
    if {$nearest eq "" || $reach > $::tap_reach} {
      continue
    }
    set estimate [expr {[arrival $nearest $side] + 0.0016 * $reach * $reach}]
    set cost [expr {abs($estimate - $required) + ($net eq $current ? 0.0 : $::tap_hysteresis)}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

# Tree nets in order of estimated closeness to the required arrival
proc ranked_taps {candidates point required side} {
  set scored {}
  foreach net $candidates {
    set reach 1e9
    set nearest ""
    foreach iterm [loads $net] {
      lassign [location $iterm] x y
      set span [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$span < $reach} {
        set nearest $iterm
        set reach $span
      }
    }
    if {$nearest ne "" && $reach <= $::tap_reach} {
      set estimate [expr {[arrival $nearest $side] + 0.0016 * $reach * $reach}]
      lappend scored [list $net [expr {abs($estimate - $required)}]]
    }
  }
  if {[llength $scored] == 0} {
    error "cts.tcl: no clock tree net within $::tap_reach um of $point"
  }
  return [lmap entry [lsort -real -index 1 $scored] {lindex $entry 0}]
}

proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

set clock_root [[$block findBTerm clk] getNet]

# The net of the root buffer takes no gate, port leaf or macro tap. Loaded
# with them, it was split three times in series for slew, and every
# register of clk sat three BUFx12f stages deeper (run r12W).
set root_nets {}
foreach iterm [loads $clock_root] {
  if {[is_tree_cell [$iterm getInst]]} {
    lappend root_nets [[[$iterm getInst] findITerm Y] getNet]
  }
}

# Register clock pins that each port reaches through the tree and its gates
proc clocked_registers {port} {
  set root [[ord::get_db_block] findBTerm $port]
  set nets [tree_nets [$root getNet]]
  set pins [register_clock_pins $nets]
  foreach net $nets {
    foreach iterm [loads $net] {
      if {[is_clock_gate [$iterm getInst]]} {
        lappend pins {*}[register_clock_pins [tree_nets [[[$iterm getInst] findITerm GCLK] getNet]]]
      }
    }
  }
  return [llength $pins]
}
set built_registers [dict create clk [clocked_registers clk] ring_clk [clocked_registers ring_clk]]

# ----------------------------------------------------------------------------
# Slew on long tree nets
# ----------------------------------------------------------------------------

# The tree builder buffers against the Liberty slew limit (320 ps), so its
# upper nets reached 11 to 17 leaf buffers across up to 200 um, and their
# far pins 165 ps at SS on the routed block (run f3-route). The SDC limits
# the clock path to 60 ps. Each tree net over clock_slew_target at either
# corner is split by location into groups of about clock_group_span um,
# each driven from its centroid. The split comes ahead of the gate and
# port-leaf balance below, which absorbs any added stage.
set clock_slew_target 45.0
set clock_group_span 45.0
set split_buffer [lsearch -inline $clock_buffers BUFx12f_*]
proc pin_slew {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set value [$vertex slew_scenes_string $edge [sta::scenes] max 0 3]
      if {[string is double -strict $value] && $value > $worst} {
        set worst $value
      }
    }
  }
  return $worst
}

proc driven_tree_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ([is_tree_cell [$driver getInst]] || [is_clock_gate [$driver getInst]])} {
      lappend nets $net
    }
  }
  return $nets
}

# Plain k-means on pin locations, seeded in order along the longer side
proc location_groups {iterms count} {
  set points [lmap iterm $iterms {location $iterm}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set order [lsort -real -indices [lmap point $points {lindex $point $axis}]]
  set centers {}
  for {set group 0} {$group < $count} {incr group} {
    set pick [lindex $order [expr {($group * 2 + 1) * [llength $order] / ($count * 2)}]]
    lappend centers [lindex $points $pick]
  }
  foreach round {1 2 3 4 5 6 7 8 9 10} {
    set members [lrepeat $count {}]
    for {set index 0} {$index < [llength $points]} {incr index} {
      set point [lindex $points $index]
      set best 0
      set best_span 1e12
      for {set group 0} {$group < $count} {incr group} {
        set center [lindex $centers $group]
        set span [expr {abs([lindex $point 0] - [lindex $center 0]) + abs([lindex $point 1] - [lindex $center 1])}]
        if {$span < $best_span} {
          set best $group
          set best_span $span
        }
      }
      lset members $best [concat [lindex $members $best] $index]
    }
    set centers [lmap group $members center $centers {
      if {[llength $group] == 0} {
        set center
      } else {
        list [expr {[tcl::mathop::+ {*}[lmap index $group {lindex $points $index 0}]] / [llength $group]}] \
             [expr {[tcl::mathop::+ {*}[lmap index $group {lindex $points $index 1}]] / [llength $group]}]
      }
    }]
  }
  set groups {}
  foreach group $members center $centers {
    if {[llength $group] > 0} {
      lappend groups $center [lmap index $group {lindex $iterms $index}]
    }
  }
  return $groups
}

# Where the driver is a tree buffer fed by another tree buffer, the first
# group stays with it and each other group gets a copy of it, so that every
# register keeps the same number of stages. A buffer added below the driver
# put the groups one stage behind the rest of the tree, and the free
# registers of clk spread 86 ps at SS (release build of commit e4ab4e8).
# Copies are kept off clock gates and ports, whose drive is weak, so below
# those each group gets a buffer, which delays the whole branch alike.
proc can_copy {driver} {
  if {![is_tree_cell $driver]} {
    return 0
  }
  set parent [[$driver findITerm A] getNet]
  if {$parent eq "NULL" || [$parent getFirstOutput] eq "NULL"} {
    return 0
  }
  return [is_tree_cell [[$parent getFirstOutput] getInst]]
}

proc split_net {net groups {keep_first 1}} {
  set block [ord::get_db_block]
  set driver [[$net getFirstOutput] getInst]
  set input [$driver findITerm A]
  set clone [can_copy $driver]
  lassign [location [$net getFirstOutput]] driver_x driver_y
  set first $keep_first
  foreach {center group} $groups {
    # A lone pin gets its buffer halfway along the wire from the driver.
    if {[llength $group] == 1} {
      set center [list [expr {([lindex $center 0] + $driver_x) / 2}] [expr {([lindex $center 1] + $driver_y) / 2}]]
    }
    set x [ord::microns_to_dbu [lindex $center 0]]
    set y [ord::microns_to_dbu [lindex $center 1]]
    if {$clone && $first} {
      $driver setLocation $x $y
      set first 0
      continue
    }
    set name "clock_split_$::split_count"
    incr ::split_count
    set master [expr {$clone ? [$driver getMaster] : [[ord::get_db] findMaster $::split_buffer]}]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set group_net [odb::dbNet_create $block "${name}_clock"]
    $group_net setSigType CLOCK
    foreach iterm $group {
      move_pin $iterm $group_net
    }
    [$buffer findITerm A] connect [expr {$clone ? [$input getNet] : $net}]
    [$buffer findITerm Y] connect $group_net
  }
  return $clone
}

proc split_slow_nets {label} {
  foreach pass {1 2 3 4 5} {
    set split 0
    foreach net [driven_tree_nets] {
      set sinks [loads $net]
      if {[llength $sinks] < 2} {
        continue
      }
      set worst [tcl::mathfunc::max {*}[lmap iterm $sinks {pin_slew $iterm}]]
      if {$worst <= $::clock_slew_target} {
        continue
      }
      set points [lmap iterm $sinks {location $iterm}]
      set xs [lmap point $points {lindex $point 0}]
      set ys [lmap point $points {lindex $point 1}]
      set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
                          [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
      set count [expr {min([llength $sinks], max(2, int(ceil($span / $::clock_group_span))))}]
      set how [expr {[split_net $net [location_groups $sinks $count]] ? "copies of its driver" : "buffers"}]
      puts "cts.tcl: $label slew pass $pass splits [$net getName] ([format %.1f $worst] ps) into $count by $how"
      incr split
    }
    puts "cts.tcl: $label slew pass $pass split $split tree nets"
    if {$split == 0} {
      break
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
}

set split_count 0
split_slow_nets "tree"

# ----------------------------------------------------------------------------
# Clock gate taps
# ----------------------------------------------------------------------------

# Each clock gate is moved to the tree net that brings the mean arrival of
# its registers at SS nearest to that of the free registers. A gate within
# tap_tolerance stays. A move changes the load on the trunk, so the passes
# stop at the seventh and each gate goes back to the net where it came
# closest.
# A tap wire of 40 um on M5 adds about 8 ps of slew at SS; at 80 um the
# moved gates took 78 to 98 ps (run c1-cts).
set tap_reach 40.0
set tap_hysteresis 5.0
set tap_tolerance 10.0


# Gates join only nets whose far pins are under
# tap_slew_limit, since a gate hung on a trunk net took up to 118 ps
# (run c1-cts). Macro taps need the early nets and take any.
set tap_slew_limit 30.0

proc tap_candidates {root {slew_limit 1e9}} {
  set candidates {}
  foreach net [tree_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match macro_tap_* [[$driver getInst] getName]] || $net in $::root_nets} {
      continue
    }
    set sinks [loads $net]
    if {[llength $sinks] > 0 && [tcl::mathfunc::max {*}[lmap iterm $sinks {pin_slew $iterm}]] > $slew_limit} {
      continue
    }
    lappend candidates $net
  }
  return $candidates
}

proc prune_tree {root} {
  set removed 0
  set pruning 1
  while {$pruning} {
    set pruning 0
    foreach net [tree_nets $root] {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [llength [loads $net]] == 0} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
        incr removed
        set pruning 1
        break
      }
    }
  }
  return $removed
}

# Each pass records the offset of every branch on its present net, and the
# end puts each branch back on the net where it came closest.
proc record_offset {history_name pin offset} {
  upvar $history_name history
  dict lappend history $pin [list [$pin getNet] $offset]
}

proc restore_best {history} {
  set moves 0
  dict for {pin tried} $history {
    set best [lindex [lsort -real -index 1 [lmap entry $tried {list [lindex $entry 0] [expr {abs([lindex $entry 1])}]}]] 0 0]
    if {$best ne [$pin getNet]} {
      move_pin $pin $best
      incr moves
    }
  }
  return $moves
}

# Clock gates of one clock with their gated nets
proc gates {root} {
  set found {}
  foreach net [tree_nets $root] {
    foreach iterm [loads $net] {
      if {[is_clock_gate [$iterm getInst]]} {
        lappend found $iterm [[[$iterm getInst] findITerm GCLK] getNet]
      }
    }
  }
  return $found
}

# Branches as pairs of an input pin and the register clock pins judged
# below it
proc gate_branches {root} {
  set found {}
  foreach {gate output} [gates $root] {
    lappend found $gate [register_clock_pins [tree_nets $output]]
  }
  return $found
}

# Gates and port leaves take the slew filter and one move a net in each
# pass, so that they do not pile onto a net. Gates reach 40 um and port
# leaves 60 um. Without the filter a leaf on a trunk net took 111 ps at its
# input (make signoff build of commit 34845ad), and without the one move a
# net ten leaves joined one net 55 um from its driver, at up to 88 ps
# (run dev-route).
proc branch_offset {input} {
  set name [[$input getInst] getName]
  return [expr {[dict exists $::branch_offsets $name] ? [dict get $::branch_offsets $name] : 0.0}]
}

proc balance_branches {root branches label {kind gates}} {
  set history {}
  set saved_reach $::tap_reach
  if {$kind ne "gates"} {
    set ::tap_reach 60.0
  }
  foreach pass {1 2 3 4 5 6 7} {
    set candidates [tap_candidates $root $::tap_slew_limit]
    set free_mean [mean_arrival [register_clock_pins [tree_nets $root]]]
    set moves 0
    foreach {input pins} $branches {
      set target [branch_offset $input]
      set offset [expr {[mean_arrival $pins] - $free_mean - $target}]
      record_offset history $input $offset
      if {$pass == 7 || abs($offset) <= $::tap_tolerance} {
        continue
      }
      # A leaf may not join a net below itself, such as one that the slew
      # split hung from it, since that cuts its registers off the clock.
      set own [[$input getInst] getFirstOutput]
      set allowed $candidates
      foreach below [tree_nets [$own getNet]] {
        set allowed [lsearch -all -inline -not -exact $allowed $below]
      }
      set stage [expr {$offset + $target + $free_mean - [arrival $input]}]
      set best [best_tap [$input getNet] $allowed [location $input] [expr {$free_mean + $target - $stage}]]
      if {$best ne [$input getNet]} {
        move_pin $input $best
        set candidates [lsearch -all -inline -not -exact $candidates $best]
        incr moves
      }
    }
    puts "cts.tcl: $label pass $pass on [$root getName] moved $moves"
    if {$moves == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
  puts "cts.tcl: [restore_best $history] $label put back on their best net,\
 [prune_tree $root] idle buffers removed"
  set ::tap_reach $saved_reach
  detailed_placement
  estimate_parasitics -placement
}

# Branches that sit off the free registers on purpose, in ps at SS. The
# ring's holding register copies the whole ring body in one edge, and with
# both gated trees balanced to the same mean the copy took about 620 hold
# buffers (release 1.1), so the body's clock trails the holding register's.
set branch_offsets [dict create \
  u_ring.u_body_gate.gate  $::env(CTS_RING_BODY_LAG)]

balance_branches $clock_root [gate_branches $clock_root] gates

# ----------------------------------------------------------------------------
# Stage sample registers
# ----------------------------------------------------------------------------

# The input paths into the 33 stage sample registers carry 120 um from the
# south pins and set the worst slack of every stage at 833 ps, while the
# adder and compare paths out of them keep about 30 ps more (run r13c,
# runs/speed.rst). The registers get a leaf buffer of their own, lagged
# FLOW_STAGE_SAMPLE_LAG ps behind the mean of the free registers at SS, as
# the placement stage planned it (planned_skew in setup.tcl).
#
# Hung on a leaf net, the leaf added a whole buffer stage and lagged 39 ps
# (run r13g), and the tree offers no net between a leaf and its parent.
# The leaf therefore hangs on the parent net of the leaf that clocked the
# registers, behind a delay buffer whose size is chosen for the lag.
set sample_pins [lmap inst [stage_sample_registers] {$inst findITerm CLK}]
set sum_x 0.0
set sum_y 0.0
foreach iterm $sample_pins {
  lassign [location $iterm] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set sample_x [ord::microns_to_dbu [expr {$sum_x / [llength $sample_pins]}]]
set sample_y [ord::microns_to_dbu [expr {$sum_y / [llength $sample_pins]}]]
set parent_net [[[[[lindex $sample_pins 0] getNet] getFirstOutput] getInst] findITerm A]
set parent_net [$parent_net getNet]

set sample_delay [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_LEAF_BUFFER)] clock_skew_stage_delay]
set sample_leaf [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_LEAF_BUFFER)] clock_skew_stage]
set delay_net [odb::dbNet_create $block clock_skew_stage_delay_clock]
set sample_net [odb::dbNet_create $block clock_skew_stage_clock]
foreach inst [list $sample_delay $sample_leaf] {
  $inst setLocation $sample_x $sample_y
  $inst setPlacementStatus PLACED
}
$delay_net setSigType CLOCK
$sample_net setSigType CLOCK
[$sample_delay findITerm A] connect $parent_net
[$sample_delay findITerm Y] connect $delay_net
[$sample_leaf findITerm A] connect $delay_net
[$sample_leaf findITerm Y] connect $sample_net
foreach iterm $sample_pins {
  move_pin $iterm $sample_net
}
prune_tree $clock_root
global_connect
detailed_placement

# Delay buffer size
set lag_tries {}
foreach name $::env(CTS_SAMPLE_DELAY_BUFFERS) {
  $sample_delay swapMaster [[ord::get_db] findMaster $name]
  estimate_parasitics -placement
  set lag [expr {[mean_arrival $sample_pins] - [mean_arrival [register_clock_pins [tree_nets $clock_root]]]}]
  lappend lag_tries [list $name $lag [expr {abs($lag - $::env(FLOW_STAGE_SAMPLE_LAG))}]]
  puts "cts.tcl: stage sample delay $name, lag [format %.1f $lag] ps at SS"
}
set best [lindex [lsort -real -index 2 $lag_tries] 0]
$sample_delay swapMaster [[ord::get_db] findMaster [lindex $best 0]]
dict set branch_offsets clock_skew_stage_delay $::env(FLOW_STAGE_SAMPLE_LAG)
puts "cts.tcl: [llength $sample_pins] stage sample registers on their own leaf behind [lindex $best 0],\
 [format %.1f [lindex $best 1]] ps after the free registers at SS against $::env(FLOW_STAGE_SAMPLE_LAG) ps planned"
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port register leaves
# ----------------------------------------------------------------------------

# Sign-off holds the registers on port paths to within 5% of the period of
# the mean arrival, and the tree builder's leaves spread 100 ps. Each free
# leaf buffer that clocks a port register of clk is moved like a gate, judged
# by its port registers alone. The port registers are found by timing from
# the data ports, so scan, clock and reset ports are left out.
set data_inputs {}
foreach port [all_inputs] {
  if {![regexp {^(clk|ring_clk|rst_n|ring_rst_n|scan_en|scan_in.*)$} [get_full_name $port]]} {
    lappend data_inputs [sta::find_pin [get_full_name $port]]
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_full_name $port]]} {
    lappend data_outputs [sta::find_pin [get_full_name $port]]
  }
}

# Register pins next to the ports, endpoints of the inputs' fanout and
# startpoints of the outputs' fanin. Registers and leaves are kept in order
# of their names, since object handles change from run to run and an order
# that follows them made the tree differ between two builds of one commit.
set port_registers [dict create]
foreach pin [concat [sta::find_fanout_pins $data_inputs 1 1 0 0 0 0] \
                    [sta::find_fanin_pins $data_outputs 1 1 0 0 0 0]] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL"} {
    set register [$iterm getInst]
    dict set port_registers [$register getName] [$register findITerm CLK]
  }
}

set free_nets [tree_nets $clock_root]
set on_leaf [dict create]
foreach register [lsort [dict keys $port_registers]] {
  set iterm [dict get $port_registers $register]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [$iterm getNet] ni $free_nets} {
    continue
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [is_tree_cell [$driver getInst]]} {
    dict lappend on_leaf [[$driver getInst] getName] $iterm
  }
}
# The stage sample leaf keeps its place behind its delay buffer, which is
# balanced on its own.
dict unset on_leaf clock_skew_stage
set port_leaves {}
foreach leaf [lsort [dict keys $on_leaf]] {
  lappend port_leaves [[$block findInst $leaf] findITerm A] [dict get $on_leaf $leaf]
}
puts "cts.tcl: [dict size $on_leaf] leaves clock port registers of clk"
balance_branches $clock_root $port_leaves "port leaves" leaves

# ----------------------------------------------------------------------------
# Macro clock taps
# ----------------------------------------------------------------------------

# Each macro gets a buffer beside its clock pin, hung so that the pin leads
# the mean of the free registers by macro_lead at FF. The macro needs 50 ps
# of hold at every corner because its one view is typical, and FF has the
# shortest tree. The lead is about 1.6 times larger at SS, which the read
# path gains and the short input paths can spare.
set macro_lead 50
# The nets early enough for the east macros lie up to 150 um away.
set tap_reach 150.0
# BUFx4f left 83 ps at the macro clock pins (run c1-cts).
set tap_buffer [lsearch -inline $clock_buffers BUFx12f_*]

set taps {}
foreach macro $macros {
  set clock_pin [$macro findITerm clk]
  set point [location $clock_pin]
  set name "macro_tap_[expr {[llength $taps] / 2}]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tap_buffer] $name]
  $buffer setLocation [ord::microns_to_dbu [lindex $point 0]] [ord::microns_to_dbu [lindex $point 1]]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  lappend taps [$buffer findITerm A] $clock_pin
}
global_connect
detailed_placement

# The nets nearest in estimate are tried in turn, all taps at once, and
# each tap keeps the one that the timer puts closest. The first round uses
# a nominal tap stage of 15 ps at FF and later rounds the measured one.
proc macro_offset {clock_pin} {
  set free_mean [mean_arrival [register_clock_pins [tree_nets $::clock_root]] min]
  return [expr {[arrival $clock_pin min] - $free_mean + $::macro_lead}]
}

set candidates [tap_candidates $clock_root]
set free_mean [mean_arrival [register_clock_pins [tree_nets $clock_root]] min]
foreach {input clock_pin} $taps {
  set required [expr {$free_mean - $macro_lead - 15.0}]
  move_pin $input [lindex [ranked_taps $candidates [location $clock_pin] $required min] 0]
}
estimate_parasitics -placement

set tries {}
foreach {input clock_pin} $taps {
  set stage [expr {[arrival $clock_pin min] - [arrival $input min]}]
  set required [expr {$free_mean - $macro_lead - $stage}]
  dict set tries $input [lrange [ranked_taps $candidates [location $clock_pin] $required min] 0 3]
}
set history {}
foreach round {0 1 2 3} {
  foreach {input clock_pin} $taps {
    set net [lindex [dict get $tries $input] $round]
    if {$net ne "" && $net ne [$input getNet]} {
      move_pin $input $net
    }
  }
  estimate_parasitics -placement
  foreach {input clock_pin} $taps {
    record_offset history $input [macro_offset $clock_pin]
  }
}
puts "cts.tcl: [restore_best $history] macro taps moved back to their best net"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Delay chain for the free ring_clk registers
# ----------------------------------------------------------------------------

# The 18 free registers of ring_clk are moved onto a chain of buffers
# from the port, at their centroid, and the chain grows until their mean
# arrival at SS reaches that of the gated ring registers. Left at the root
# they led by about 230 ps, which the scan and capture paths into the gated
# registers could not absorb in hold repair.
set ring_root [[$block findBTerm ring_clk] getNet]
set ring_free [register_clock_pins [tree_nets $ring_root]]
set ring_gated {}
foreach net [tree_nets $ring_root] {
  foreach iterm [loads $net] {
    if {[is_clock_gate [$iterm getInst]]} {
      lappend ring_gated {*}[register_clock_pins [tree_nets [[[$iterm getInst] findITerm GCLK] getNet]]]
    }
  }
}
set ring_target [mean_arrival $ring_gated]

set sum_x 0.0
set sum_y 0.0
foreach iterm $ring_free {
  lassign [location $iterm] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set centroid_x [ord::microns_to_dbu [expr {$sum_x / [llength $ring_free]}]]
set centroid_y [ord::microns_to_dbu [expr {$sum_y / [llength $ring_free]}]]

# BUFx24 gives the longest stage of the clock-tree list, about 30 ps.
set chain_buffer [lsearch -inline $clock_buffers BUFx24_*]
set chain_net $ring_root
set chain 0
while {[mean_arrival $ring_free] < $ring_target - $tap_tolerance} {
  if {$chain == 16} {
    error "cts.tcl: 16 chain buffers leave the free ring_clk registers early"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $chain_buffer] "ring_chain_$chain"]
  $buffer setLocation $centroid_x $centroid_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "ring_chain_${chain}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $chain_net
  [$buffer findITerm Y] connect $net
  foreach iterm $ring_free {
    move_pin $iterm $net
  }
  set chain_net $net
  incr chain
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
prune_tree $ring_root
balance_branches $ring_root [gate_branches $ring_root] gates
puts "cts.tcl: $chain chain buffers bring [llength $ring_free] free ring_clk registers to\
 [format %.1f [mean_arrival $ring_free]] ps against [format %.1f $ring_target] ps"
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Slew after the moves
# ----------------------------------------------------------------------------

# Moved gates, taps and chains load the nets that they join, so the split
# runs once more on the final tree. A split on a gated branch put its
# registers up to 86 ps behind the free ones (run c1-cts), so the gates and
# port leaves are balanced again after it.
split_slow_nets "final"
balance_branches $clock_root [gate_branches $clock_root] "gates after the split"
balance_branches $clock_root $port_leaves "port leaves after the split" leaves

# The stage sample leaf is balanced once more to within 3 ps of its lag,
# since the 10 ps tolerance of the port leaves let it stop at +5 ps of
# the 15 ps planned (trial s6a).
set tap_tolerance 3.0
balance_branches $clock_root [list [$sample_delay findITerm A] $sample_pins] "stage sample leaf" leaves
set tap_tolerance 10.0

# A pin still over the target after the balance gets a driver of its own
# halfway along its wire, a copy of the net's driver where that is a tree
# buffer. A buffer added below the driver put port registers 88 ps behind
# the mean (run c2-cts), so port leaves join only where the driver can be
# copied. The worst pin of each net is taken in each pass, with the wires
# estimated again between passes, since the slews of a net's other pins are
# stale once one has moved.
set port_leaf_inputs [dict keys $port_leaves]
set repeated 0
foreach pass {1 2 3 4} {
  set moved 0
  foreach net [driven_tree_nets] {
    set copy [can_copy [[$net getFirstOutput] getInst]]
    set worst_pin ""
    set worst $clock_slew_target
    foreach iterm [loads $net] {
      if {!$copy && $iterm in $port_leaf_inputs} {
        continue
      }
      set slew [pin_slew $iterm]
      if {$slew > $worst} {
        set worst_pin $iterm
        set worst $slew
      }
    }
    if {$worst_pin ne ""} {
      split_net $net [list [location $worst_pin] [list $worst_pin]] 0
      incr moved
    }
  }
  incr repeated $moved
  if {$moved == 0} {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# The port wire to the root buffer of each clock is buffered halfway where
# it is slow, which delays the whole tree alike. The clk port lies 93 um of
# wire from the tree builder's root buffer, whose input took 65.7 ps (run
# dev-route).
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  set root_net [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set port_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set port_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach iterm [loads $root_net] {
    set slew [pin_slew $iterm]
    if {$slew <= $clock_slew_target} {
      continue
    }
    lassign [location $iterm] x y
    set name "clock_port_$port"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $chain_buffer] $name]
    $buffer setLocation [ord::microns_to_dbu [expr {($x + $port_x) / 2}]] [ord::microns_to_dbu [expr {($y + $port_y) / 2}]]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_clock"]
    $net setSigType CLOCK
    move_pin $iterm $net
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $net
    incr repeated
    puts "cts.tcl: $port port wire buffered at its middle ([format %.1f $slew] ps at [[$iterm getInst] getName])"
  }
}
puts "cts.tcl: $repeated clock pins over [format %.0f $clock_slew_target] ps get a buffer of their own"
global_connect
detailed_placement
estimate_parasitics -placement

# A pin with a driver of its own arrives early, and the port leaves that
# its neighbours lose drift late: one pixel port leaf ended 54.6 ps behind
# the mean of the port registers at sign-off, over the 41.65 ps bound
# (trial t1). The port leaves alone are balanced once more. Balancing the
# gates as well took the tree stage's setup from +48.2 to +37.5 ps and
# its hold buffers from 36 to 133 (trial t2).
balance_branches $clock_root $port_leaves "port leaves after the slew buffers" leaves

# ----------------------------------------------------------------------------
# Stage sample lag
# ----------------------------------------------------------------------------

# The splits and buffers above move the stage sample leaf as well, which
# ended 40.9 ps behind the free registers against 22 ps planned (trial
# t3). Its delay buffer is now tried on each tree net within reach and in
# each size, with the arrivals estimated for every try. Nothing else of
# the tree moves.
#
# The planned lag is ideal latency. Built, the input paths count from the
# late arrival at the reference register of the port budgets and end at the
# early arrival at the sample registers, while the paths out of them start
# late, so the 5% derate of two whole clock paths falls on the inputs alone.
# With the leaf 13.0 ps behind the free registers, as planned, the input
# paths from stage_valid read +37.5 ps at the tree stage and the paths out
# of the sample registers +70.4 ps (run r15c). The try kept is therefore
# the one with the best worst setup slack at SS over the input and output
# paths of the sample registers, among those whose lag stays within
# CTS_SAMPLE_LAG_MAX, for the port-register skew of sign-off, and whose
# inputs keep CTS_SAMPLE_HOLD_MIN of hold at FF, so that hold repair puts
# no delay on the stage inputs. Where no try meets both bounds, the one
# closest to the planned lag is kept.
set sample_input [$sample_delay findITerm A]
set sample_d_pins [lmap inst [stage_sample_registers] {sta::find_pin "[$inst getName]/D"}]
set sample_clock_pins [lmap inst [stage_sample_registers] {sta::find_pin "[$inst getName]/CLK"}]
set own_nets [tree_nets $delay_net]
set tries [list [$sample_input getNet]]
foreach net [tap_candidates $clock_root $tap_slew_limit] {
  if {$net in $tries || $net in $own_nets || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  lassign [$sample_delay getLocation] delay_x delay_y
  if {abs($x - $delay_x) + abs($y - $delay_y) > [ord::microns_to_dbu 80.0]} {
    continue
  }
  lappend tries $net
}
proc sample_lag {} {
  estimate_parasitics -placement
  return [expr {[mean_arrival $::sample_pins] - [mean_arrival [register_clock_pins [tree_nets $::clock_root]]]}]
}

# Worst setup slack at SS of the paths into and out of the sample
# registers, and worst hold slack at FF into them, in the func mode
proc sample_slacks {} {
  set setup_in [get_property [lindex [find_timing_paths -to $::sample_d_pins -path_delay max -scenes SS] 0] slack]
  set setup_out [get_property [lindex [find_timing_paths -from $::sample_clock_pins -path_delay max -scenes SS] 0] slack]
  set hold_in [get_property [lindex [find_timing_paths -to $::sample_d_pins -path_delay min -scenes FF] 0] slack]
  return [list $setup_in $setup_out $hold_in]
}

# One try: lag, slacks and whether it meets both bounds
proc sample_try {} {
  set lag [sample_lag]
  lassign [sample_slacks] setup_in setup_out hold_in
  set setup [expr {min($setup_in, $setup_out)}]
  set allowed [expr {$lag <= $::env(CTS_SAMPLE_LAG_MAX) && $hold_in >= $::env(CTS_SAMPLE_HOLD_MIN)}]
  return [list $lag $setup_in $setup_out $hold_in $setup $allowed]
}

# A try ranks above another if it meets the bounds and the other does not,
# then by its worst setup slack, or by its distance from the planned lag
# where neither meets them.
proc sample_better {try best} {
  if {$best eq ""} {
    return 1
  }
  lassign $try lag - - - setup allowed
  lassign $best best_lag - - - best_setup best_allowed
  if {$allowed != $best_allowed} {
    return $allowed
  }
  if {$allowed} {
    return [expr {$setup > $best_setup}]
  }
  set plan $::env(FLOW_STAGE_SAMPLE_LAG)
  return [expr {abs($lag - $plan) < abs($best_lag - $plan)}]
}

set ::SIGNOFF_MODE func
read_constraints

# Nets first at the present size, then every size on the three best nets
set ranked {}
set present [[$sample_delay getMaster] getName]
foreach net $tries {
  move_pin $sample_input $net
  set try [sample_try]
  lappend ranked [list $net $try]
}
set order {}
foreach entry $ranked {
  set placed 0
  for {set i 0} {$i < [llength $order]} {incr i} {
    if {[sample_better [lindex $entry 1] [lindex $order $i 1]]} {
      set order [linsert $order $i $entry]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend order $entry
  }
}
set best {}
foreach entry [lrange $order 0 2] {
  set net [lindex $entry 0]
  move_pin $sample_input $net
  foreach name $::env(CTS_SAMPLE_DELAY_BUFFERS) {
    $sample_delay swapMaster [[ord::get_db] findMaster $name]
    set try [sample_try]
    puts [format "cts.tcl: stage sample try %s %s: lag %.1f ps, setup in %.1f out %.1f ps at SS, hold in %.1f ps at FF" \
      [$net getName] $name {*}[lrange $try 0 3]]
    if {$best eq "" || [sample_better $try [lindex $best 2]]} {
      set best [list $net $name $try]
    }
  }
}
lassign $best net name try
move_pin $sample_input $net
$sample_delay swapMaster [[ord::get_db] findMaster $name]
unset ::SIGNOFF_MODE
unset_case_analysis [get_ports scan_en]
read_constraints
detailed_placement
estimate_parasitics -placement
lassign $try lag setup_in setup_out hold_in setup allowed
if {!$allowed} {
  puts "cts.tcl: no stage sample try keeps the lag within $::env(CTS_SAMPLE_LAG_MAX) ps and the input hold at\
 $::env(CTS_SAMPLE_HOLD_MIN) ps or more, the try closest to the planned lag is kept"
}
puts "cts.tcl: stage sample leaf behind $name on [$net getName] of [llength $tries] nets tried,\
 [format %.1f [sample_lag]] ps after the free registers at SS ($::env(FLOW_STAGE_SAMPLE_LAG) ps planned),\
 setup in [format %.1f $setup_in] and out [format %.1f $setup_out] ps at SS, hold in [format %.1f $hold_in] ps at FF"

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------

# Clock nets that drive only tree cells get double spacing on the clock
# layers. Leaf nets keep the default rule to spare pin access. Every metal
# of the kit is RECTONLY, and double-width trunks left 483 such violations
# on M4 and M5 after ten passes of detailed route, so the width stays single.
create_ndr -name clock_trunk \
  -width {M1:M9 *1} \
  -spacing {M1:M3 *1 M4:M7 *2 M8:M9 *1}

set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set loads 0
  set tree_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set master [[$iterm getInst] getMaster]
    if {[$master getName] in $clock_buffers || [string match ICG* [$master getName]]} {
      incr tree_loads
    }
  }
  if {$loads > 0 && $loads == $tree_loads} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "cts.tcl: clock_trunk on $trunk_nets nets"

# A tap move that formed a loop would leave registers off the clock.
foreach port {clk ring_clk} {
  if {[clocked_registers $port] != [dict get $built_registers $port]} {
    error "cts.tcl: $port reaches [clocked_registers $port] registers, [dict get $built_registers $port] after the tree was built"
  }
}

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

source $flow_root/flow/scripts/scan_reorder.tcl

# ----------------------------------------------------------------------------
# Tree report
# ----------------------------------------------------------------------------

set free_pins [register_clock_pins [tree_nets $clock_root]]
set report [open $report_file a]
puts $report "Register groups of clk, mean arrival and offset from the free registers (ps)"
puts $report [format "%-52s %6s %7s %7s %7s %7s" group sinks SS offset FF offset]
set rows [list "free registers" $free_pins]
foreach {gate output} [gates $clock_root] {
  lappend rows [[$gate getInst] getName] [register_clock_pins [tree_nets $output]]
}
foreach {input clock_pin} $taps {
  lappend rows [[$clock_pin getInst] getName] [list $clock_pin]
}
lappend rows "stage sample registers" $sample_pins
set free_ss [mean_arrival $free_pins]
set free_ff [mean_arrival $free_pins min]
foreach {name pins} $rows {
  set ss [mean_arrival $pins]
  set ff [mean_arrival $pins min]
  puts $report [format "%-52s %6d %7.1f %7.1f %7.1f %7.1f" $name [llength $pins] $ss [expr {$ss - $free_ss}] $ff [expr {$ff - $free_ff}]]
}
puts $report ""

set port_pins {}
foreach {input pins} $port_leaves {
  lappend port_pins {*}$pins
}
foreach side {max min} {
  set free [mean_arrival $free_pins $side]
  set offsets [lsort -real [lmap pin $port_pins {expr {[arrival $pin $side] - $free}}]]
  set corner [expr {$side eq "max" ? "SS" : "FF"}]
  puts $report [format "%-52s %6d %7.1f to %.1f ps at %s" "port registers of clk, offset" \
    [llength $port_pins] [lindex $offsets 0] [lindex $offsets end] $corner]
}
puts $report ""

puts $report "Register clock arrival, every register of the clock (ps)"
puts $report [format "%-10s %6s %7s %7s %7s %7s %7s %7s" clock sinks "SS min" max spread "FF min" max spread]
foreach port {clk ring_clk} {
  set root [[$block findBTerm $port] getNet]
  set pins [register_clock_pins [tree_nets $root]]
  foreach {gate output} [gates $root] {
    lappend pins {*}[register_clock_pins [tree_nets $output]]
  }
  set line [format "%-10s %6d" $port [llength $pins]]
  foreach side {max min} {
    set values [lsort -real [lmap pin $pins {arrival $pin $side}]]
    set low [lindex $values 0]
    set high [lindex $values end]
    append line [format " %7.1f %7.1f %7.1f" $low $high [expr {$high - $low}]]
  }
  puts $report $line
}
puts $report ""
close $report

report_cts -out_file $build/reports/cts_tree.rpt
foreach scene {SS FF} {
  report_clock_latency -scenes $scene >> $report_file
  report_clock_skew -setup -scenes $scene >> $report_file
  report_clock_skew -hold -scenes $scene >> $report_file
}

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

# Repair aims 5 ps past the stage margin, since legalization, the
# incremental route and the reference pin of each mode move the slack by a
# few ps after it.
set setup_target [expr {$::env(CTS_SETUP_MARGIN) + 5}]
repair_timing -setup -setup_margin $setup_target

# Hold buffers are barred until hold repair, which may take them in RVT.
# Hold is repaired with the func constraints as well, since the port
# budgets of a mode count from its own reference register. Shift is left to
# the flow's own mode, which times the scan paths at the core period,
# because its 10 ns period let hold repair put 216 ps of delay cells on
# stage_position inputs and take func setup to +14.7 ps (run f3-grt-b).
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -setup_margin $setup_target
set ::SIGNOFF_MODE func
read_constraints
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -setup_margin $setup_target
unset ::SIGNOFF_MODE
unset_case_analysis [get_ports scan_en]
read_constraints
set_dont_use $hold_buffers
detailed_placement
estimate_parasitics -placement

# Legalizing about 2,200 hold buffers, most of them on scan paths, moved
# cells by up to 19 um and took setup from +55.2 to +37.7 ps (run
# dev-cts), so setup is repaired once more and hold checked after it.
repair_timing -setup -setup_margin $setup_target
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -setup_margin $setup_target
set_dont_use $hold_buffers

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Stage report and checkpoint
# ----------------------------------------------------------------------------

set report [open $report_file a]
puts $report [format "%-32s %8.1f ps" "setup slack at SS" [sta::worst_slack -max -scene SS]]
puts $report [format "%-32s %8.1f ps" "hold slack at SS" [sta::worst_slack -min -scene SS]]
puts $report [format "%-32s %8.1f ps" "hold slack at FF" [sta::worst_slack -min -scene FF]]
close $report
report_design_area

write_db $build/5_cts.odb
