#!/usr/bin/env bash
# Run-time copy of the kit's cell models for every threshold flavour: kit_models.sh OUT [CELL_PREFIX_TO_LEAVE_OUT]
set -euo pipefail

out=$1
leave_out=${2:-}
models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
groups=(asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020 asap7sc7p5t_OA_RVT_TT_201020
        asap7sc7p5t_SEQ_RVT_TT_220101 asap7sc7p5t_SIMPLE_RVT_TT_201020 empty)
for group in "${groups[@]}"; do
  [ -f "$models/$group.v" ] || { echo "missing kit model $models/$group.v"; exit 1; }
done

# The kit has models of the R cells only, and the L and SL cells have the
# same functions. Flop and latch outputs get 10 ps, so that data launched
# at an edge never reaches a flop whose clock comes through more
# zero-delay buffers or a clock gate at the same edge.
mkdir -p "$(dirname "$out")"
: > "$out.new"
for flavor in R L SL; do
  for group in "${groups[@]}"; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), int_fwire_\(IQN\?\));/\1buf #(0.01) (\2, int_fwire_\3);/' \
        "$models/$group.v" |
      awk -v prefix="$leave_out" 'prefix != "" && $1 == "module" && index($2, prefix) == 1 { skip = 1 }
                                  !skip { print } $1 == "endmodule" { skip = 0 }' >> "$out.new"
  done
done
delayed=$(grep -c 'buf #(0.01)' "$out.new" || true)
[ "$delayed" -gt 0 ] || { echo "no flop output found to delay in the kit models"; exit 1; }
mv "$out.new" "$out"
