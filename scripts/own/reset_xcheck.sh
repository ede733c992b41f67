#!/usr/bin/env bash
set -euo pipefail
level=$1
out=$2
design=${3:-}
tile_netlist=${4:-}
source scripts/own/cell_models.sh

fail() {
  echo "FAIL reset xcheck $level: $*"
  exit 1
}

command -v iverilog >/dev/null || fail "iverilog is not installed"
for file in designs/$level.json $design $tile_netlist; do
  [ -f "$file" ] || fail "cannot run, $file is missing"
done
mkdir -p "$out"

# SOURCES
# The RTL as the design lists it, a copy of it with a patch applied, or a
# netlist with the cell models.
case "$design" in
  *.v)
    prepare_netlists "$out/netlist" "$design" $tile_netlist || fail "no flop output found in the cell models"
    sources=("${netlist_sources[@]}" "${model_sources[@]}")
    ;;
  *)
    sources=($(python3 -c "import json; print(' '.join(json.load(open('designs/$level.json'))['files']))")) \
      || fail "designs/$level.json lists no files"
    if [ -n "$design" ]; then
      rm -rf "$out/rtl"
      mkdir -p "$out/rtl"
      cp "${sources[@]}" "$out/rtl/"
      # A patch of the repository (a/rtl/NAME) or of the flat copy (a/NAME)
      strip=1
      if grep -q '^--- a/rtl/' "$design"; then
        strip=2
      fi
      patch -s -d "$out/rtl" -p$strip <"$design" || fail "$design does not apply"
      sources=("${sources[@]/#rtl/$out/rtl}")
    fi
    ;;
esac
if [ "$level" = sca_top ]; then
  sources+=(tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v)
fi

# SIMULATION
# The bench stops itself after a bounded number of cycles, so a run that goes
# on past the limit is stuck in the simulator.
iverilog -g2012 -s reset_xcheck_${level#sca_}_tb -o "$out/sim" tb/own/reset_xcheck_${level#sca_}_tb.sv "${sources[@]}" \
  2>"$out/iverilog.log" || fail "iverilog stopped, see $out/iverilog.log"

limit=1800
status=0
timeout $limit vvp -n "$out/sim" >"$out/sim.log" 2>&1 || status=$?
cat "$out/sim.log"
[ $status -ne 124 ] || fail "vvp ran for more than $limit s, see $out/sim.log"
[ $status -eq 0 ] || fail "vvp stopped with status $status, see $out/sim.log"
grep -q '^PASS reset xcheck' "$out/sim.log" || fail "see $out/sim.log"
