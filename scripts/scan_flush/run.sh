#!/usr/bin/env bash
# usage, from the project's root: scripts/scan_flush/run.sh quadrant|hit_buffer [--netlist FILE] [--out DIR]
set -uo pipefail

level=${1:-}
shift || true
netlist=""
dir=""
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --out) dir=$2; shift 2 ;;
    *) echo "scan_flush: unknown argument $1" >&2; exit 2 ;;
  esac
done

quadrant_db=${SCAN_QUADRANT_DB:-build/quadrant/4_place.odb}
top_db=${SCAN_TOP_DB:-build/hit_buffer/3_place.odb}
kit=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
timeout_s=${SCAN_FLUSH_TIMEOUT:-1800}
dir=${dir:-build/checks/scan_flush/$level}

case $level in
  quadrant) chains=5 ;;
  hit_buffer) chains=23 ;;
  *) echo "scan_flush: level must be quadrant or hit_buffer" >&2; exit 2 ;;
esac

version=$(iverilog -V 2>/dev/null | head -n 1)
case $version in
  *"version 13."*) ;;
  *) echo "scan_flush $level: FAIL, needs Icarus Verilog 13, found '${version:-no iverilog}'"; exit 1 ;;
esac
command -v openroad > /dev/null || { echo "scan_flush $level: FAIL, no openroad"; exit 1; }

mkdir -p "$dir"
rm -f "$dir"/*.log "$dir"/sim.vvp "$dir"/chains.txt "$dir"/quadrant_chains.txt
start=$(date +%s)

# netlist and chain table of every database, the quadrant's first
trace() {
  local db=$1 name=$2 blocks=$3
  if [ ! -f "$db" ]; then
    echo "scan_flush $level: FAIL, no database $db"
    exit 1
  fi
  SCAN_DB=$db SCAN_NETLIST=$dir/$name.v SCAN_TABLE=$dir/${name/netlist/chains}.txt SCAN_BLOCKS=$blocks \
    openroad -no_init -no_splash -exit -threads 1 -log "$dir/trace_$name.log" scripts/scan_flush/trace_chains.tcl > /dev/null 2>&1
  local status=$?
  grep -E "^(scan chain|scan flip-flops|not on a chain|flip-flop without)" "$dir/trace_$name.log" | sed "s#^#$db: #"
  if [ $status -ne 0 ]; then
    echo "scan_flush $level: FAIL, trace of $db"
    exit 1
  fi
}

designs=()
if [ "$level" = quadrant ]; then
  trace "$quadrant_db" netlist ""
  designs+=("${netlist:-$dir/netlist.v}")
else
  trace "$quadrant_db" quadrant_netlist ""
  trace "$top_db" netlist "$dir/quadrant_chains.txt"
  designs+=("${netlist:-$dir/netlist.v}" "$dir/quadrant_netlist.v" scripts/scan_flush/sram_shift_model.sv)
fi
[ -z "$netlist" ] || echo "scan_flush $level: simulating $netlist against the chains of the database"

# Unit delay on the sequential cells only, so that a flip-flop changes after every clock
# pin behind the zero-delay buffers and gates has seen the same edge.
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -DDESIGN=$level -DCHAINS=$chains -s scan_flush_tb -o "$dir/sim.vvp" \
  scripts/scan_flush/scan_flush_tb.sv "${designs[@]}" -l $kit/primitives.v -l $kit/sky130_fd_sc_hd.v \
  > "$dir/compile.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 8 -i error "$dir/compile.log"
  echo "scan_flush $level: FAIL, the netlist does not compile"
  exit 1
fi

timeout "$timeout_s" vvp -n "$dir/sim.vvp" +chains=$dir/chains.txt > "$dir/run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -E "^(pass|FAIL|shifted|SCAN FLUSH)" "$dir/run.log"
if [ $status -eq 124 ]; then
  echo "scan_flush $level: FAIL, timed out after $timeout_s s"
  exit 1
fi
if [ $status -ne 0 ] || ! grep -q '^SCAN FLUSH PASS$' "$dir/run.log" \
  || [ "$(grep -c '^pass chain' "$dir/run.log")" -ne $chains ]; then
  echo "scan_flush $level: FAIL in $seconds s (logs in $dir)"
  exit 1
fi
echo "scan_flush $level: PASS in $seconds s (logs in $dir)"
