# Floorplan, scan and reset checks

CHECKS_DIR := build/checks
CHECKS_PORT_DB ?= build/rrb_port/place.odb
CHECKS_PORT_CHAINS ?= build/rrb_port/scan_chains.txt
CHECKS_TOP_DB ?= build/etrog_rrb/8_detail_place.odb
CHECKS_TOP_CHAINS ?= build/etrog_rrb/reports/scan_chains.txt

# Hold a placed database to the floorplan and scan targets on four threads
checks_floorplan = mkdir -p $(CHECKS_DIR) && set -o pipefail && \
	CHECK_LEVEL=$(1) CHECK_DB=$(2) openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl 2>&1 \
	| tee $(3) | grep --line-buffered -E '^(check_floorplan: .*rules|PASS|FAIL|\[ERROR|Error)'

.PHONY: check-floorplan-port check-floorplan-top scan-sim-port scan-sim-top xprop checks
.PHONY: check-bad-inputs check-bad-floorplan-port check-bad-floorplan-top check-bad-scan check-bad-xprop

check-floorplan-port: $(CHECKS_PORT_DB)
	@$(call checks_floorplan,rrb_port,$<,$(CHECKS_DIR)/floorplan_rrb_port.log)

check-floorplan-top: $(CHECKS_TOP_DB)
	@$(call checks_floorplan,etrog_rrb,$<,$(CHECKS_DIR)/floorplan_etrog_rrb.log)

scan-sim-port: $(CHECKS_PORT_DB)
	python3 scripts/scan_shift_sim.py --level rrb_port --db $(CHECKS_PORT_DB) --chains $(CHECKS_PORT_CHAINS)

scan-sim-top: $(CHECKS_TOP_DB) $(CHECKS_PORT_DB)
	python3 scripts/scan_shift_sim.py --level etrog_rrb --db $(CHECKS_TOP_DB) --chains $(CHECKS_TOP_CHAINS) \
	  --port-db $(CHECKS_PORT_DB) --port-chains $(CHECKS_PORT_CHAINS)

xprop:
	scripts/xprop_sim.sh

checks: check-floorplan-port check-floorplan-top scan-sim-port scan-sim-top xprop

# Each bad input must fail its check on the rules that it breaks
check-bad-inputs: check-bad-floorplan-port check-bad-floorplan-top check-bad-scan check-bad-xprop
	@echo "check-bad-inputs: every check failed on its bad input"

# Mirror a right-column macro and move dp_valid to the inner edge
check-bad-floorplan-port: $(CHECKS_PORT_DB)
	@rm -rf $(CHECKS_DIR)/bad_floorplan_port && mkdir -p $(CHECKS_DIR)/bad_floorplan_port
	@echo "check-bad-inputs: floorplan of rrb_port with a mirrored macro and a moved pin"
	@BAD_SOURCE_DB=$< BAD_OUTPUT_DB=$(CHECKS_DIR)/bad_floorplan_port/rrb_port.odb \
	  openroad -no_init -threads 4 -exit tests/cases/floorplan_bad_port.tcl > $(CHECKS_DIR)/bad_floorplan_port/make.log 2>&1 \
	  || { tail -n 5 $(CHECKS_DIR)/bad_floorplan_port/make.log; exit 1; }
	@if CHECK_LEVEL=rrb_port CHECK_DB=$(CHECKS_DIR)/bad_floorplan_port/rrb_port.odb openroad -no_init -threads 4 -exit \
	  scripts/check_floorplan.tcl > $(CHECKS_DIR)/bad_floorplan_port/check.log 2>&1; then \
	  echo "check-bad-inputs: check_floorplan.tcl passed the bad rrb_port floorplan"; exit 1; fi
	@for rule in macro_columns macro_pins_facing_centre pin_sides; do \
	  grep "^FAIL $$rule:" $(CHECKS_DIR)/bad_floorplan_port/check.log | tail -n 1 \
	  | grep . || { echo "check-bad-inputs: $$rule did not fail"; exit 1; }; \
	done

# Turn u_port7 to R0 and move ak_valid off the notch
check-bad-floorplan-top: $(CHECKS_TOP_DB)
	@rm -rf $(CHECKS_DIR)/bad_floorplan_top && mkdir -p $(CHECKS_DIR)/bad_floorplan_top
	@echo "check-bad-inputs: floorplan of etrog_rrb with u_port7 in R0 and ak_valid off the notch"
	@BAD_SOURCE_DB=$< BAD_OUTPUT_DB=$(CHECKS_DIR)/bad_floorplan_top/etrog_rrb.odb \
	  openroad -no_init -threads 4 -exit tests/cases/floorplan_bad_top.tcl > $(CHECKS_DIR)/bad_floorplan_top/make.log 2>&1 \
	  || { tail -n 5 $(CHECKS_DIR)/bad_floorplan_top/make.log; exit 1; }
	@if CHECK_LEVEL=etrog_rrb CHECK_DB=$(CHECKS_DIR)/bad_floorplan_top/etrog_rrb.odb openroad -no_init -threads 4 -exit \
	  scripts/check_floorplan.tcl > $(CHECKS_DIR)/bad_floorplan_top/check.log 2>&1; then \
	  echo "check-bad-inputs: check_floorplan.tcl passed the bad etrog_rrb floorplan"; exit 1; fi
	@for rule in partition_places notch_pins; do \
	  grep "^FAIL $$rule:" $(CHECKS_DIR)/bad_floorplan_top/check.log | tail -n 1 \
	  | grep . || { echo "check-bad-inputs: $$rule did not fail"; exit 1; }; \
	done

# Pass the partition netlist, then bypass one flop of chain 2: that chain
# alone must fail
check-bad-scan: $(CHECKS_PORT_DB)
	@rm -rf $(CHECKS_DIR)/bad_scan && mkdir -p $(CHECKS_DIR)/bad_scan
	@echo "check-bad-inputs: scan shift of rrb_port with one flop bypassed in chain 2"
	@python3 scripts/scan_shift_sim.py --level rrb_port --db $< --chains $(CHECKS_PORT_CHAINS) \
	  --work $(CHECKS_DIR)/bad_scan/good > $(CHECKS_DIR)/bad_scan/good.log 2>&1 \
	  || { tail -n 8 $(CHECKS_DIR)/bad_scan/good.log; echo "check-bad-inputs: the unbroken netlist fails"; exit 1; }
	@python3 tests/cases/break_scan_chain.py $(CHECKS_DIR)/bad_scan/good/rrb_port.v $(CHECKS_DIR)/bad_scan/rrb_port.v
	@if python3 scripts/scan_shift_sim.py --level rrb_port --netlist $(CHECKS_DIR)/bad_scan/rrb_port.v \
	  --chains $(CHECKS_DIR)/bad_scan/good/inputs/$(subst /,_,$(CHECKS_PORT_CHAINS)) \
	  --work $(CHECKS_DIR)/bad_scan/broken > $(CHECKS_DIR)/bad_scan/broken.log 2>&1; then \
	  echo "check-bad-inputs: scan_shift_sim.py passed the broken chain"; exit 1; fi
	@grep -E '^(PASS|FAIL) chain' $(CHECKS_DIR)/bad_scan/broken.log
	@grep -q '^FAIL chain 2:' $(CHECKS_DIR)/bad_scan/broken.log \
	  && [ $$(grep -c '^PASS chain [013]:' $(CHECKS_DIR)/bad_scan/broken.log) -eq 3 ] \
	  || { echo "check-bad-inputs: expected chain 2 alone to fail"; exit 1; }

# Leave lk_init out of reset in a copy of the RTL
check-bad-xprop:
	@rm -rf $(CHECKS_DIR)/bad_xprop && mkdir -p $(CHECKS_DIR)/bad_xprop
	@echo "check-bad-inputs: four-state reset simulation with lk_init unreset"
	@cp -r rtl $(CHECKS_DIR)/bad_xprop/rtl
	@patch -s -p1 -d $(CHECKS_DIR)/bad_xprop < tests/cases/xprop_lk_init_unreset.patch
	@if scripts/xprop_sim.sh $(CHECKS_DIR)/bad_xprop/rtl $(CHECKS_DIR)/bad_xprop > $(CHECKS_DIR)/bad_xprop/check.log 2>&1; then \
	  echo "check-bad-inputs: xprop_sim.sh passed the unreset lk_init"; exit 1; fi
	@grep -E '^(xprop: FAIL|XPROP)' $(CHECKS_DIR)/bad_xprop/check.log
	@grep -q 'lk_init is x' $(CHECKS_DIR)/bad_xprop/check.log \
	  || { echo "check-bad-inputs: lk_init was not reported unknown"; exit 1; }
