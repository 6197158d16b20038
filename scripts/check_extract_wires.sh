#!/usr/bin/env bash
# The extraction case: a small block is routed, then read back, extracted and routed again as the first detailed
# route of its session. Extracted in the session (mode inline, as extract_level did before), the extraction must be
# seen to change wires and the route to stop on them; extracted apart (mode apart, the flow's extract_level), every
# wire must stay as it was and the route must end without a marker, and both must write the same parasitics. Exit 0 when both come out so, 1 when either does
# not, 2 when the case could not be built.
set -uo pipefail
cd "$(dirname "$0")/.."
out=${1:-build/extract_wires}
rm -rf "$out"
mkdir -p "$out"
export THREADS=2 TMPDIR=/tmp
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

yosys -q -p "read_verilog tests/cases/extract_wires/block.v; synth -top xblock -flatten; dfflibmap -liberty $lib; \
  abc -liberty $lib; hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO; opt_clean -purge; \
  write_verilog -noattr -noexpr $out/block_syn.v" > "$out/synth.log" 2>&1 || { echo "ERROR synthesis failed"; exit 2; }
run() {
  env CASE_DIR="$out" CASE_MODE=$1 openroad -no_init -threads 2 -exit scripts/extract_wires_case.tcl > "$out/$1.log" 2>&1
}
run route || { echo "ERROR the case did not route: $out/route.log"; exit 2; }

verdict=0
changed() { sed -n 's/^nets with changed wires: \([0-9]*\) of [0-9]*$/\1/p' "$out/$1.log"; }
run inline
status=$?
inline_changed=$(changed inline)
if [ "$status" -ne 0 ] && [ -n "$inline_changed" ] && [ "$inline_changed" -gt 0 ] &&
   grep -Eq 'checkConnectivity break|DRT-1010' "$out/inline.log"; then
  echo "PASS inline extraction changed the wires of $inline_changed nets and the route stopped on them"
else
  echo "FAIL inline extraction did not show the fault (exit $status, changed nets '${inline_changed}'): $out/inline.log"
  verdict=1
fi

run apart
status=$?
apart_changed=$(changed apart)
markers=$(grep -c 'violation type' "$out/apart_drc.rpt" 2>/dev/null)
if [ "$status" -eq 0 ] && [ "$apart_changed" = 0 ] && grep -qx 'route done' "$out/apart.log" && [ "${markers:-x}" = 0 ]; then
  echo "PASS apart extraction kept every wire and the route ended without a marker"
else
  echo "FAIL apart extraction: exit $status, changed nets '${apart_changed}', markers '${markers}': $out/apart.log"
  verdict=1
fi
# Both extractions read the same wires, so their parasitics are the same but for the date line
if [ -f "$out/inline.spef" ] && [ -f "$out/apart.spef" ] && diff -q <(grep -v '^\*DATE' "$out/inline.spef") \
   <(grep -v '^\*DATE' "$out/apart.spef") > /dev/null; then
  echo "PASS both extractions wrote the same parasitics"
else
  echo "FAIL the two extractions' SPEF files differ or are missing"
  verdict=1
fi
exit $verdict
