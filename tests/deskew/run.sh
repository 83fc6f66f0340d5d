#!/bin/sh
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${DESKEW_BUILD:-$root/build/test/deskew}

[ -n "${DESKEW_SIMULATE:-}" ] || { echo "deskew: no simulator command (DESKEW_SIMULATE)"; exit 2; }

# FAULTS
# Each copy has one fault of the hunt written back in: a held marker given up on the count alone, and the port
# shown aligned in the cycle of the field check.
fault_names="hold_count status_early"
fault_edit() {
  case $1 in
    hold_count) echo 's/) || lane_high\[lane\];/);/' ;;
    status_early) echo 's/aligned <= hunt_done \&\& !abort;/aligned <= (hunt_done || align_now) \&\& !abort;/' ;;
  esac
}

# COPIES
sources=$(echo sim/cells/*.sv)
sources="$sources $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/rob_port.json)"
sources="$sources tests/deskew/any_depth.svh tests/deskew/rob_port_deskew_tb.sv"
rm -rf "$out"
mkdir -p "$out/rtl"
for source in $sources; do
  echo "$root/$source"
done > "$out/rtl/files.f"
for name in $fault_names; do
  copy=$out/$name
  mkdir -p "$copy/rtl"
  cp rtl/*.sv "$copy/rtl/"
  sed -e "$(fault_edit "$name")" rtl/rob_deskew.sv > "$copy/rtl/rob_deskew.sv"
  changed=$(diff rtl/rob_deskew.sv "$copy/rtl/rob_deskew.sv" | grep -c '^>' || true)
  if [ "$changed" -ne 1 ]; then
    echo "deskew: fault $name changed $changed lines of rtl/rob_deskew.sv where 1 was due"
    exit 1
  fi
  for source in $sources; do
    case $source in
      rtl/*) echo "$copy/$source" ;;
      *) echo "$root/$source" ;;
    esac
  done > "$copy/files.f"
done

# RUNS
# A run passes when it exits 0 and its last BENCH line is BENCH PASS.
passes() {
  (cd "$1" && eval "$DESKEW_SIMULATE") > "$1/run.log" 2>&1 || return 1
  grep '^BENCH' "$1/run.log" | tail -n 1 | grep -q '^BENCH PASS'
}

status=0
if passes "$out/rtl"; then
  echo "deskew on the RTL: pass"
else
  echo "deskew on the RTL: FAIL, see $out/rtl/run.log"
  status=1
fi
grep 'cases failed' "$out/rtl/run.log" | sed 's/^/  /' || true
for name in $fault_names; do
  if passes "$out/$name"; then
    echo "deskew with fault $name: FAIL, the bench passes on it"
    status=1
  elif ! grep -q 'BENCH FAIL' "$out/$name/run.log"; then
    echo "deskew with fault $name: FAIL, the bench did not run on it, see $out/$name/run.log"
    status=1
  else
    echo "deskew with fault $name: caught"
    grep 'cases failed' "$out/$name/run.log" | sed 's/^/  /' || true
  fi
done
exit $status
