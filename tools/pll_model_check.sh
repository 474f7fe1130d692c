#!/bin/sh
# The PLL simulation model from unknown inputs in poppy and in Icarus Verilog, each under a time-out
# Usage: tools/pll_model_check.sh MODEL OUT_DIR

model=$1
out=$2
bench=tb/pll/core_pll_tb.v
: "${PLL_MODEL_TIMEOUT:=60}"

mkdir -p "$out"
if [ ! -f "$model" ]; then
  echo "FAIL core_pll model: missing $model"
  exit 1
fi

# Simulators order time-0 events differently, so the model has to pass in both.
status=0
for simulator in poppy icarus; do
  log=$out/$simulator.log
  case $simulator in
    poppy)
      timeout "$PLL_MODEL_TIMEOUT" poppy sim "$bench" "$model" --top core_pll_tb > "$log" 2>&1 ;;
    icarus)
      iverilog -o "$out/core_pll_tb.vvp" "$bench" "$model" > "$log" 2>&1 &&
        timeout "$PLL_MODEL_TIMEOUT" vvp -n "$out/core_pll_tb.vvp" >> "$log" 2>&1 ;;
  esac
  result=$?
  if [ $result -eq 124 ]; then
    echo "FAIL core_pll model in $simulator: time-out after $PLL_MODEL_TIMEOUT s, time did not advance ($(grep -c . "$log") lines printed)"
    status=1
  elif grep -q '^FAIL' "$log"; then
    echo "FAIL core_pll model in $simulator: $(grep -m1 '^FAIL' "$log" | sed 's/^FAIL core_pll model: //')"
    status=1
  elif ! grep -q '^PASS core_pll model' "$log"; then
    echo "FAIL core_pll model in $simulator: exit status $result and no verdict, see $log"
    status=1
  else
    echo "PASS core_pll model in $simulator: $(grep -m1 '^PASS' "$log" | sed 's/^PASS core_pll model: //')"
  fi
done
exit $status
