# ============================================================================
# eco_diff.tcl    Registers whose next state the ECO patch changes
# ============================================================================

yosys -import

set build $::env(BUILD)
source $build/tech/files.tcl
set libraries [concat $liberty(SS,$::env(TECH_VT_PRIMARY)) $macro_libs]

proc read_design {name files} {
  design -reset
  foreach library $::libraries {
    read_liberty -lib $library
  }
  set options [list --top $::env(SYNTH_TOP) --ignore-assertions -D SYNTHESIS]
  foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend options -G $parameter
  }
  read_slang {*}$options {*}$files
  hierarchy -check -top $::env(SYNTH_TOP)
  yosys proc
  flatten
  opt_clean
  async2sync
  yosys rename $::env(SYNTH_TOP) $name
  design -stash $name
}

read_design base $::env(ECO_BASE_FILES)
read_design patched $::env(ECO_PATCHED_FILES)

# Equivalence points by name
design -reset
foreach library $libraries {
  read_liberty -lib $library
}
design -copy-from base -as base base
design -copy-from patched -as patched patched
equiv_make base patched equiv
hierarchy -top equiv
equiv_simple -seq 2
tee -o $::env(ECO_DIFF_REPORT) equiv_status
