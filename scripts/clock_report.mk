# Clock report of the top

CLOCK_REPORT_DIR ?= build/clock_report
CLOCK_TOP_DB ?= build/etrog_rrb/final.odb
CLOCK_TOP_SPEF ?= build/etrog_rrb/final.spef
CLOCK_PORT_VIEWS ?= build/rrb_port/views
CLOCK_SDC ?= constraints/etrog_rrb/func.sdc
CLOCK_KIT_LIB_DIR ?= build/rrb_port/lib
CLOCK_CORNERS ?= SS FF
CLOCK_THREADS ?= 2

# A missing input fails the report rather than starting the flow, so no flow
# output is named as a prerequisite

# One session: SS, FF or summary, then the output folder. Progress and every
# FAIL on the terminal, all in its log.
clock_report_session = set -o pipefail && mkdir -p $(2) && \
	KIT_LIB_DIR=$(CLOCK_KIT_LIB_DIR) CLOCK_CORNER=$(1) CLOCK_CORNERS="$(CLOCK_CORNERS)" CLOCK_REPORT_DIR=$(2) \
	CLOCK_TOP_DB=$(CLOCK_TOP_DB) CLOCK_TOP_SPEF=$(CLOCK_TOP_SPEF) CLOCK_PORT_VIEWS=$(CLOCK_PORT_VIEWS) \
	CLOCK_SDC=$(CLOCK_SDC) openroad -no_init -threads $(CLOCK_THREADS) -exit scripts/clock_report.tcl 2>&1 \
	| tee $(2)/clock_report_$(1).log | { grep --line-buffered -E '^(clock_report: |\[ERROR|Error)' || true; }

.PHONY: clock-report clock-report-bad

# Each corner in a session of its own, then the summary over them
clock-report:
	@for corner in $(CLOCK_CORNERS) summary; do \
	  $(call clock_report_session,$$corner,$(CLOCK_REPORT_DIR)) || exit 1; \
	done
	@echo "clock-report: $(CLOCK_REPORT_DIR)/clock_report.txt"

# The report on a database without the H-tree, without its SPEF, with a view
# that has no clock-tree path and without corner figures: each must fail
CLOCK_BAD_DIR ?= build/clock_report_bad

clock-report-bad:
	@KIT_LIB_DIR=$(CLOCK_KIT_LIB_DIR) CLOCK_TOP_DB=$(CLOCK_TOP_DB) CLOCK_TOP_SPEF=$(CLOCK_TOP_SPEF) \
	  CLOCK_PORT_VIEWS=$(CLOCK_PORT_VIEWS) CLOCK_SDC=$(CLOCK_SDC) CLOCK_THREADS=$(CLOCK_THREADS) \
	  tests/clock/clock_bad.sh $(CLOCK_BAD_DIR)
