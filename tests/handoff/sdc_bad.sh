#!/bin/bash
# Hand-off SDC check on bad inputs

set -o pipefail
work=${1:-build/handoff_bad/sdc}
rm -rf "$work" && mkdir -p "$work" || exit 1
export HANDOFF_LEVEL=rrb_port HANDOFF_MODES=func HANDOFF_CORNERS="SS FF"

run_check() {
  local name=$1
  shift
  env "$@" openroad -no_init -threads 4 -exit flow/common/handoff_sdc.tcl > "$work/$name.log" 2>&1
}

# Resolve the functional SDC at SS and FF, and find the input that starts
# the worst input path
echo "sdc_bad: resolving rrb_port func at SS and FF for good files"
if ! run_check good HANDOFF_SDC_DIR="$work/good" HANDOFF_SDC_LOGS="$work/good_logs"; then
  tail -n 5 "$work/good.log"
  echo "sdc_bad: FAIL the check did not pass the good rrb_port func SDC"
  exit 1
fi
setup_file=$work/good/func_SS.sdc
hold_file=$work/good/func_FF.sdc
start=$(sed -n 's/^handoff_sdc: func SS original,.* from inputs [^ ]* ps (\([^)]*\)).*/\1/p' "$work/good.log")
if [ -z "$start" ]; then
  echo "sdc_bad: FAIL no worst input path in $work/good.log"
  exit 1
fi

# Remove the setup input delay of that input
port="[get_ports {$start}]"
removed=$(grep -e '^set_input_delay .* -max ' "$setup_file" | grep -cF -e "$port")
if [ "$removed" != 1 ]; then
  echo "sdc_bad: FAIL $removed setup input delays of $start in $setup_file, expected 1"
  exit 1
fi
awk -v port="$port" '!(/^set_input_delay .* -max / && index($0, port))' "$setup_file" > "$work/no_input_delay.sdc"
echo "sdc_bad: checking a copy without the setup input delay of $start"
if run_check no_input_delay HANDOFF_CORNERS=SS HANDOFF_SDC_CHECK="$work/no_input_delay.sdc" HANDOFF_SDC_DIR="$work/unused" \
    HANDOFF_SDC_LOGS="$work/no_input_delay_logs"; then
  echo "sdc_bad: FAIL the check passed an SDC without the input delay of $start"
  exit 1
fi
grep '^handoff_sdc: FAIL' "$work/no_input_delay.log" | head -n 1 | grep 'times differently' \
  || { echo "sdc_bad: FAIL the check failed for another reason:"; tail -n 5 "$work/no_input_delay.log"; exit 1; }

# Raise the hold uncertainty of clk in the FF file
echo "sdc_bad: checking a copy with a hold uncertainty of 30 ps on clk"
sed 's/^set_clock_uncertainty -hold [0-9.]* clk$/set_clock_uncertainty -hold 30.0000 clk/' "$hold_file" > "$work/hold_uncertainty.sdc"
if cmp -s "$hold_file" "$work/hold_uncertainty.sdc"; then
  echo "sdc_bad: FAIL no hold uncertainty of clk in $hold_file"
  exit 1
fi
if run_check hold_uncertainty HANDOFF_CORNERS=FF HANDOFF_SDC_CHECK="$work/hold_uncertainty.sdc" HANDOFF_SDC_DIR="$work/unused" \
    HANDOFF_SDC_LOGS="$work/hold_uncertainty_logs"; then
  echo "sdc_bad: FAIL the check passed an SDC with a hold uncertainty of 30 ps"
  exit 1
fi
grep '^handoff_sdc: FAIL' "$work/hold_uncertainty.log" | head -n 1 | grep 'times differently.*hold worst.*hold violating endpoints' \
  || { echo "sdc_bad: FAIL the check failed for another reason:"; tail -n 5 "$work/hold_uncertainty.log"; exit 1; }

# Remove both output delays of one output off the worst paths, which leaves
# the worst slacks alone and loses one timed endpoint
end=$(sed -n 's/^handoff_sdc: func SS original,.* to outputs [^ ]* ps (\([^)]*\)).*/\1/p' "$work/good.log")
output=$(grep -e '^set_output_delay .* -max ' "$setup_file" | grep -vF -e "[get_ports {$end}]" \
  | sed -n 's/.*\[get_ports {\([^}]*\)}\]$/\1/p' | tail -n 1)
if [ -z "$end" ] || [ -z "$output" ]; then
  echo "sdc_bad: FAIL no output off the worst output path in $setup_file"
  exit 1
fi
port="[get_ports {$output}]"
awk -v port="$port" '!(/^set_output_delay / && index($0, port))' "$setup_file" > "$work/no_output_delay.sdc"
echo "sdc_bad: checking a copy without the output delays of $output"
if run_check no_output_delay HANDOFF_CORNERS=SS HANDOFF_SDC_CHECK="$work/no_output_delay.sdc" HANDOFF_SDC_DIR="$work/unused" \
    HANDOFF_SDC_LOGS="$work/no_output_delay_logs"; then
  echo "sdc_bad: FAIL the check passed an SDC without the output delays of $output"
  exit 1
fi
grep '^handoff_sdc: FAIL' "$work/no_output_delay.log" | head -n 1 | grep 'times differently.*timed endpoints' \
  || { echo "sdc_bad: FAIL the check failed for another reason:"; tail -n 5 "$work/no_output_delay.log"; exit 1; }

# Read the SS file at FF, where its port delays count from another register
# than the FF file's
echo "sdc_bad: checking the SS file at FF"
if run_check other_corner HANDOFF_CORNERS=FF HANDOFF_SDC_CHECK="$setup_file" HANDOFF_SDC_DIR="$work/unused" \
    HANDOFF_SDC_LOGS="$work/other_corner_logs"; then
  echo "sdc_bad: FAIL the check passed the SS file at FF"
  exit 1
fi
grep '^handoff_sdc: FAIL' "$work/other_corner.log" | head -n 1 | grep 'times differently.*hold worst' \
  || { echo "sdc_bad: FAIL the check failed for another reason:"; tail -n 5 "$work/other_corner.log"; exit 1; }

# Point at a database that does not exist
echo "sdc_bad: checking with a missing database"
if run_check missing_database HANDOFF_DB="$work/missing.odb" HANDOFF_SDC_DIR="$work/unused" \
    HANDOFF_SDC_LOGS="$work/missing_database_logs"; then
  echo "sdc_bad: FAIL the check passed without a database"
  exit 1
fi
grep '^handoff_sdc: FAIL' "$work/missing_database.log" | grep 'missing.odb' \
  || { echo "sdc_bad: FAIL the check failed for another reason:"; tail -n 5 "$work/missing_database.log"; exit 1; }

# Resolve the shift mode with the kit's own sequential Liberty, whose clock
# gates pass no edge with SE held at 1
echo "sdc_bad: checking the shift mode with the kit's clock-gate conditions"
if run_check kit_icg HANDOFF_MODES=shift HANDOFF_CORNERS=SS HANDOFF_ICG_LIB_DIR="$FLOW_HOME/platforms/asap7/lib/NLDM" \
    HANDOFF_SDC_DIR="$work/unused" HANDOFF_SDC_LOGS="$work/kit_icg_logs"; then
  echo "sdc_bad: FAIL the check passed the shift mode with unclocked registers"
  exit 1
fi
grep '^handoff_sdc: FAIL' "$work/kit_icg.log" | head -n 1 | grep 'flop clock pins get no clock edge' \
  || { echo "sdc_bad: FAIL the check failed for another reason:"; tail -n 5 "$work/kit_icg.log"; exit 1; }

echo "sdc_bad: PASS the check failed on all six bad inputs"
