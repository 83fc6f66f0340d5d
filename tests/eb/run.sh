#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${EB_BUILD:-$root/build/tb/eb}
status=0
for depth in 4 16; do
  mkdir -p "$out/depth$depth"
  verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module rob_eb_tb -GDEPTH=$depth -Mdir "$out/depth$depth" -o rob_eb_tb \
    -y "$root/rtl" -y "$root/sim/cells" "$root/rtl/rob_pkg.sv" "$root/tests/eb/rob_eb_tb.sv" \
    > "$out/depth$depth/build.log" 2>&1 || { echo "depth $depth: build failed, see $out/depth$depth/build.log"; exit 1; }
  if "$out/depth$depth/rob_eb_tb" > "$out/depth$depth/run.log" 2>&1 &&
     ! grep -q "BENCH FAIL" "$out/depth$depth/run.log" &&
     grep "BENCH" "$out/depth$depth/run.log" | tail -n 1 | grep -q "BENCH PASS"; then
    echo "depth $depth: pass"
  else
    echo "depth $depth: FAIL"
    status=1
  fi
  grep -h "first overflow\|BENCH" "$out/depth$depth/run.log" | sed 's/^/  /'
done
exit $status
