#!/bin/bash
# checks/scan_shift.sh ftx_port|ftx_cluster DATABASE WORK [EDIT.tcl]
set -u -o pipefail

level=$1
database=$2
work=$3
edit=${4:-}
checks=$(cd "$(dirname "$0")" && pwd)
threads=2
export TMPDIR=/tmp

fail() {
  echo "FAIL  $*"
  echo "scan shift $level: FAIL"
  exit 1
}

# The partition holds the ring SRAMs; the top holds none of its own.
case $level in
  ftx_port) defines=""; sync_required=0; srams_required=4 ;;
  ftx_cluster) defines="+define+SCAN_CLUSTER"; sync_required=1; srams_required=0 ;;
  *) fail "unknown level $level" ;;
esac
for tool in openroad yosys verilator; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done
test -f "$database" || fail "no database $database"
test -z "$edit" || test -f "$edit" || fail "no edit script $edit"

# Own copy of the database
# The flow may rewrite its database during the run, so only the copy is read.
rm -rf "$work"
mkdir -p "$work"
cp -p "$database" "$work/design.odb" || fail "cannot copy $database"
echo "database $database, written $(date -u -r "$database" '+%Y-%m-%d %H:%M UTC')"

# Bad input from tests/cases, applied to the copy
if [ -n "$edit" ]; then
  printf 'read_db %s\nsource %s\nwrite_db %s\n' "$work/design.odb" "$(realpath "$edit")" "$work/design.odb" > "$work/edit.tcl"
  timeout 600 openroad -no_splash -threads $threads -exit "$work/edit.tcl" > "$work/edit.log" 2>&1 \
    || fail "edit $edit did not apply (see $work/edit.log)"
  echo "edited by $edit"
fi

# Netlist and chain trace
SCAN_DB=$work/design.odb SCAN_WORK=$work SCAN_SYNC_REQUIRED=$sync_required \
  timeout 900 openroad -no_splash -threads $threads -exit "$checks/scan_trace.tcl" > "$work/trace.log" 2>&1
trace_status=$?
grep -E '^(pass|FAIL|note) ' "$work/trace.log"
test -f "$work/chains.svh" || fail "chain trace stopped (exit $trace_status, see $work/trace.log)"

# Cell models from the kit's Liberty, slow corner, every threshold voltage
libraries=$FLOW_HOME/platforms/asap7/lib/NLDM
commands=""
for flavour in LVT RVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    for file in "$libraries"/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*; do
      test -f "$file" || fail "no Liberty for $group $flavour in $libraries"
      commands="$commands read_liberty -ignore_miss_func $file;"
    done
  done
done
timeout 600 yosys -q -p "$commands write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 \
  || fail "cell models not written (see $work/cells.log)"

# Shift simulation
timeout 1800 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING \
  -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-LATCH -Wno-COMBDLY \
  --top-module scan_shift_tb $defines -I"$work" -Mdir "$work/obj" \
  -j $threads --build-jobs $threads -CFLAGS -O1 \
  "$checks/clock_gate_cells.v" "$work/cells.v" "$work/macro_models.v" "$work/netlist.v" \
  "$checks/scan_shift_tb.sv" > "$work/verilator.log" 2>&1 \
  || fail "simulation not built (see $work/verilator.log)"
timeout 1200 "$work/obj/Vscan_shift_tb" > "$work/shift.log" 2>&1
shift_status=$?
grep -E '^(pass|FAIL) |^scan shift' "$work/shift.log" | grep -v "chip enable"
grep -q '^scan shift: 0 of [1-9][0-9]* chains failed' "$work/shift.log" && [ $shift_status -eq 0 ] \
  || fail "shift simulation (exit $shift_status, see $work/shift.log)"

# SRAM chip enables through the shift
watched=$(grep -c '^note  .*: chip enable watched' "$work/shift.log")
enabled=$(grep -E '^FAIL  .*: chip enable' "$work/shift.log" | sed 's/ at a clock edge.*//' | sort | uniq -c)
[ "$watched" -eq "$srams_required" ] || fail "$watched SRAM chip enables watched, $srams_required expected"
if [ -n "$enabled" ]; then
  echo "$enabled" | sed 's/^ *\([0-9]*\) FAIL  \(.*\)/FAIL  \2 at \1 clock edges in shift/'
  fail "an SRAM chip enable was not low through the shift"
fi
[ "$watched" -eq 0 ] || echo "pass  $watched SRAM chip enables low at every clock edge of the shift"

[ $trace_status -eq 0 ] || fail "chain trace (see $work/trace.log)"
echo "scan shift $level: pass"
