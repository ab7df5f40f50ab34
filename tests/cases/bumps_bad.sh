#!/bin/sh
# ============================================================================
# bumps_bad.sh    Bump sources must fail without a grid
# ============================================================================

build=${BUILD:-build/flow}
work=$build/reports/bumps_bad
mkdir -p $work

# A floorplan ahead of the power grid gives no feed points
if openroad -python -exit scripts/bump_sources.py $build/2_floorplan.odb $work/bumps.toml > $work/floorplan.log 2>&1; then
  echo "bumps_bad: feed points were written for a floorplan without a grid ($work/floorplan.log)"
  exit 1
fi
if ! grep -q "no net VDD\|has no M9 straps" $work/floorplan.log; then
  echo "bumps_bad: the script failed without naming the missing grid ($work/floorplan.log)"
  exit 1
fi

# A committed source that the grid does not give
sed 's/\["M9", 30.62, 37.02\]/["M9", 30.62, 38.02]/' signoff/bumps.toml > $work/moved.toml
if cmp -s signoff/bumps.toml $work/moved.toml; then
  echo "bumps_bad: the feed point to move is not in signoff/bumps.toml"
  exit 1
fi
openroad -python -exit scripts/bump_sources.py $build/3_pdn.odb $work/built.toml > $work/pdn.log 2>&1 || {
  echo "bumps_bad: the script failed on the power grid ($work/pdn.log)"
  exit 1
}
if diff -u $work/moved.toml $work/built.toml > /dev/null; then
  echo "bumps_bad: a moved feed point was not told from the grid's"
  exit 1
fi
echo "bumps_bad: no sources without a grid, and a moved feed point differs from the grid's, as they must"
