# Etrog-RRB build

SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/rrb_port.mk
include flow/etrog_rrb.mk
include scripts/checks.mk
include model/model.mk
include signoff/own.mk

.PHONY: help check test-model bench-port bench-top gate-port early-port early-top

help:
	@echo "make check          the checks that CI runs"
	@echo "make model          Murphi protocol models (outside CI)"
	@echo "make rrb_port-place partition through detailed placement"
	@echo "make etrog_rrb-place top through detailed placement"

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
	  "rrb_port bench, mutants and coverage=$(MAKE) --no-print-directory bench-port" \
	  "etrog_rrb bench, mutants and coverage=$(MAKE) --no-print-directory bench-top" \
	  "rrb_port placement gate=$(MAKE) --no-print-directory gate-port" \
	  "rrb_port early sign-off=$(MAKE) --no-print-directory early-port" \
	  "etrog_rrb early sign-off=$(MAKE) --no-print-directory early-top" \
	  "rrb_port floorplan rules=$(MAKE) --no-print-directory check-floorplan-port CHECKS_PORT_DB=$(RRB_PORT_DIR)/place.odb"
