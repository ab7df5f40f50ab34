# ============================================================================
# scan_swap.tcl    Scan flip-flops in place of DFFHQN
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL" || $scan_enable eq ""} {
  error "scan_swap: port scan_en drives no net"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# SDFH has two more pins than DFFHQN, so dbInst swapMaster refuses it. Each
# flop is rebuilt under its own name with the same D, CLK and QN nets. The
# reset synchronizers use DFFASRHQN and are left as they are.
set swapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFFHQN} $master_name SDFH scan_name]} {
    continue
  }
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL" || $scan_master eq ""} {
    error "scan_swap: no $scan_name for [$inst getName]"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL" && $net ne ""} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  lappend swapped $flop
}

# ----------------------------------------------------------------------------
# Scan inputs tied low until the chains are stitched
# ----------------------------------------------------------------------------

# One tie cell serves at most 16 flops of one module, so it lands beside
# them in placement and its net needs no buffering.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie_fanout 16
set modules [dict create]
foreach flop $swapped {
  if {![regexp {^(.*)\.[^.]*$} [$flop getName] -> module]} {
    set module {}
  }
  dict lappend modules $module $flop
}
set ties 0
dict for {module flops} $modules {
  for {set first 0} {$first < [llength $flops]} {incr first $tie_fanout} {
    set tie [odb::dbInst_create $block $tie_master scan_tie_$ties]
    set net [odb::dbNet_create $block scan_tie_$ties]
    [$tie findITerm L] connect $net
    foreach flop [lrange $flops $first [expr {$first + $tie_fanout - 1}]] {
      [$flop findITerm SI] connect $net
    }
    incr ties
  }
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

set kept 0
foreach inst [$block getInsts] {
  if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
    incr kept
  }
}
puts "scan_swap: [llength $swapped] flops swapped, $ties tie cells, $kept asynchronous-reset flops kept"
