#!/usr/bin/env bash
# Four-state reset simulation: reset_xsim.sh LEVEL rtl | reset_xsim.sh LEVEL NETLIST [TILE_NETLIST]
set -uo pipefail
cd "$(dirname "$0")/.."

fail() { echo "RESET XSIM FAIL: $*"; exit 1; }

level=${1:-}
source=${2:-}
tile_netlist=${3:-}
case $level in
  ppr_tile) define= ;;
  ppr_cluster) define=-DCLUSTER
    [ "$source" = rtl ] || [ -n "$tile_netlist" ] || fail "the cluster netlist needs the tile netlist too" ;;
  *) fail "usage: $0 ppr_tile|ppr_cluster rtl|NETLIST [TILE_NETLIST]" ;;
esac
[ -n "$source" ] || fail "no netlist given, and not rtl"
for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done

# A test case edits a copy: a .patch applies to the RTL, an .edit to the
# level's netlist.
kind=gates
[ "$source" = rtl ] && kind=rtl
name=${level}_$kind
if [ -n "${CASE:-}" ]; then
  [ -f "$CASE" ] || fail "missing test case $CASE"
  name=${name}_$(basename "${CASE%.*}")
fi
out=build/gatesim/reset_$name
rm -rf "$out"
mkdir -p "$out"
scripts/kit_models.sh build/gatesim/kit_models.v || fail "no cell models"

if [ "$kind" = rtl ]; then
  files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
    designs/$level.json) || fail "no file list in designs/$level.json"
  if [ -n "${CASE:-}" ]; then
    [[ "$CASE" == *.patch ]] || fail "an RTL run takes a .patch case"
    mkdir -p "$out/copy"
    cp -r rtl "$out/copy/"
    patch -s -p1 -d "$out/copy" < "$CASE" || fail "cannot apply $CASE"
    files=$(for file in $files; do echo "$out/copy/$file"; done)
  fi
  for file in $files; do
    [ -f "$file" ] || fail "missing $file"
  done
  sources="$files"
else
  for file in "$source" $tile_netlist; do
    [ -f "$file" ] || fail "missing netlist '$file'"
  done
  if [ -n "${CASE:-}" ]; then
    [[ "$CASE" == *.edit ]] || fail "a netlist run takes an .edit case"
    python3 scripts/gate_netlist.py edit --top "$level" "$CASE" "$source" "$out/netlist.v" \
      || fail "cannot apply $CASE"
    source=$out/netlist.v
  fi
  sources="$source $tile_netlist"
fi

# simulation
if ! timeout 600 iverilog -g2012 -o "$out/sim.vvp" -s reset_xsim_tb $define \
    tb/reset_xsim_tb.sv build/gatesim/kit_models.v $sources > "$out/compile.log" 2>&1; then
  grep -v -e "sorry: ifnone" -e "sorry: constant selects" "$out/compile.log" | head -n 20
  fail "$name does not compile"
fi
timeout 600 vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1
status=$?
rm -f "$out/sim.vvp"
grep "^RESET" "$out/sim.log"
grep -q "^RESET DONE" "$out/sim.log" || { tail -n 20 "$out/sim.log"; fail "simulation did not finish (exit $status)"; }

unknown=$(grep -c "^RESET .* unknown" "$out/sim.log")
known=$(grep -c "^RESET .* known from " "$out/sim.log")
[ "$known" -gt 0 ] || fail "$name: no control output reported"
[ "$unknown" -eq 0 ] || fail "$name: $unknown control outputs unknown after reset"
echo "RESET XSIM PASS: $name, $known control outputs known after reset"
