# ============================================================================
# eco_spare.tcl    Metal-only ECO on spare cells of the routed base
# ============================================================================

# Reads the final database of the base build (BUILD) and writes the ECO's
# database, DEF, netlist and GDS to ECO_BUILD. The change itself is the
# script ECO_SCRIPT, which connects spare cells with the procs below.
source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
set eco_build $::env(ECO_BUILD)
file mkdir $eco_build/reports
set report_file $eco_build/reports/eco_spare.rpt
file delete $report_file
set ::SIGNOFF_MODE func
load_design final.odb

set block [ord::get_db_block]

# Wires of every net as laid in the base, to name the nets that the router
# moves besides the changed ones
proc wire_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set data {}
    for {set index 0} {$index < [$wire length]} {incr index} {
      lappend data [$wire getOpcode $index] [$wire getData $index]
    }
    dict set signatures [$net getName] $data
  }
  return $signatures
}
set base_wires [wire_signatures]

set fill_before 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    incr fill_before
  }
}

# ----------------------------------------------------------------------------
# Changed registers
# ----------------------------------------------------------------------------

# eco_diff.tcl proves every named signal of the patched RTL equal to the
# base's but those that the patch changes. They must be exactly the
# signals that the change script names.
proc changed_signals {report} {
  set found {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*Unproven \$equiv \S+ \\(\S+)_gold } $line -> name]} {
      lappend found $name
    }
  }
  close $file
  return [lsort -unique $found]
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# A spare is free while every input is on its cluster's tie net.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![string match spare_*_tie_low [[$iterm getNet] getName]]} {
      return 0
    }
  }
  return 1
}

# The free spare of a master nearest a point in um
proc nearest_spare {master x y} {
  set best ""
  set best_distance 1e9
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master || ![spare_free $inst]} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs([ord::dbu_to_microns $ix] - $x) + abs([ord::dbu_to_microns $iy] - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco_spare.tcl: no free spare $master left"
  }
  lappend ::eco_spares_used $best
  return $best
}

# Pin moves and the nets whose pins change
set eco_spares_used {}
set eco_touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] $net
  }
}

# Spares and their tie nets are dont_touch, which bars any connection
# change, so the mark is lifted for the move and set again after it.
proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set marked {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  touch $old
  $iterm disconnect
  $iterm connect $net
  touch $net
  foreach object $marked {
    $object setDoNotTouch 1
  }
}

proc eco_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  touch $net
  return $net
}

# Names as the RTL writes them, without the database's escapes
proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc find_net {name} {
  foreach net [[ord::get_db_block] getNets] {
    if {[plain_name $net] eq $name} {
      return $net
    }
  }
  error "eco_spare.tcl: no net $name in the base"
}

# The one instance whose name starts with a prefix
proc find_inst {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [plain_name $inst]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco_spare.tcl: [llength $found] instances start with $prefix"
  }
  return [lindex $found 0]
}

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------

# The changed nets are routed on the layers below the held ones, and every
# other wire stays as the base laid it.
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS)
global_route -start_incremental
source $::env(ECO_SCRIPT)

set changed [changed_signals $::env(ECO_DIFF_REPORT)]
if {$changed ne [lsort -unique $eco_changed_signals]} {
  error "eco_spare.tcl: the patch changes {$changed}, the change script names {[lsort -unique $eco_changed_signals]}"
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

dict for {name net} $eco_touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Incremental global route keeps the layer range of the base, and gave the
# new net eco_row_underflow guides and vias on M6 and M7 (trial t1). Each
# guide of a changed net above the top ECO layer moves two layers down, to
# the layer of the same direction. The router then takes the layer range
# of the whole block, since the guides of unchanged nets on M6 and M7 must
# stay legal (DRT-0155 on net9555 of trial t1 otherwise).
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer [lindex [split $::env(ECO_SIGNAL_LAYERS) -] 1]] getRoutingLevel]
proc lowered {layer} {
  if {$layer eq "NULL" || [$layer getRoutingLevel] <= $::top_level} {
    return $layer
  }
  set level [expr {[$layer getRoutingLevel] - 2 * (([$layer getRoutingLevel] - $::top_level + 1) / 2)}]
  return [$::tech findRoutingLayer $level]
}
set lowered_guides 0
dict for {name net} $eco_touched {
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if {[$layer getRoutingLevel] <= $top_level} {
      continue
    }
    odb::dbGuide_create $net [lowered $layer] [lowered [$guide getViaLayer]] [$guide getBox] [$guide isCongested]
    odb::dbGuide_destroy $guide
    incr lowered_guides
  }
}
puts "eco_spare.tcl: $lowered_guides guides of the changed nets moved below [lindex [split $::env(ECO_SIGNAL_LAYERS) -] 1]"
source $build/tech/layers.tcl

# A pin that loses its access point stops the router (DRT-1231) on a net
# that was not changed. The nets of that instance are laid again as well.
set retries 0
while {[catch {
  detailed_route \
    -output_drc $eco_build/reports/eco_spare_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
} message]} {
  if {![string match *1231* $message] || $retries == 3} {
    error "eco_spare.tcl: detailed route stopped: $message"
  }
  incr retries
  set blocked 0
  foreach word [regexp -all -inline {[^\s/]+} $message] {
    set inst [$block findInst $word]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        touch $net
        incr blocked
      }
    }
  }
  if {$blocked == 0} {
    error "eco_spare.tcl: DRT-1231 names no instance of the block: $message"
  }
  puts "eco_spare.tcl: retry $retries after DRT-1231, $blocked more nets laid again"
  global_route -start_incremental
  global_route -end_incremental
}

set violations [detailed_route_num_drvs]
if {$violations > 0} {
  write_db $eco_build/eco_failed.odb
  error "eco_spare.tcl: $violations violations are left after detailed route"
}

# ----------------------------------------------------------------------------
# Fill, database, netlist and GDS
# ----------------------------------------------------------------------------

set fill_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP)} $master] && $master ni $fill_masters} {
    lappend fill_masters $master
  }
}
filler_placement $fill_masters
global_connect
set fill_after 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    incr fill_after
  }
}
if {$fill_after != $fill_before} {
  error "eco_spare.tcl: fill went from $fill_before to $fill_after cells"
}
check_placement -verbose

write_db $eco_build/final.odb
write_def $eco_build/final.def
write_verilog $eco_build/final.v
source $flow_root/flow/scripts/stream.tcl
stream_gds $eco_build/final.def $eco_build/final.gds $eco_build/stream

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $report_file w]
puts $report "Changed signals of the patched RTL"
foreach name $changed {
  puts $report "  $name"
}
puts $report "\nSpare cells used"
foreach inst $eco_spares_used {
  lassign [$inst getLocation] x y
  puts $report [format "  %-28s %-22s %7.2f %7.2f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
puts $report "\nNets whose wires were laid again"
foreach name [lsort [dict keys $eco_touched]] {
  puts $report "  $name"
}
set final_wires [wire_signatures]
set moved {}
dict for {name data} $final_wires {
  if {![dict exists $eco_touched $name] && (![dict exists $base_wires $name] || [dict get $base_wires $name] ne $data)} {
    lappend moved $name
  }
}
puts $report "\nNets whose wires the router moved besides"
foreach name [lsort $moved] {
  puts $report "  $name"
}
puts $report [format "\n%-32s %8d" "nets laid again" [dict size $eco_touched]]
puts $report [format "%-32s %8d" "nets moved besides" [llength $moved]]
puts $report [format "%-32s %8d" "retries after DRT-1231" $retries]
puts $report [format "%-32s %8d" "router violations" $violations]
close $report
