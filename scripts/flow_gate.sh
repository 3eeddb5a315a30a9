#!/usr/bin/env bash
# Placement gate: fail on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or cell, or an unconnected supply
# Usage: scripts/flow_gate.sh DATABASE LOG SDC...
set -euo pipefail
database=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"

echo "gate: $database with $*"
GATE_DB=$database GATE_SDC="$*" openroad -no_init -threads 4 -exit scripts/flow_gate.tcl > "$log" 2>&1 || {
    echo "gate: FAIL openroad stopped, see $log"
    exit 1
}

failures=0

# Require the script to have run to its end
if ! grep -q '^gate: done' "$log"; then
    echo "gate: FAIL the gate script did not finish, see $log"
    failures=$((failures + 1))
fi

# Collect constraints that match nothing
unmatched=$(grep -cE '^\[WARNING STA-0(3[0-9][0-9]|4[0-9][0-9])\].*(not found|no valid objects)' "$log" || true)
echo "gate: $unmatched constraints that match nothing"
[ "$unmatched" -eq 0 ] || { grep -E 'not found|no valid objects' "$log" | head -20; failures=$((failures + 1)); }

# Collect what check_setup reported between its markers
setup_lines=$(sed -n '/^gate: check_setup begin/,/^gate: check_setup end/p' "$log" | grep -vc '^gate:' || true)
echo "gate: $setup_lines lines from check_setup"
[ "$setup_lines" -eq 0 ] || { sed -n '/^gate: check_setup begin/,/^gate: check_setup end/p' "$log" | head -20; failures=$((failures + 1)); }

# Collect placement, macro and supply failures
fails=$(grep -c '^gate: FAIL' "$log" || true)
errors=$(grep -c '^\[ERROR' "$log" || true)
echo "gate: $fails placement or supply failures, $errors tool errors"
[ "$fails" -eq 0 ] && [ "$errors" -eq 0 ] || { grep -E '^gate: FAIL|^\[ERROR' "$log" | head -20; failures=$((failures + 1)); }

if [ "$failures" -ne 0 ]; then
    echo "gate: FAIL"
    exit 1
fi
echo "gate: PASS"
