#!/usr/bin/env bash
# usage: reset_handshake_model.sh OUT SEEDS [DEFINE...]
set -euo pipefail
out=$1
seeds=$2
shift 2

fail() {
  echo "FAIL reset handshake model: $*"
  exit 1
}

command -v iverilog >/dev/null || fail "iverilog is not installed"
mkdir -p "$out"
defines=()
for define in "$@"; do
  defines+=("-D$define")
done
iverilog -g2012 "${defines[@]}" -s reset_handshake_model_tb -o "$out/sim" tb/own/reset_handshake_model.sv \
  tb/own/reset_handshake_model_tb.sv 2>"$out/iverilog.log" || fail "iverilog stopped, see $out/iverilog.log"

# Seeds run four at a time, each with its own log.
seq 1 "$seeds" | xargs -P 4 -I{} sh -c "timeout 300 vvp -n $out/sim +seed={} >$out/seed_{}.log 2>&1" \
  || fail "a simulation stopped or ran for more than 300 s"
passed=0
failed=0
for seed in $(seq 1 "$seeds"); do
  line=$(grep -E '^(PASS|FAIL) seed' "$out/seed_$seed.log") || fail "seed $seed printed no verdict, see $out/seed_$seed.log"
  case $line in
    PASS*) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)); echo "$line"; grep '^ERROR' "$out/seed_$seed.log" | head -n 2 ;;
  esac
done
echo "$passed of $seeds seeds passed, $failed failed"
[ "$failed" -eq 0 ] || fail "$failed of $seeds seeds failed"
echo "PASS reset handshake model: $seeds seeds"
