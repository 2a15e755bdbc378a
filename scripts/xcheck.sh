#!/bin/bash
# usage: scripts/xcheck.sh NAME [NETLIST...]
set -euo pipefail
cd "$(dirname "$0")/.."

name=${1:?usage: scripts/xcheck.sh NAME [NETLIST...]}
shift
netlists=("$@")
rtl_dir=${RTL_DIR:-rtl}
work=${XCHECK_DIR:-${BUILD_DIR:-build}/checks}/xcheck_$name
mkdir -p "$work"

for netlist in "${netlists[@]}"; do
  test -s "$netlist" || { echo "XCHECK FAIL: no netlist $netlist"; exit 1; }
done

# rtl for every module that no netlist defines
defined=$(cat /dev/null "${netlists[@]}" | sed -n 's/^module \([A-Za-z_0-9]*\).*/\1/p' | sort -u)
sources=()
for file in "$rtl_dir"/*.v; do
  module=$(basename "$file" .v)
  case $module in
    serdes_rx_phy|serdes_tx_phy) continue ;;
  esac
  grep -qx "$module" <<<"$defined" || sources+=("$file")
done

cells=("${CELL_MODELS:-$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}")
if [ ${#netlists[@]} -gt 0 ] && [ -z "${CELL_MODELS:-}" ]; then
  echo "XCHECK FAIL: netlists need CELL_MODELS"
  exit 1
fi

iverilog -g2005 -s xcheck_tb -o "$work/xcheck.vvp" \
  tb/xcheck_tb.v tb/xcheck_phy.v "${sources[@]}" "${netlists[@]}" models/*.v "${cells[@]}" \
  > "$work/compile.log" 2>&1 || { tail -n 20 "$work/compile.log"; echo "XCHECK FAIL: $name does not compile"; exit 1; }

vvp -n "$work/xcheck.vvp" > "$work/run.log" 2>&1 || true
grep -v '^VCD\|\$finish' "$work/run.log" | tail -n 22
result=$(grep -E '^XCHECK (PASS|FAIL)' "$work/run.log" | tail -n 1 || true)
[ -n "$result" ] || echo "XCHECK FAIL: $name gave no result"
[[ $result == "XCHECK PASS"* ]]
