#!/usr/bin/env bash
# usage, from the project's root: scripts/xcheck/run.sh [--level hit_buffer|quadrant] [--design FILE.json]
#   [--out DIR] [--replace rtl/FILE.sv=COPY]...
set -uo pipefail

levels="hit_buffer quadrant"
design=""
out=build/checks/xcheck
declare -A replace=()
while [ $# -gt 0 ]; do
  case $1 in
    --level) levels=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --replace) replace[${2%%=*}]=${2#*=}; shift 2 ;;
    *) echo "xcheck: unknown argument $1" >&2; exit 2 ;;
  esac
done

# another design description, such as the ECO's, stands for one level only
if [ -n "$design" ] && [ "$(wc -w <<< "$levels")" -ne 1 ]; then
  echo "xcheck: FAIL, --design needs one --level"
  exit 2
fi

kit=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
timeout_s=${XCHECK_TIMEOUT:-600}

# Icarus 13 on PATH, ahead of the older release in /usr/bin
version=$(iverilog -V 2>/dev/null | head -n 1)
case $version in
  *"version 13."*) ;;
  *) echo "xcheck: FAIL, needs Icarus Verilog 13, found '${version:-no iverilog}'"; exit 1 ;;
esac

for file in $kit/primitives.v $kit/sky130_fd_sc_hd.v tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv; do
  [ -f "$file" ] || { echo "xcheck: FAIL, missing $file"; exit 1; }
done

failed=0
declare -A used=()
for level in $levels; do
  dir=$out/$level
  mkdir -p "$dir"
  rm -f "$dir"/*.log "$dir"/sim.vvp

  # the design's own file list, with any replaced file swapped in
  description=${design:-designs/$level.json}
  [ -z "$design" ] || echo "xcheck $level: sources from $description"
  files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$description") \
    || { echo "xcheck $level: FAIL, cannot read $description"; failed=1; continue; }
  sources=()
  missing=0
  for file in $files; do
    sources+=("${replace[$file]:-$file}")
  done
  for file in "${!replace[@]}"; do
    case " $files " in
      *" $file "*) echo "xcheck $level: $file replaced by ${replace[$file]}"; used[$file]=1 ;;
    esac
  done
  for file in "${sources[@]}"; do
    [ -f "$file" ] || { echo "xcheck $level: missing $file"; missing=1; }
  done
  [ $missing -eq 0 ] || { echo "xcheck $level: FAIL, files missing"; failed=1; continue; }

  # the memory model only where the level holds banks
  models=()
  [ "$level" = hit_buffer ] && models+=(tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv)

  start=$(date +%s)
  iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s ${level}_xcheck_tb -o "$dir/sim.vvp" \
    "${sources[@]}" scripts/xcheck/${level}_xcheck_tb.sv "${models[@]}" \
    -l $kit/primitives.v -l $kit/sky130_fd_sc_hd.v > "$dir/compile.log" 2>&1
  compiled=$?
  ran=1
  if [ $compiled -eq 0 ]; then
    timeout "$timeout_s" vvp -n "$dir/sim.vvp" > "$dir/run.log" 2>&1
    ran=$?
  fi
  seconds=$(( $(date +%s) - start ))

  # Every RTL file must be taken by Icarus as written. Errors come from the compiler or,
  # for unsupported system functions, from vvp when it loads the program. The note that an
  # always_* process is sensitive to a whole vector is no rejection.
  rejected=0
  for file in "${sources[@]}"; do
    messages=$(cat "$dir/compile.log" "$dir/run.log" 2>/dev/null | grep -E "^$file:[0-9]+: (error|Error|sorry)" \
      | grep -v "sorry: constant selects in always_" | sort -u)
    if [ -n "$messages" ]; then
      rejected=1
      echo "xcheck $level: $file rejected by Icarus:"
      echo "$messages" | head -n 8 | sed 's/^/  /'
    fi
  done

  verdict=PASS
  if [ $compiled -ne 0 ] || [ $rejected -ne 0 ]; then
    verdict=FAIL
    [ $rejected -eq 0 ] && grep -m 8 -E "error|Error" "$dir/compile.log" | sed 's/^/  /'
  elif [ $ran -eq 124 ]; then
    echo "xcheck $level: timed out after $timeout_s s"
    verdict=FAIL
  else
    sed -n '/four-state check/,/XCHECK/p' "$dir/run.log"
    assertions=$(grep -c -E "^(ERROR|FATAL)" "$dir/run.log")
    if [ "$assertions" -gt 0 ]; then
      echo "xcheck $level: $assertions assertion messages in the RTL, first:"
      grep -m 3 -A 1 -E "^(ERROR|FATAL)" "$dir/run.log" | sed 's/^/  /'
      verdict=FAIL
    fi
    if [ $ran -ne 0 ] || ! grep -q '^XCHECK PASS$' "$dir/run.log" || grep -q '^XCHECK FAIL' "$dir/run.log"; then
      verdict=FAIL
    fi
  fi
  echo "xcheck $level: $verdict in $seconds s (logs in $dir)"
  [ $verdict = PASS ] || failed=1
done

for file in "${!replace[@]}"; do
  [ -n "${used[$file]:-}" ] || { echo "xcheck: FAIL, $file is in no file list of the levels run"; failed=1; }
done

exit $failed
