#!/bin/sh
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${DEPTHS_BUILD:-$root/build/test/depths}
rtl=${DEPTHS_RTL:-$root/rtl}

[ -n "${DEPTHS_ELABORATE:-}" ] || { echo "depths: no elaboration command (DEPTHS_ELABORATE)"; exit 2; }

# The partition elaborates at the supported buffer depths and stops at any other, with the buffer's own message
# or the module that it names for that purpose. Any other failure does not count as the guard.
rm -rf "$out"
mkdir -p "$out"
for source in sim/cells/*.sv $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/rob_port.json); do
  case $source in
    rtl/*) echo "$rtl/${source#rtl/}" ;;
    *) echo "$root/$source" ;;
  esac
done > "$out/files.f"

status=0
for depth in 4 8 16 12 3; do
  log=$out/depth$depth.log
  if (cd "$out" && eval "$DEPTHS_ELABORATE") > "$log" 2>&1; then
    built=yes
  else
    built=no
  fi
  case $depth in
    4|8|16)
      if [ $built = yes ]; then
        echo "EB_DEPTH $depth: elaborates"
      else
        echo "EB_DEPTH $depth: FAIL, does not elaborate, see $log"
        status=1
      fi
      ;;
    *)
      if [ $built = yes ]; then
        echo "EB_DEPTH $depth: FAIL, elaborates"
        status=1
      elif grep -q "rob_elastic_buffer: DEPTH $depth is not supported\|rob_elastic_buffer_depth_not_4_8_or_16" "$log"; then
        echo "EB_DEPTH $depth: stopped by the guard"
      else
        echo "EB_DEPTH $depth: FAIL, stopped by something other than the guard, see $log"
        status=1
      fi
      ;;
  esac
done
exit $status
