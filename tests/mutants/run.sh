#!/bin/sh
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${SURVIVOR_BUILD:-$root/build/test/survivors}
case=${1:-}
work=$out/$case

# mutate FILE LINES SED_EXPRESSION
# Writes the file's module as MODULE_mutant beside the sources, and fails unless exactly LINES lines changed,
# so that an edit of the RTL cannot leave the mutant silently undone.
mutate() {
  module=$(basename "$1" .sv)
  sed -e "s/^module $module\b/module ${module}_mutant/" -e "$3" "$root/$1" > "$work/${module}_mutant.sv"
  changed=$(diff "$root/$1" "$work/${module}_mutant.sv" | grep -c '^>' || true)
  if [ "$changed" -ne "$2" ]; then
    echo "$case: $changed lines of $1 changed where $2 were due, so the mutant no longer applies"
    exit 1
  fi
}

# SOURCES AND MUTANTS
case $case in
  framer)
    rm -rf "$work" && mkdir -p "$work"
    cp rtl/rob_pkg.sv rtl/rob_crc_pkg.sv sim/cells/ICGx1_ASAP7_75t_R.sv rtl/rob_clk_gate.sv rtl/rob_crc32.sv \
      rtl/rob_tx_queue.sv rtl/rob_framer.sv tests/mutants/transmit.f tests/mutants/transmit_miter.sv \
      tests/mutants/transmit.sby "$work"
    mutate rtl/rob_framer.sv 3 "s/^\(      slot_settled <= \).*;/\11'b1;/"
    runs="transmit.sby"
    ;;
  buffer)
    rm -rf "$work" && mkdir -p "$work"
    cp rtl/rob_pkg.sv sim/cells/INVx2_ASAP7_75t_R.sv sim/cells/AO22x2_ASAP7_75t_R.sv sim/cells/ICGx1_ASAP7_75t_R.sv \
      rtl/rob_clk_mux.sv rtl/rob_clk_gate.sv rtl/rob_sync.sv rtl/rob_rst_sync.sv rtl/rob_elastic_buffer.sv \
      rtl/rob_lane_rx.sv tests/mutants/lane.f tests/mutants/lane_miter.sv tests/mutants/lane.sby "$work"
    mutate rtl/rob_elastic_buffer.sv 2 "s/= !lane_hold && (write_ptr/= 1'b1 \&\& (write_ptr/"
    mutate rtl/rob_lane_rx.sv 2 "s/^  rob_elastic_buffer #(/  rob_elastic_buffer_mutant #(/"
    runs="lane.sby trace;lane.sby ${SURVIVOR_PROOF:-proof4}"
    ;;
  *)
    echo "usage: $0 framer|buffer"
    exit 1
    ;;
esac

# RUNS
# Each task states what it expects: a trace where the mutant differs, or a proof.
status=0
IFS=';'
for run in $runs; do
  IFS=' '
  set -- $run
  name=$(basename "$1" .sby)${2:+_$2}
  if (cd "$work" && sby -f "$@" > "$name.log" 2>&1); then
    result=pass
  else
    result=FAIL
    status=1
  fi
  echo "$case $name: $result, $(grep -hE 'failed assertion|DONE' "$work/$name.log" | sed 's/.*\] *//; s/^summary: *//' | paste -sd ' ' -)"
  IFS=';'
done
exit $status
