#!/bin/bash
# Scan shift simulation
set -uo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
VARIANT=${VARIANT:-cpc4}
THREADS=${THREADS:-4}
source=${1:-$project/build/flow/results/asap7/gemv_slice/$VARIANT/6_final.odb}
start=$SECONDS

fail() {
  echo "FAIL: $*"
  exit 1
}

# Pick a work folder named after the input
case $source in
  *.odb) tag=$(basename "$(dirname "$source")")_$(basename "$source" .odb) ;;
  *.v) tag=$(basename "$source" .v) ;;
  *) fail "expected an OpenROAD database (.odb) or a netlist (.v), got $source" ;;
esac
work=${SCAN_SIM_DIR:-$project/build/scan_sim/$tag}
[ -f "$source" ] || fail "no such file $source"
rm -rf "$work"
mkdir -p "$work"
echo "scan_shift_sim: $source, work folder $work"

# Write the netlist from the database
if [[ $source == *.odb ]]; then
  netlist=$work/netlist.v
  SCAN_DB=$source SCAN_NETLIST=$netlist openroad -exit -no_init -threads "$THREADS" \
    "$project/scripts/scan_netlist.tcl" > "$work/netlist.log" 2>&1
  status=$?
  grep -E '^(Netlist|FAIL)' "$work/netlist.log"
  [ $status -eq 0 ] && [ -s "$netlist" ] || fail "openroad could not write the netlist (see $work/netlist.log)"
else
  netlist=$source
fi

# Build cell models for each threshold flavour in the netlist
flavours=$(grep -oE '_ASAP7_75t_(L|R|SL) ' "$netlist" | sort -u | sed -E 's/.*_(L|R|SL) /\1/')
[ -n "$flavours" ] || fail "no ASAP7 cells in $netlist"
libraries=$(mktemp -d /tmp/scan_sim_lib.XXXXXX)
trap 'rm -rf "$libraries"' EXIT
lib_files=()
for flavour in $flavours; do
  case $flavour in
    L) vt=LVT ;;
    R) vt=RVT ;;
    SL) vt=SLVT ;;
  esac
  for group in AO OA INVBUF SIMPLE SEQ; do
    found=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib* 2>/dev/null | head -1)
    [ -n "$found" ] || fail "no $group $vt Liberty file under $FLOW_HOME/platforms/asap7/lib/NLDM"
    plain=$libraries/$(basename "$found" .gz)
    case $found in
      *.gz) gunzip -c "$found" > "$plain" ;;
      *) cp "$found" "$plain" ;;
    esac
    lib_files+=("$plain")
  done
done
echo "Cells: Liberty models for flavours $(echo $flavours)"

# Leave out the clock gates, whose statetable read_liberty cannot model. The
# project's own model of ICGx1_ASAP7_75t_L stands in for them.
cells=$work/cells.v
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func ${lib_files[*]}; write_verilog -noattr $cells" \
  > /dev/null 2>&1 || fail "yosys could not read the Liberty files (see $work/cells.log)"
skipped=$(grep -o 'Ignoring cell [^ ]*' "$work/cells.log" | awk '{print $3}' | grep -v '^ICG' | sort -u)
[ -z "$skipped" ] || fail "Liberty cells without a model: $(echo $skipped)"
models=("$cells" "$project/tests/cells/ICGx1_ASAP7_75t_L.v" "$project"/tb/macros/*.sv)

# Check for clock gates without a model
other_gates=$(grep -oE '^ *ICG[A-Za-z0-9_]+' "$netlist" | sort -u | grep -v '^ *ICGx1_ASAP7_75t_L$')
[ -z "$other_gates" ] || fail "no model for clock gates $(echo $other_gates)"

# Trace the chains in the netlist
chains=$work/chains.hex
python3 "$project/scripts/scan_chains.py" "$netlist" "${models[@]}" --chains "$chains"
trace_status=$?
[ -s "$chains" ] || fail "the chain trace wrote no chain table"

# Build the simulation
echo "Build: verilator on $THREADS threads"
verilator --binary --timing --timescale 1ns/1ps -j "$THREADS" --threads 1 \
  -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb -Mdir "$work/obj" \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
  "$netlist" "${models[@]}" "$project/tests/scan/scan_shift_tb.sv" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; fail "verilator could not build the simulation (see $work/build.log)"; }
echo "Build: done after $((SECONDS - start)) s"

# Shift the patterns
"$work/obj/Vscan_shift_tb" +chains="$chains" 2>&1 | tee "$work/sim.log" | grep -vE '^(\[|%|Aborting|- )'
sim_status=${PIPESTATUS[0]}
result=$(grep -E '^(PASS|FAIL):' "$work/sim.log" | tail -1)

elapsed=$((SECONDS - start))
if [ $trace_status -ne 0 ] || [ $sim_status -ne 0 ] || [[ $result != PASS:* ]]; then
  fail "scan shift simulation of $source after $elapsed s (trace exit $trace_status, simulation exit $sim_status)"
fi
echo "PASS: scan shift simulation of $source in $elapsed s, chain lengths${result#*lengths}"
