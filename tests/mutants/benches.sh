#!/bin/sh
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${BENCH_BUILD:-$root/build/test/benches}
bench=${1:-}
work=$out/$bench

[ -n "${BENCH_SIMULATE:-}" ] || { echo "$bench: no simulator command (BENCH_SIMULATE)"; exit 2; }

# BENCHES AND SURVIVORS
design_files() {
  python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$1"
}
cells=$(echo sim/cells/*.sv)
case $bench in
  regs|top_read)
    if [ "$bench" = regs ]; then
      sources="rtl/rob_pkg.sv rtl/rob_sync.sv rtl/rob_event_counter.sv rtl/rob_regs.sv tests/regs/rob_regs_tb.sv"
    else
      sources="$cells sim/fakeram7_256x256.sv $(design_files designs/rob_top.json) tests/regs/rob_top_read_tb.sv"
    fi
    number=28
    file=rtl/rob_regs.sv
    lines=1
    edit="s/ && (read_stage == 2'b00);/;/"
    ;;
  framer|port_resend)
    if [ "$bench" = framer ]; then
      sources="$cells rtl/rob_pkg.sv rtl/rob_crc_pkg.sv rtl/rob_clk_gate.sv rtl/rob_framer.sv tests/framer/rob_framer_tb.sv"
    else
      sources="$cells $(design_files designs/rob_port.json) tests/framer/rob_port_resend_tb.sv"
    fi
    number=99
    file=rtl/rob_framer.sv
    lines=2
    edit="s/^\(      slot_settled <= \).*;/\11'b1;/"
    ;;
  eb_word|port_lane_reset|top_lane_reset)
    case $bench in
      eb_word)
        sources="$cells rtl/rob_pkg.sv rtl/rob_sync.sv rtl/rob_clk_gate.sv rtl/rob_elastic_buffer.sv tests/eb/rob_eb_word_tb.sv"
        ;;
      port_lane_reset)
        sources="$cells $(design_files designs/rob_port.json) tests/eb/rob_port_lane_reset_tb.sv"
        ;;
      *)
        sources="$cells sim/fakeram7_256x256.sv $(design_files designs/rob_top.json) tests/eb/rob_top_lane_reset_tb.sv"
        ;;
    esac
    number="95 and 101"
    file=rtl/rob_elastic_buffer.sv
    lines=1
    edit="s/= !lane_hold && (write_ptr/= 1'b1 \&\& (write_ptr/"
    # The draws put the stuck bit on the write enable of one entry, so a level bench must catch it on each.
    if [ "$bench" != eb_word ]; then
      edit="s/= !lane_hold && (write_ptr/= (!lane_hold || entry == ENTRY) \&\& (write_ptr/"
      variants="0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15"
    fi
    ;;
  *)
    echo "usage: $0 regs|top_read|framer|port_resend|eb_word|port_lane_reset|top_lane_reset"
    exit 2
    ;;
esac

# COPIES
# Each variant of the survivor gets its own copy of the RTL. ENTRY in the edit stands for the variant.
rm -rf "$work"
mkdir -p "$work/rtl"
for source in $sources; do
  echo "$root/$source"
done > "$work/rtl/files.f"
for variant in ${variants:-all}; do
  copy=$work/mutant_$variant
  mkdir -p "$copy/rtl"
  cp rtl/*.sv "$copy/rtl/"
  sed -e "$(printf '%s\n' "$edit" | sed "s/ENTRY/$variant/")" "$file" > "$copy/$file"
  changed=$(diff "$file" "$copy/$file" | grep -c '^>' || true)
  if [ "$changed" -ne "$lines" ]; then
    echo "$bench: $changed lines of $file changed where $lines were due, so survivor $number no longer applies"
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
# BENCH_SIMULATE is the simulator's command for the bench's top and the list files.f, and runs in the folder of
# the list. A run passes when it exits 0 and its last BENCH line is BENCH PASS.
passes() {
  (cd "$1" && eval "$BENCH_SIMULATE") > "$1/run.log" 2>&1 || return 1
  grep '^BENCH' "$1/run.log" | tail -n 1 | grep -q '^BENCH PASS'
}

status=0
if passes "$work/rtl"; then
  echo "$bench on the RTL: pass"
else
  echo "$bench on the RTL: FAIL, see $work/rtl/run.log"
  status=1
fi
for variant in ${variants:-all}; do
  copy=$work/mutant_$variant
  what="survivor $number${variants:+, entry $variant}"
  if passes "$copy"; then
    echo "$bench with $what: FAIL, the bench passes on it"
    status=1
  elif ! grep -q 'BENCH FAIL' "$copy/run.log"; then
    echo "$bench with $what: FAIL, the bench did not run on it, see $copy/run.log"
    status=1
  else
    echo "$bench with $what: caught ($(grep 'BENCH FAIL' "$copy/run.log" | tail -n 1 | sed 's/.*BENCH FAIL */BENCH FAIL /'))"
  fi
done
exit $status
