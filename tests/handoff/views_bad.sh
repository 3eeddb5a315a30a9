#!/bin/bash
# Top timing model check on bad inputs

set -o pipefail
model=${1:-build/handoff/etrog_rrb/etrog_rrb_SS.lib}
work=${2:-build/handoff_bad/views}
rm -rf "$work" && mkdir -p "$work" || exit 1

# Write a copy of the model without one group of a pin: the whole pin, or
# the timing group of that pin that has the given timing type
edit_model() {
  local out=$1 pin=$2 timing_type=$3
  mkdir -p "$(dirname "$out")" || return 1
  python3 - "$model" "$out" "$pin" "$timing_type" <<'EOF'
import re
import sys

source, out, pin, timing_type = sys.argv[1:]
text = open(source).read()


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text.index("\n", index) + 1
    sys.exit(f"no end of the group at {start}")


match = re.search(rf'^\s*pin\("{re.escape(pin)}"\)\s*{{', text, re.M)
if not match:
    sys.exit(f"no pin {pin} in {source}")
start, end = match.start(), group_end(text, match.start())
if timing_type:
    body = text[start:end]
    for timing in re.finditer(r"^\s*timing\(\)\s*{", body, re.M):
        stop = group_end(body, timing.start())
        if f"timing_type : {timing_type};" in body[timing.start():stop]:
            body = body[:timing.start()] + body[stop:]
            break
    else:
        sys.exit(f"no {timing_type} group on {pin}")
    text = text[:start] + body + text[end:]
else:
    text = text[:start] + text[end:]
open(out, "w").write(text)
EOF
}

run_check() {
  local name=$1
  TOP_VIEWS=$work/$name CHECK_CORNERS=SS CHECK_LOGS=$work/${name}_logs \
    openroad -no_init -threads 4 -exit flow/etrog_rrb/views_check.tcl > "$work/$name.log" 2>&1
}

# Expect a failure of the check with a given message
expect_failure() {
  local name=$1 message=$2
  if run_check "$name"; then
    echo "views_bad: FAIL the check passed $work/$name/etrog_rrb_SS.lib"
    exit 1
  fi
  grep -e "$message" "$work/$name.log" | head -n 1 \
    || { echo "views_bad: FAIL the check failed for another reason:"; tail -n 5 "$work/$name.log"; exit 1; }
}

# Check the good model first, so that each failure below is the edit's
echo "views_bad: checking $model"
mkdir -p "$work/good" && cp "$model" "$work/good/etrog_rrb_SS.lib" || exit 1
if ! run_check good; then
  tail -n 5 "$work/good.log"
  echo "views_bad: FAIL the check did not pass $model"
  exit 1
fi

echo "views_bad: checking a copy without the pin dp3_ready"
edit_model "$work/no_port/etrog_rrb_SS.lib" dp3_ready "" || exit 1
expect_failure no_port 'port dp3_ready has no pin'

echo "views_bad: checking a copy without the hold arc of ak_valid"
edit_model "$work/no_hold/etrog_rrb_SS.lib" ak_valid hold_rising || exit 1
expect_failure no_hold 'ak_valid is timed in the design but has no hold arc'

echo "views_bad: checking without a model"
mkdir -p "$work/missing" || exit 1
expect_failure missing 'FAIL missing .*missing/etrog_rrb_SS.lib'

echo "views_bad: PASS the check failed on all three bad inputs"
