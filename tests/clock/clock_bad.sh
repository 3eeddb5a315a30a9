#!/bin/bash
# Clock report on bad inputs

set -o pipefail
work=${1:-build/clock_report_bad}
threads=${CLOCK_THREADS:-2}
rm -rf "$work" && mkdir -p "$work" || exit 1

# Run one SS session with changed settings: it must fail with the message given
expect_failure() {
  local name=$1 message=$2
  shift 2
  if env CLOCK_CORNER=SS CLOCK_REPORT_DIR="$work/$name" "$@" \
    openroad -no_init -threads "$threads" -exit scripts/clock_report.tcl > "$work/$name.log" 2>&1; then
    echo "clock_bad: FAIL clock_report.tcl passed $name"
    exit 1
  fi
  grep -E "^clock_report: FAIL $message" "$work/$name.log" \
    || { echo "clock_bad: FAIL $name failed for another reason:"; tail -n 5 "$work/$name.log"; exit 1; }
}

# Remove the H-tree from the top's database
echo "clock_bad: $CLOCK_TOP_DB without its H-tree"
BAD_SOURCE_DB=$CLOCK_TOP_DB BAD_OUTPUT_DB="$work/no_htree.odb" \
  openroad -no_init -threads "$threads" -exit tests/clock/strip_htree.tcl > "$work/strip_htree.log" 2>&1 \
  || { tail -n 5 "$work/strip_htree.log"; echo "clock_bad: FAIL could not write the database"; exit 1; }
expect_failure no_htree "no H-tree buffer on clk" CLOCK_TOP_DB="$work/no_htree.odb"

# Name a SPEF that does not exist
echo "clock_bad: missing SPEF"
expect_failure missing_spef "no SPEF $work/missing.spef" CLOCK_TOP_SPEF="$work/missing.spef"

# Drop the max_clock_tree_path from the partition's SS view
echo "clock_bad: partition view without max_clock_tree_path"
mkdir -p "$work/views"
sed 's/timing_type : max_clock_tree_path;/timing_type : combinational;/' "$CLOCK_PORT_VIEWS/rrb_port_SS.lib" \
  > "$work/views/rrb_port_SS.lib" || exit 1
if cmp -s "$CLOCK_PORT_VIEWS/rrb_port_SS.lib" "$work/views/rrb_port_SS.lib"; then
  echo "clock_bad: FAIL no max_clock_tree_path to remove in $CLOCK_PORT_VIEWS/rrb_port_SS.lib"
  exit 1
fi
expect_failure no_clock_tree_path ".*no rise value of max_clock_tree_path" CLOCK_PORT_VIEWS="$work/views"

# Merge corners of which none was reported
echo "clock_bad: summary without corner figures"
expect_failure no_figures "no figures of corner SS" CLOCK_CORNER=summary CLOCK_CORNERS="SS FF"

echo "clock_bad: PASS clock_report.tcl failed on all four bad inputs"
