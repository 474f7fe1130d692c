#!/bin/sh
# One bench run for the power check with poppy, in two states from a random start, zero delay
# Usage: tools/power_sim.sh FILE_LIST BENCH DUT SEED PLUSARGS...

files=$1
bench=$2
dut=$3
seed=$4
shift 4

: "${SIM:=poppy}"
: "${SIM_THREADS:=3}"

# The bench treats an unknown output as a failure, so the design starts in two states
# from random values, as sign-off's gate simulation does.
exec "$SIM" sim -f "$files" --top "$bench" -nospecify --timescale 1ns/1ps \
  --two-state=random:"$seed" --two-state-module "$dut" \
  --threads "$SIM_THREADS" --build-threads "$SIM_THREADS" "$@"
