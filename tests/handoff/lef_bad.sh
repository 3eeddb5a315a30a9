#!/bin/bash
# Top abstract check on bad inputs

set -o pipefail
lef=${1:-build/handoff/etrog_rrb/etrog_rrb.lef}
def=${2:-build/etrog_rrb/final.def}
port_lef=${3:-build/rrb_port/views/rrb_port.lef}
work=${4:-build/handoff_bad/lef}
rm -rf "$work" && mkdir -p "$work" || exit 1

run_check() {
  local name=$1 checked=$2
  CHECK_LEF=$checked CHECK_DEF=$def CHECK_PORT_LEF=$port_lef \
    openroad -no_init -threads 4 -exit flow/etrog_rrb/abstract_check.tcl > "$work/$name.log" 2>&1
}

# Expect a failure of the check with a given message
expect_failure() {
  local name=$1 message=$2
  if run_check "$name" "$work/$name.lef"; then
    echo "lef_bad: FAIL the check passed $work/$name.lef"
    exit 1
  fi
  grep -e "$message" "$work/$name.log" | head -n 1 \
    || { echo "lef_bad: FAIL the check failed for another reason:"; tail -n 5 "$work/$name.log"; exit 1; }
}

# Check the good abstract first, so that each failure below is the edit's
echo "lef_bad: checking $lef"
if ! run_check good "$lef"; then
  tail -n 5 "$work/good.log"
  echo "lef_bad: FAIL the check did not pass $lef"
  exit 1
fi

# Remove the notch from the obstructions
notch=$(awk '/^BLOCKAGES /{on=1} /^END BLOCKAGES/{on=0}
  on && /PLACEMENT RECT/{gsub(/[()]/, ""); printf "RECT %g %g %g %g ;", $4 / 1000, $5 / 1000, $6 / 1000, $7 / 1000; exit}' "$def")
if [ -z "$notch" ] || ! grep -qF -e "$notch" "$lef"; then
  echo "lef_bad: FAIL no notch obstruction '$notch' in $lef"
  exit 1
fi
echo "lef_bad: checking a copy without the obstruction '$notch'"
grep -vF -e "$notch" "$lef" > "$work/no_notch.lef" || exit 1
expect_failure no_notch 'the notch is open on M1 '

# Move lk_valid by one M5 pitch along the notch edge
echo "lef_bad: checking a copy with lk_valid moved by 0.048 um"
awk '/^  PIN lk_valid$/{pin=1} pin && /^ *RECT /{$2 += 0.048; $4 += 0.048; $0 = "        " $0; pin=0} {print}' \
  "$lef" > "$work/moved_pin.lef" || exit 1
if cmp -s "$lef" "$work/moved_pin.lef"; then
  echo "lef_bad: FAIL no lk_valid pin to move in $lef"
  exit 1
fi
expect_failure moved_pin '^abstract_check: lk_valid is at '

# Drop the first bump of VDD
echo "lef_bad: checking a copy without the first VDD bump"
awk '/^  PIN VDD$/{pin=1} pin && /^    PORT$/ && !done{skip=1} skip && /^    END$/{skip=0; done=1; next} !skip{print}' \
  "$lef" > "$work/no_bump.lef" || exit 1
if cmp -s "$lef" "$work/no_bump.lef"; then
  echo "lef_bad: FAIL no VDD port to drop in $lef"
  exit 1
fi
expect_failure no_bump 'has no VDD port on M9 under it'

echo "lef_bad: PASS the check failed on all three bad abstracts"
