#!/usr/bin/env bash
# ============================================================================
# compare_builds.sh    Stage-by-stage comparison of two build folders
# ============================================================================
#
# Run as: bash scripts/compare_builds.sh BUILD_A BUILD_B (each a build/flow)

a=${1:?usage: compare_builds.sh BUILD_A BUILD_B}
b=${2:?usage: compare_builds.sh BUILD_A BUILD_B}
status=0

same() {
  printf '%-40s %s\n' "$1" "$2"
}

differ() {
  printf '%-40s %s\n' "$1" "DIFFERENT"
  status=1
}

# Checkpoints and netlists byte for byte
for file in 1_synth.v 2_floorplan.odb 3_pdn.odb 4_place.odb 5_cts.odb 6_grt.odb 6_grt.guide \
            7_route.odb 7_route.def 7_eco.odb final.odb final.def final.v; do
  if [ ! -f "$a/$file" ] || [ ! -f "$b/$file" ]; then
    differ "$file (missing)"
  elif cmp -s "$a/$file" "$b/$file"; then
    same "$file" "equal"
  else
    differ "$file"
  fi
done

# Parasitics without their date line
for file in 7_route.spef; do
  if [ -f "$a/$file" ] && [ -f "$b/$file" ] && \
     cmp -s <(grep -v '^\*DATE' "$a/$file") <(grep -v '^\*DATE' "$b/$file") 2>/dev/null; then
    same "$file" "equal but for *DATE"
  else
    differ "$file"
  fi
done

# Layout by its shapes, since the GDS header holds the write time
if strmcmp "$a/final.gds" "$b/final.gds" > /dev/null 2>&1; then
  same "final.gds" "equal shapes (strmcmp)"
else
  differ "final.gds"
fi

# Stage reports
for report in place_timing.rpt cts_timing.rpt grt_timing.rpt route_timing.rpt eco_timing.rpt \
              finish_timing.rpt cts.rpt grt.rpt route.rpt eco.rpt; do
  if [ -f "$a/reports/$report" ] && [ -f "$b/reports/$report" ] && \
     cmp -s "$a/reports/$report" "$b/reports/$report"; then
    same "reports/$report" "equal"
  else
    differ "reports/$report"
  fi
done

if [ $status -ne 0 ]; then
  echo "compare_builds: FAIL"
else
  echo "compare_builds: PASS"
fi
exit $status
