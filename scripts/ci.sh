#!/usr/bin/env bash
set -u
rm -rf build/ci
mkdir -p build/ci/status

# Each step writes its log and its verdict under build/ci. The function
# checks run beside the flow, and the summary counts every step at the end.
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee build/ci/status/$name
  else
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:" | tee build/ci/status/$name
    tail -n 15 "$log" | sed 's/^/    /'
  fi
}

floorplan_check() {
  SETTINGS=$1 DESIGN=$2 openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
}

# The check must fail on a pin moved to the wrong side, and say why.
floorplan_check_fails() {
  if floorplan_check "$@" >build/ci/bad_input.log 2>&1; then
    echo "the check passed a bad input"
    return 1
  fi
  cat build/ci/bad_input.log
  grep -q "scan_en on south, expected north" build/ci/bad_input.log
}

# FUNCTION
# A passing verdict of a partial run is SIGNOFF PARTIAL, which exits 0.
(
  step sca_tile_function signoff run signoff/sca_tile.toml --only "$SIGNOFF_FUNCTION_CHECKS" -j 3 \
    --out build/ci/sca_tile_function
  step sca_top_function signoff run signoff/sca_top.toml --only "$SIGNOFF_FUNCTION_CHECKS" -j 3 \
    --out build/ci/sca_top_function
  step sca_top_eco_function signoff run signoff/sca_top_eco.toml --only "$SIGNOFF_FUNCTION_CHECKS" -j 3 \
    --out build/ci/sca_top_eco_function
) &
function_checks=$!

# MODEL
step model python3 -m pytest -q model

# TILE THROUGH PLACEMENT
step sca_tile_place make sca_tile-place sca_tile-views-place
step sca_tile_early signoff run signoff/sca_tile.toml --early build/sca_tile/place/sca_tile.odb \
  --out build/ci/sca_tile_early

# TOP
# The top is built on the placed tile's views.
step sca_top_build make "$SCA_TOP_EARLY_TARGET" TILE_EARLY_VIEWS=build/sca_tile/views_place TILE_VIEWS=build/sca_tile/views_place
step sca_top_early signoff run signoff/sca_top.toml --early "$SCA_TOP_EARLY" -D tile_views=build/sca_tile/views_place \
  --out build/ci/sca_top_early

# FLOORPLAN CHECKS
for level in $FLOORPLAN_CHECKS; do
  step "${level}_floorplan" floorplan_check "flow/$level/settings.tcl" "build/$level/place/$level.odb"
done
step floorplan_check_bad_input floorplan_check_fails flow/sca_tile/settings.tcl tests/cases/tile_pin_on_south_edge.def

wait $function_checks
passed=$(grep -l '^PASS' build/ci/status/* | wc -l)
failed=$(grep -L '^PASS' build/ci/status/* | wc -l)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
