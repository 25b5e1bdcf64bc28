#!/usr/bin/env bash
# Scan shift simulation of a level's netlist: scan_shift.sh LEVEL NETLIST [TILE_NETLIST]
set -uo pipefail
cd "$(dirname "$0")/.."

fail() { echo "SCAN SHIFT FAIL: $*"; exit 1; }

level=${1:-}
netlist=${2:-}
tile_netlist=${3:-}
case $level in
  ppr_tile) chains=8; define= ;;
  ppr_cluster) chains=16; define=-DCLUSTER
    [ -n "$tile_netlist" ] || fail "the cluster needs the tile netlist too" ;;
  *) fail "usage: $0 ppr_tile|ppr_cluster NETLIST [TILE_NETLIST]" ;;
esac
for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
for file in "$netlist" $tile_netlist; do
  [ -f "$file" ] || fail "missing netlist '$file'"
done

# A test case (CASE=tests/cases/*.edit) edits a copy of the level's netlist.
name=$level
if [ -n "${CASE:-}" ]; then
  name=${level}_$(basename "$CASE" .edit)
fi
out=build/gatesim/scan_$name
rm -rf "$out"
mkdir -p "$out"
if [ -n "${CASE:-}" ]; then
  python3 scripts/gate_netlist.py edit --top "$level" "$CASE" "$netlist" "$out/netlist.v" \
    || fail "cannot apply $CASE"
  netlist=$out/netlist.v
fi
scripts/kit_models.sh build/gatesim/kit_models_shift.v SDFH || fail "no cell models"

# chains traced from the netlist
blocks=
[ "$level" = ppr_cluster ] && blocks="--block ppr_tile"
python3 scripts/gate_netlist.py chains --top "$level" $blocks "$netlist" $tile_netlist > "$out/chains.txt"
trace_status=$?
grep -v -e "^chain [0-9]* length" -e "^  .* ok$" "$out/chains.txt"
[ $trace_status -le 1 ] || fail "netlist not traced"
total=$(sed -n 's/.* \([0-9]*\) scan flops in all.*/\1/p' "$out/chains.txt")
longest=$(awk '$1 == "chain" && $3 == "length" && $4 > m { m = $4 } END { print m + 0 }' "$out/chains.txt")
[ -n "$total" ] || fail "no flop count in the trace"
[ "$longest" -ge $((total / chains)) ] || longest=$((total / chains))
cycles=$((longest + 128))

# simulation
if ! timeout 600 iverilog -g2012 -o "$out/sim.vvp" -s scan_shift_tb $define \
    tb/scan_shift_tb.sv tb/scan_flop_cells.sv build/gatesim/kit_models_shift.v "$netlist" $tile_netlist > "$out/compile.log" 2>&1; then
  grep -v -e "sorry: ifnone" -e "sorry: constant selects" "$out/compile.log" | head -n 20
  fail "netlist does not compile"
fi
# Each clock edge reaches every flop model, and in the cluster run that is
# bound by memory latency. Large pages take about a tenth off it.
GLIBC_TUNABLES=glibc.malloc.hugetlb=1 timeout 1200 vvp -n "$out/sim.vvp" +cycles=$cycles > "$out/sim.log" 2>&1
status=$?
rm -f "$out/sim.vvp"
grep -q "^SCAN DONE" "$out/sim.log" || { tail -n 20 "$out/sim.log"; fail "simulation did not finish (exit $status)"; }

# traced length against the latency seen
failed=0
printf "%-6s %-8s %-7s %-8s %-7s %s\n" chain traced invert measured invert result
for ((c = 0; c < chains; c++)); do
  traced=$(awk -v c=$c '$1 == "chain" && $2 == c && $3 == "length" { print $4, $6 }' "$out/chains.txt")
  seen=$(awk -v c=$c '$1 == "SCAN" && $3 == c && $4 == "latency" { print $5, $7 }' "$out/sim.log")
  read -r length invert <<< "${traced:-- -}"
  read -r latency seen_invert <<< "${seen:-- -}"
  result=PASS
  if [ "$length" = - ] || [ "$latency" != "$length" ] || [ "$seen_invert" != "$invert" ]; then
    result=FAIL
    failed=$((failed + 1))
  fi
  printf "%-6s %-8s %-7s %-8s %-7s %s\n" $c "$length" "$invert" "$latency" "$seen_invert" $result
done

problems=
[ $failed -eq 0 ] || problems="$failed of $chains chains"
[ $trace_status -eq 0 ] || problems="${problems:+$problems, }the trace finds broken chains or flops outside every chain"
[ -z "$problems" ] || fail "$name: $problems"
echo "SCAN SHIFT PASS: $name, $chains chains, $total flops, $cycles cycles"
