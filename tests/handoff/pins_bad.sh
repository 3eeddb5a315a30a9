#!/bin/bash
# Pin list on bad inputs

set -o pipefail
def=${1:-build/rrb_port/final.def}
work=${2:-build/handoff_bad/pins}
rm -rf "$work" && mkdir -p "$work" || exit 1

# Drop the placement of dp_valid, keeping the end of its statement
echo "pins_bad: $def with dp_valid unplaced"
awk '/^PINS /{pins=1} /^END PINS/{pins=0}
  pins && /^ *- dp_valid /{pin=1}
  pin && /\+ (PLACED|FIXED|COVER) /{sub(/\+ (PLACED|FIXED|COVER) \( -?[0-9]+ -?[0-9]+ \) [A-Z]+/, ""); pin=0}
  {print}' "$def" > "$work/unplaced.def" || exit 1
if cmp -s "$def" "$work/unplaced.def"; then
  echo "pins_bad: FAIL dp_valid has no placement to remove in $def"
  exit 1
fi
if python3 scripts/pin_list.py rrb_port --def "$work/unplaced.def" --out "$work/unplaced.csv" 2> "$work/unplaced.log"; then
  echo "pins_bad: FAIL pin_list.py passed a DEF with dp_valid unplaced"
  exit 1
fi
grep 'FAIL pin dp_valid has no placement' "$work/unplaced.log" \
  || { echo "pins_bad: FAIL pin_list.py failed for another reason:"; cat "$work/unplaced.log"; exit 1; }

# Name a DEF that does not exist
echo "pins_bad: missing DEF"
if python3 scripts/pin_list.py rrb_port --def "$work/missing.def" --out "$work/missing.csv" 2> "$work/missing.log"; then
  echo "pins_bad: FAIL pin_list.py passed a missing DEF"
  exit 1
fi
grep 'FAIL .*missing.def is missing' "$work/missing.log" \
  || { echo "pins_bad: FAIL pin_list.py failed for another reason:"; cat "$work/missing.log"; exit 1; }

# Rename dp_valid, so that it belongs to no interface of the pin order tables
echo "pins_bad: $def with dp_valid renamed, for the pin order tables"
sed 's/^\( *- \)dp_valid /\1dq_valid /' "$def" > "$work/renamed.def" || exit 1
if cmp -s "$def" "$work/renamed.def"; then
  echo "pins_bad: FAIL no dp_valid to rename in $def"
  exit 1
fi
if python3 scripts/pin_list.py rrb_port --def "$work/renamed.def" --run bad --rst "$work/renamed.rst" \
  2> "$work/renamed.log"; then
  echo "pins_bad: FAIL pin_list.py wrote tables with dq_valid in no interface"
  exit 1
fi
grep 'FAIL pin dq_valid belongs to 0 interfaces of rrb_port' "$work/renamed.log" \
  || { echo "pins_bad: FAIL pin_list.py failed for another reason:"; cat "$work/renamed.log"; exit 1; }

echo "pins_bad: PASS pin_list.py failed on all three bad inputs"
