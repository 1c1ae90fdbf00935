#!/usr/bin/env bash
# Form-phase probe: builds the main bench with tests/latency/form_probe.sv bound in, on release 2.0's or
# release 3.0's sources at C = 2 or C = 4 lanes, runs bench tests and prints the probe's lines with each test's
# verdict. It measures the cycles from the last start condition of a form phase to the start of the phase, to
# in_tready falling and to the first line's last beat; it is a measurement, not a test, and is not part of CI.
#
# usage: scripts/form_probe.sh 2.0|3.0 2|4 OUT [TEST...]   (TEST as in tb/runs.txt; default workload saturate)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
release=${1:?release 2.0 or 3.0}
lanes=${2:?lanes 2 or 4}
out=${3:?output folder}
shift 3
tests=("$@")
[ ${#tests[@]} -gt 0 ] || tests=(workload saturate)
jobs=${PROBE_JOBS:-4}

case "$release" in
  2.0) target=eco3-sources; setting=ECO3_DIR; period_ns=0.68 ;;
  3.0) target=fast-sources; setting=FAST_BUILD; period_ns=0.625 ;;
  *) echo "release must be 2.0 or 3.0" >&2; exit 2 ;;
esac
case "$lanes" in
  2|4) ;;
  *) echo "lanes must be 2 or 4" >&2; exit 2 ;;
esac

mkdir -p "$out"
out=$(cd "$out" && pwd)
make -s -C "$root" "$target" "$setting=$out/release" > "$out/sources.log" 2>&1 || { cat "$out/sources.log"; exit 1; }

# the release's sources, with the lane count set in the package and in the bench's ID check
src=$out/src
rm -rf "$src"
cp -r "$out/release/src" "$src"
sed -i "s/localparam int LANES = [0-9]*;/localparam int LANES = $lanes;/" "$src/rtl/bf_pkg.sv"
sed -i "s/localparam int EXPECTED_LANES = [0-9]*;/localparam int EXPECTED_LANES = $lanes;/" "$src/tb/iwate_bf_tb.sv"
grep -q "localparam int LANES = $lanes;" "$src/rtl/bf_pkg.sv" || { echo "lane count not set in bf_pkg.sv" >&2; exit 1; }
grep -q "localparam int EXPECTED_LANES = $lanes;" "$src/tb/iwate_bf_tb.sv" || { echo "lane count not set in the bench" >&2; exit 1; }

probe_defines=()
[ "$lanes" = 4 ] && probe_defines+=(-DFORM_PROBE_FOUR_LANES)

cd "$src"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module iwate_bf_tb -Itb "${probe_defines[@]}" -f tb/files.f tb/cells/*.sv tb/iwate_bf_tb.sv \
  "$root/tests/latency/form_probe.sv" -Mdir "$out/obj" -o iwate_bf_tb -j "$jobs" > "$out/build.log" 2>&1 || {
  tail -30 "$out/build.log"
  echo "probe build failed, see $out/build.log" >&2
  exit 1
}

# the bench reads its cases from the project's root
cd "$root"
mkdir -p "$out/logs"
for test in "${tests[@]}"; do
  line=$(grep -E "^\+test=$test( |\$)" "$src/tb/runs.txt" || true)
  [ -n "$line" ] || { echo "no run named $test in tb/runs.txt" >&2; exit 2; }
  # shellcheck disable=SC2086
  "$out/obj/iwate_bf_tb" $line +period_ns="$period_ns" > "$out/logs/$test.log" 2>&1 || true
  verdict=$(grep -m1 -e 'BENCH PASS' -e 'BENCH FAIL' "$out/logs/$test.log" || echo "no verdict")
  echo "release $release, C = $lanes, test $test: $verdict"
  grep -e '^FORM_PROBE' -e '^SNAPSHOT_PROBE' "$out/logs/$test.log" || echo "no probe line"
done
