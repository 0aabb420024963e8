#!/bin/bash
set -u
cd "$(dirname "$0")/.."

database="${SCAN_DB:-build/flow/place.odb}"
work="${SCAN_WORK:-build/scan/shift}"
threads="${SCAN_THREADS:-4}"

fail() {
  echo "SCAN SHIFT FAILED: $*"
  exit 1
}

# TOOLS AND INPUTS
for tool in openroad iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
kit="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell"
[ -f "$database" ] || fail "no database $database"
ls sim/*.v > /dev/null 2>&1 || fail "no macro models in sim/"
start=$(date +%s)

rm -rf "$work"
mkdir -p "$work"

# NETLIST
# Cells without signal pins (taps, fill, decap) have no model, so they are left out.
cat > "$work/netlist.tcl" << 'EOF'
read_db $::env(SCAN_DATABASE)
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
EOF
env SCAN_DATABASE="$database" SCAN_NETLIST="$work/netlist.v" \
  timeout 600 openroad -exit -no_init -threads "$threads" "$work/netlist.tcl" > "$work/netlist.log" 2>&1 \
  || { tail -20 "$work/netlist.log"; fail "openroad could not write the netlist of $database"; }
[ -s "$work/netlist.v" ] || fail "openroad wrote no netlist for $database"

# CELL MODELS
# The kit models only RVT, so the LVT and SLVT names are copies of it. Every flop's QN gets
# 50 ps so that a flop behind more zero-delay clock buffers never samples its neighbour's new value.
primitives="$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
{
  sed -n '/^primitive/,/^endprimitive/p' "$primitives"
  for vt in R L SL; do
    for group in AO INVBUF OA SIMPLE SEQ; do
      model=$(ls "$kit"/asap7sc7p5t_${group}_RVT_TT_*.v 2> /dev/null | head -1)
      [ -n "$model" ] || { echo "missing model $group" >&2; exit 1; }
      sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g" \
          -e 's/^\tbuf (QN, int_fwire_IQN);/\tbuf #0.05 (QN, int_fwire_IQN);/' "$model"
    done
  done
} > "$work/cells.v" || fail "cell models missing in $kit"
grep -q 'buf #0.05 (QN' "$work/cells.v" || fail "no flop output found to delay in the kit's models"

# CHAINS
# A chain that does not trace from scan_in to its own scan_out fails before any simulation.
python3 tests/scan_chains.py "$work/netlist.v" "$work/chains.txt" | tee "$work/chains.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "chains could not be traced in $work/netlist.v"

# SIMULATION
iverilog -g2012 -o "$work/sim" -s scan_shift_tb tests/scan_shift_tb.v "$work/netlist.v" sim/*.v \
  "$work/cells.v" > "$work/compile.log" 2>&1 \
  || { grep -v '^.*: sorry: ifnone' "$work/compile.log" | tail -20; fail "iverilog could not build the simulation"; }

timeout 1800 vvp -n "$work/sim" +chains="$work/chains.txt" > "$work/run.log" 2>&1
sim_status=$?
grep -E '^(ERROR|chain|SCAN SHIFT)|shift cycles' "$work/run.log"
echo "run time $(( $(date +%s) - start )) s"
[ $sim_status -eq 0 ] || fail "vvp ended with status $sim_status (see $work/run.log)"
grep -q '^SCAN SHIFT PASS$' "$work/run.log" || fail "scan_out differs from the shifted pattern (see $work/run.log)"
echo "SCAN SHIFT PASSED"
