#!/bin/bash
cd "$(dirname "$0")/../.." || exit 2
out=build/scan
mkdir -p "$out"
variant=${FLOW_VARIANT:-main}
results=build/flow/results/asap7/rdir/$variant
order=${SCAN_ORDER:-build/flow/reports/asap7/rdir/$variant/scan_chains.tsv}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
limit=${SCAN_TIMEOUT:-600}

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

# TOOLS AND INPUTS
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -s "$order" ] || fail "no chain order $order"
for file in asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
            asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v; do
  [ -s "$cells/$file" ] || fail "no cell model $cells/$file"
done

# NETLIST
# SCAN_NETLIST names a netlist to take as it is; otherwise one is written from the newest database with scan.
netlist=$SCAN_NETLIST
if [ -z "$netlist" ]; then
  odb=${SCAN_ODB:-$(ls -t "$results"/6_final.odb "$results"/5_route.odb "$results"/4_cts.odb "$results"/3_place.odb 2>/dev/null | head -1)}
  [ -s "$odb" ] || fail "no placed database with scan ${odb:-in $results}"
  command -v openroad > /dev/null || fail "openroad not found"
  netlist=$out/rdir.v
  rm -f "$netlist"
  SCAN_ODB=$odb SCAN_NETLIST=$netlist timeout "$limit" openroad -no_init -exit tests/scan/write_netlist.tcl \
    > "$out/write_netlist.log" 2>&1
  [ -s "$netlist" ] || fail "no netlist written from $odb, see $out/write_netlist.log"
  echo "scan: netlist written from $odb"
fi
[ -s "$netlist" ] || fail "no netlist $netlist"

# CELL MODELS
# The platform has RVT models only, and the Vt flavours share their function. Each flop's output is delayed by
# 10 ps, so that a flop which the zero-delay clock tree reaches a few delta cycles late cannot take its
# neighbour's new value.
models=$out/models
mkdir -p "$models"
sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  > "$models/asap7_seq_delayed.v"
[ "$(grep -c 'buf #0.01' "$models/asap7_seq_delayed.v")" -gt 0 ] || fail "no flop output found to delay in the models"

run_netlist() {
  local netlist=$1 work=$2
  local status=0
  mkdir -p "$work"
  rm -f "$work"/scan_chains.svh "$work"/scan_macros.svh "$work"/sim.vvp
  sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$netlist" > "$work/rdir_sim.v" || return 2

  # Chain facts and the netlist's own stitch
  python3 tests/scan/chains.py --netlist "$netlist" --order "$order" --include-dir "$work" | tee "$work/chains.log"
  [ "${PIPESTATUS[0]}" -eq 0 ] || status=1
  [ -s "$work/scan_chains.svh" ] || { echo "SCAN FAIL: no chain facts for the testbench"; return 1; }

  # Simulation
  iverilog -g2012 -s scan_tb -I "$work" -o "$work/sim.vvp" tests/scan/scan_tb.sv "$work/rdir_sim.v" \
    "$models/asap7_seq_delayed.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
    tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv > "$work/compile.log" 2>&1
  if [ $? -ne 0 ]; then
    grep -v "sorry: ifnone" "$work/compile.log" | head -20
    echo "SCAN FAIL: the simulation does not build, see $work/compile.log"
    return 1
  fi
  timeout "$limit" vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
  local code=$?
  grep -E "^(scan|SCAN)" "$work/sim.log"
  if [ $code -eq 124 ]; then
    echo "SCAN FAIL: the simulation ran past $limit s"
    return 1
  fi
  if [ $code -ne 0 ] || [ "$(grep -c '^SCAN PASS' "$work/sim.log")" -ne 1 ]; then
    echo "SCAN FAIL: see $work/sim.log"
    return 1
  fi
  return $status
}

start=$SECONDS
if [ "$1" = "--case" ]; then

  # BROKEN CHAIN CASE
  # A copy with two scan inputs swapped in chain 3 and one macro enabled by scan_en must fail on exactly these.
  broken=$out/case/rdir_broken.v
  mkdir -p "$out/case"
  rm -f "$broken"
  python3 tests/cases/scan_broken_chain.py "$netlist" "$order" "$broken" || fail "the broken copy was not written"
  run_netlist "$broken" "$out/case" > "$out/case/run.log" 2>&1
  code=$?
  cat "$out/case/run.log"
  [ $code -ne 0 ] || fail "the broken copy passes"
  grep -q "^SCAN FAIL: netlist: chain 3 position" "$out/case/run.log" || fail "the netlist check misses the swap"
  grep -q "^SCAN FAIL: chain 3: scan_out follows" "$out/case/run.log" || fail "the simulation misses chain 3"
  grep -q "^SCAN FAIL: .* has ce_in 1 " "$out/case/run.log" || fail "the simulation misses the enabled macro"
  [ "$(grep -c '^SCAN FAIL: chain [0-9]' "$out/case/run.log")" -eq 1 ] || fail "chains other than 3 fail too"
  echo "scan case: the broken copy fails on chain 3 and on the macro enable, as it must ($((SECONDS - start)) s)"
  exit 0
fi

run_netlist "$netlist" "$out/run"
code=$?
echo "scan: $((SECONDS - start)) s"
[ $code -eq 0 ] || exit 1
exit 0
