#!/usr/bin/env bash
# Usage: stitch_unplanned_domain.sh DATABASE OUT
# Stitches the placed partition DATABASE, read before its chains exist (3_2_place_iop.odb), in
# memory with a plan that gives tx_clk no chain. scan_stitch.tcl must stop with FLW-0917 before
# it changes anything, since the transmit flops would otherwise join a chain of another clock.
set -euo pipefail
database=$1
out=$2
mkdir -p "$out"
cat > "$out/stitch.tcl" <<TCL
read_db $database
source $(pwd)/flow/lib/scan_stitch.tcl
TCL
SCAN_CHAINS=4 SCAN_FIRST_PORT=0 SCAN_CHAIN_DOMAINS="core_clk core_clk core_clk rx_clk" RESULTS_DIR="$out" \
  taskset -c "${SCAN_CPUS:-14}" openroad -exit -no_init -threads 1 "$out/stitch.tcl" > "$out/stitch.log" 2>&1 || true
grep -E 'FLW-09(1[5-8])' "$out/stitch.log" || true
grep -q 'FLW-0917.*gives no chain to tx_clk' "$out/stitch.log"
if grep -q 'FLW-0916' "$out/stitch.log"; then
  echo "stitched although tx_clk has no chain"
  exit 1
fi
echo "CAUGHT stitch_unplanned_domain"
