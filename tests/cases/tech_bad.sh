#!/bin/sh
# ============================================================================
# tech_bad.sh    The technology set-up must refuse to widen the kit
# ============================================================================

build=${BUILD:-build/flow}/tech_bad
status=0

# Each case is a setting that adds to the kit, and the refusal it must give
check() {
  setting=$1
  message=$2
  log=$build/$(echo "$setting" | cut -d= -f1).log
  mkdir -p $build
  if make -s BUILD=$build "$setting" tech > $log 2>&1; then
    echo "tech_bad: the set-up accepted $setting ($log)"
    status=1
  elif ! grep -q "$message" $log; then
    echo "tech_bad: $setting failed without '$message' ($log)"
    status=1
  fi
}

check "TECH_SIGNAL_LAYERS=M2 M8"       "a power-only layer lies inside the signal range"
check "TECH_CLOCK_LAYERS=M4 M10"       "M10 is not a routing layer of the kit"
check "TECH_POWER_RESISTANCE=M7 1e-2"  "M7 has a resistance but is no power layer"
check "TECH_VT_REPAIR=ULVT"            "ULVT is not a Vt flavour of the kit"
check "TECH_MACROS=fakeram_512x512"    "fakeram_512x512.lef is missing"

if [ $status -eq 0 ]; then
  echo "tech_bad: the set-up refused every case, as it must"
fi
exit $status
