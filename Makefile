# Etrog-RRB build

SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/rrb_port.mk
include flow/etrog_rrb.mk
include scripts/checks.mk
include model/model.mk
include signoff/own.mk
include scripts/clock_report.mk

.PHONY: help check test-model bench-port bench-top gate-port early-port early-top
.PHONY: signoff signoff-port signoff-top rrb_port-outputs etrog_rrb-outputs handoff restamp restamp-test

help:
	@echo "make check          the checks that CI runs"
	@echo "make model          Murphi protocol models (outside CI)"
	@echo "make rrb_port-place partition through detailed placement"
	@echo "make etrog_rrb-place top through detailed placement"
	@echo "make signoff        both levels to GDS, their whole signoff runs and the own checks (hours)"
	@echo "make handoff        GDS, LEF, Liberty, netlist, SPEF, DEF and SDC into build/handoff"
	@echo "make restamp        set each committed source to its commit time, for a kept build/"

# Reference model tests
test-model:
	python3 -m pytest -q tests/test_rrb_ref.py

# Bench and mutants of each level, from sources only
bench-port:
	signoff run signoff/rrb_port.toml --only lock,design,bench,mutants,coverage --out build/signoff/check_rrb_port

bench-top:
	signoff run signoff/etrog_rrb.toml --only lock,design,bench,mutants,coverage --out build/signoff/check_etrog_rrb

# Partition through placement and scan stitching, then its gate
gate-port: $(RRB_PORT_DIR)/place.odb
	KIT_LIB_DIR=$(RRB_PORT_DIR)/lib GATE_LEGAL=1 scripts/flow_gate.sh $< build/checks/gate_rrb_port.log constraints/rrb_port/func.sdc

# Constraints and taps before routing
early-port: $(RRB_PORT_DIR)/place.odb
	signoff run signoff/rrb_port.toml --early $< --out build/signoff/early_rrb_port

early-top: $(ETROG_RRB_DIR)/1_synth.v
	signoff run signoff/etrog_rrb.toml --early $< --out build/signoff/early_etrog_rrb

check:
	python3 scripts/run_steps.py \
	  "reference model=$(MAKE) --no-print-directory test-model" \
	  "budget view script=python3 -m pytest -q tests/test_budget_view.py" \
	  "input budgets bad inputs=$(MAKE) --no-print-directory etrog_rrb-bad-input-budgets" \
	  "rrb_port bench, mutants and coverage=$(MAKE) --no-print-directory bench-port" \
	  "etrog_rrb bench, mutants and coverage=$(MAKE) --no-print-directory bench-top" \
	  "rrb_port placement gate=$(MAKE) --no-print-directory gate-port" \
	  "rrb_port early sign-off=$(MAKE) --no-print-directory early-port" \
	  "etrog_rrb early sign-off=$(MAKE) --no-print-directory early-top" \
	  "rrb_port floorplan rules=$(MAKE) --no-print-directory check-floorplan-port CHECKS_PORT_DB=$(RRB_PORT_DIR)/place.odb" \
	  "mirroring bad inputs=$(MAKE) --no-print-directory rrb_port-bad-mirror" \
	  "ECO guards bad inputs=$(MAKE) --no-print-directory rrb_port-bad-eco"

# Every output that sign-off, the own checks and the hand-off read
RRB_PORT_OUTPUTS := $(addprefix $(RRB_PORT_DIR)/,synth.v final.odb final.gds final.v final.spef \
	views/rrb_port.lef $(foreach corner,SS TT FF,views/rrb_port_$(corner).lib) views/rrb_port.v views/rrb_port.spef \
	$(foreach corner,SS FF,views/rrb_port_budget_$(corner).lib))
ETROG_RRB_OUTPUTS := $(addprefix $(ETROG_RRB_DIR)/,1_synth.v final.odb final.gds final.v final.spef final.def)

rrb_port-outputs: $(RRB_PORT_OUTPUTS)

etrog_rrb-outputs: $(ETROG_RRB_OUTPUTS)

# The final stage and the SS views session write these beside their main
# output. One that is missing fails here, because make would not rerun a stage
# whose main output is up to date.
$(RRB_PORT_DIR)/final.v $(RRB_PORT_DIR)/final.spef: $(RRB_PORT_DIR)/final.odb
	@test -f $@ || { echo "$@ is missing: remove $< to rerun its stage"; exit 1; }

$(RRB_PORT_DIR)/views/rrb_port.v $(RRB_PORT_DIR)/views/rrb_port.spef: $(RRB_PORT_DIR)/views/rrb_port_SS.lib
	@test -f $@ || { echo "$@ is missing: remove $< to rerun its stage"; exit 1; }

$(ETROG_RRB_DIR)/final.v $(ETROG_RRB_DIR)/final.spef $(ETROG_RRB_DIR)/final.def: $(ETROG_RRB_DIR)/final.odb
	@test -f $@ || { echo "$@ is missing: remove $< to rerun its stage"; exit 1; }

# Whole sign-off runs. The top's levels check reads the partition's run from
# its default folder, so both keep theirs.
SIGNOFF_DIR := build/signoff
SIGNOFF_JOBS ?= 8

signoff-port:
	signoff run signoff/rrb_port.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/rrb_port

signoff-top:
	signoff run signoff/etrog_rrb.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/etrog_rrb

# Run one step of make signoff: its kind (status, or verdict for a signoff
# run), its name, the steps that must pass first, then make's arguments. A
# step whose inputs did not build is not run, so it neither restarts a failed
# stage nor judges an older database. Under make -n the steps are only listed,
# which needs $(MAKE) written in the recipe itself.
SIGNOFF_STEP_LOGS := $(SIGNOFF_DIR)/make_signoff

define signoff_step
run_step() { \
  local kind=$$1 name=$$2 needs=$$3 need status verdict start; \
  shift 3; \
  order+=("$$name"); \
  seconds[$$name]=0; \
  for need in $$needs; do \
    if [ "$${result[$$need]}" != pass ]; then \
      echo "=== $$name: not run, $$need did not pass"; \
      result[$$name]="not run"; \
      return; \
    fi; \
  done; \
  echo "=== $$name: make $$*$$([ "$$background" = 1 ] && [ $$dry = 0 ] && echo ', in the background')"; \
  rm -f $(SIGNOFF_STEP_LOGS)/$$name.result; \
  if [ $$dry = 1 ]; then \
    $$make_command "$$@"; \
    result[$$name]=pass; \
    return; \
  fi; \
  if [ "$$background" = 1 ]; then \
    step_body quiet $$kind $$name "$$@" & \
    waiting+=("$$name"); \
    return; \
  fi; \
  step_body shown $$kind $$name "$$@"; \
  read_step $$name; \
}; \
step_body() { \
  local shown=$$1 kind=$$2 name=$$3 status verdict start outcome note; \
  shift 3; \
  start=$$SECONDS; \
  if [ $$shown = quiet ]; then \
    $$make_command "$$@" > $(SIGNOFF_STEP_LOGS)/$$name.log 2>&1; \
    status=$$?; \
  else \
    $$make_command "$$@" 2>&1 | tee $(SIGNOFF_STEP_LOGS)/$$name.log; \
    status=$${PIPESTATUS[0]}; \
  fi; \
  outcome=fail; \
  if [ $$kind = verdict ]; then \
    verdict=$$(grep -o '^SIGNOFF [A-Z]*' $(SIGNOFF_STEP_LOGS)/$$name.log | tail -n 1); \
    if [ $$status -eq 0 ] && [ "$$verdict" = "SIGNOFF PASS" ]; then \
      outcome=pass; \
    elif [ $$status -eq 0 ] && [ "$$verdict" = "SIGNOFF OPEN" ]; then \
      outcome=open; \
    fi; \
    note="$${verdict:-no verdict}, exit $$status"; \
  else \
    [ $$status -eq 0 ] && outcome=pass; \
    note="exit $$status"; \
  fi; \
  printf '%s %d %s\n' $$outcome $$((SECONDS - start)) "$$note" > $(SIGNOFF_STEP_LOGS)/$$name.result; \
}; \
read_step() { \
  local name=$$1 outcome took note; \
  if ! read -r outcome took note < $(SIGNOFF_STEP_LOGS)/$$name.result; then \
    outcome=fail; took=0; note="no result written"; \
  fi; \
  result[$$name]=$$outcome; \
  seconds[$$name]=$$took; \
  echo "=== $$name: $$outcome ($$note)"; \
}; \
join_steps() { \
  local name; \
  wait; \
  for name in "$${waiting[@]}"; do \
    read_step $$name; \
  done; \
  waiting=(); \
}
endef

# Print the steps with their results, and fail unless every one passed
define signoff_table
if [ $$dry = 1 ]; then \
  echo "make signoff: $${#order[@]} steps listed, none run"; \
  exit 0; \
fi; \
{ \
  echo; \
  printf '%-20s %-8s %s\n' step result minutes; \
  for name in "$${order[@]}"; do \
    printf '%-20s %-8s %d\n' "$$name" "$${result[$$name]}" $$(( $${seconds[$$name]} / 60 )); \
  done; \
} | tee $(SIGNOFF_STEP_LOGS)/summary.txt; \
passed=0; \
opened=0; \
for name in "$${order[@]}"; do \
  case "$${result[$$name]}" in \
    pass) passed=$$((passed + 1)) ;; \
    open) opened=$$((opened + 1)) ;; \
  esac; \
done; \
failed=$$(( $${#order[@]} - passed - opened )); \
if [ $$failed -eq 0 ] && [ $$opened -eq 0 ]; then \
  echo "make signoff: every step passed"; \
else \
  echo "make signoff: not signed off, $$passed passed, $$opened open, $$failed failed or not run (logs in $(SIGNOFF_STEP_LOGS))"; \
  exit 1; \
fi
endef

# Both levels to GDS, their signoff runs, then the own checks. Every step
# runs even after another fails, so that each miss is known. The partition's
# signoff run goes beside the top's build, and the top's signoff run, whose
# DRC deck takes most of its hour, beside the own checks and simulations:
# a step in the background writes only its log, and its result is read
# when the steps beside it have ended. The partition's floorplan rules are
# held on its placed database, because the fill cells of its final database
# cover the rows that the utilization rule measures.
signoff:
	@declare -A result seconds; \
	order=(); \
	waiting=(); \
	background=0; \
	make_command="$(MAKE) --no-print-directory"; \
	dry=$(if $(findstring n,$(firstword -$(MAKEFLAGS))),1,0); \
	[ $$dry = 1 ] || mkdir -p $(SIGNOFF_STEP_LOGS); \
	$(signoff_step); \
	run_step status rrb_port-build "" rrb_port-outputs; \
	background=1; \
	run_step verdict rrb_port-signoff "rrb_port-build" signoff-port; \
	background=0; \
	run_step status etrog_rrb-build "rrb_port-build" etrog_rrb-outputs; \
	join_steps; \
	background=1; \
	run_step verdict etrog_rrb-signoff "rrb_port-build etrog_rrb-build" signoff-top; \
	background=0; \
	run_step status own-checks "rrb_port-build etrog_rrb-build" own-checks; \
	run_step status scan-sim-port "rrb_port-build" scan-sim-port CHECKS_PORT_DB=$(RRB_PORT_DIR)/final.odb; \
	run_step status scan-sim-top "rrb_port-build etrog_rrb-build" scan-sim-top \
	  CHECKS_PORT_DB=$(RRB_PORT_DIR)/final.odb CHECKS_TOP_DB=$(ETROG_RRB_DIR)/final.odb; \
	run_step status xprop "" xprop; \
	run_step status floorplan-port "rrb_port-build" check-floorplan-port CHECKS_PORT_DB=$(RRB_PORT_DIR)/place.odb; \
	run_step status floorplan-top "etrog_rrb-build" check-floorplan-top CHECKS_TOP_DB=$(ETROG_RRB_DIR)/final.odb; \
	join_steps; \
	$(signoff_table)

# Hand-off views, their checks and the checks on bad inputs
include flow/handoff.mk

# Source times from git, so that a kept build/ is redone only where a later
# commit changed an input
restamp:
	scripts/restamp.sh

restamp-test:
	tests/restamp/test_restamp.sh
