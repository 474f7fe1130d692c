#!/bin/sh
# One gate-level check with poppy: bench inputs, simulation under a time-out, verdict
# Usage: tools/sim_check.sh scan|reset OUT_DIR PREPARE_ARGUMENTS...

kind=$1
out=$2
shift 2
case $kind in
  scan) script=scripts/scan_shift.py; bench=scan_shift_tb ;;
  reset) script=scripts/reset_sim.py; bench=reset_tb ;;
  *) echo "FAIL $kind: unknown check kind"; exit 1 ;;
esac

: "${PYTHON:=python3}"
: "${SIM:=poppy}"
: "${SIM_THREADS:=2}"
: "${SIM_TIMEOUT:=600}"

"$PYTHON" "$script" prepare --out "$out" "$@" || exit 1

# Four states from the start, zero delay: the cell models' specify blocks are left out.
status=0
(
  cd "$out" &&
  exec timeout "$SIM_TIMEOUT" "$SIM" sim -f files.f --top "$bench" -nospecify --timescale 1ns/1ps \
    --threads "$SIM_THREADS" --build-threads "$SIM_THREADS"
) > "$out/sim.log" 2>&1 || status=$?

exec "$PYTHON" "$script" compare --out "$out" --status "$status" --timeout "$SIM_TIMEOUT" --log "$out/sim.log"
