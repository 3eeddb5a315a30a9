# rrb_port partition flow

RRB_PORT_DIR ?= build/rrb_port
RRB_PORT_RTL ?= $(sort $(wildcard rtl/*.sv))
RRB_PORT_SDC := $(wildcard constraints/rrb_port/*.sdc)
# The kit settings that every stage reads; the scan and clock procedures are
# named by the stages that source them
RRB_PORT_COMMON := flow/common/kit.tcl
# Mirroring in a session of its own, which the place and clock repair stages use
RRB_PORT_MIRROR := flow/common/mirror.tcl flow/common/mirror_session.tcl

# Plain copies of the kit's gzipped Liberty, which Yosys and ABC need
RRB_PORT_KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
RRB_PORT_LIBS := $(patsubst $(RRB_PORT_KIT_LIB)/%.gz,$(RRB_PORT_DIR)/lib/%, \
	$(wildcard $(RRB_PORT_KIT_LIB)/asap7sc7p5t_*_*VT_[FST][FST]_nldm_*.lib.gz))

$(RRB_PORT_DIR)/lib/%.lib: $(RRB_PORT_KIT_LIB)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

# Run one stage script on its threads: progress and errors on the terminal,
# everything in its log. A second argument names a corner for the script.
# The post-route ECO repairs hold below ECO_HOLD_MARGIN at FF and setup below
# ECO_SETUP_MARGIN at SS, in ps, and every slew or capacitance violation.
# Hold keeps 10 ps, because the partition of run r18 left routing at 5.9 ps
# and flat timing reads hold inside a partition a few ps worse than alone.
ECO_HOLD_MARGIN ?= 10
ECO_SETUP_MARGIN ?= 10
# Detailed routing and the ECO, which routes again, take twelve threads: they
# take most of the partition's time, and run with nothing beside them in make
# signoff. Run r27 took 76 and 79 minutes for them on eight threads. The count
# follows the target of the recipe, since a target-specific variable would
# pass to every stage that a target needs (in run r31 every stage took 12).
RRB_PORT_THREADS = $(if $(filter $(RRB_PORT_DIR)/detail_route.odb $(RRB_PORT_DIR)/eco.odb,$@),12,8)
RRB_PORT_ENV = KIT_LIB_DIR=$(RRB_PORT_DIR)/lib PORT_BUILD=$(RRB_PORT_DIR) FLOW_THREADS=$(RRB_PORT_THREADS) \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)
rrb_port_openroad = @mkdir -p $(RRB_PORT_DIR)/logs && set -o pipefail && \
	$(RRB_PORT_ENV) VIEW_CORNER=$(2) openroad -no_init -threads $(RRB_PORT_THREADS) -exit $(or $(3),flow/rrb_port/$(1).tcl) 2>&1 \
	| tee $(RRB_PORT_DIR)/logs/$(1)$(2).log | { grep --line-buffered -E '^(rrb_port |eco: |extract: |\[ERROR|Error)' || true; }

$(RRB_PORT_DIR)/synth.v: $(RRB_PORT_RTL) flow/rrb_port/synth.tcl $(RRB_PORT_COMMON) $(RRB_PORT_LIBS)
	@mkdir -p $(RRB_PORT_DIR)/logs && set -o pipefail && \
	$(RRB_PORT_ENV) RRB_PORT_RTL="$(RRB_PORT_RTL)" yosys -c flow/rrb_port/synth.tcl 2>&1 \
	| tee $(RRB_PORT_DIR)/logs/synth.log | { grep --line-buffered -E '^(rrb_port |ERROR)' || true; }

$(RRB_PORT_DIR)/floorplan.odb: $(RRB_PORT_DIR)/synth.v flow/rrb_port/floorplan.tcl $(RRB_PORT_SDC) $(RRB_PORT_COMMON)
	$(call rrb_port_openroad,floorplan)

$(RRB_PORT_DIR)/macros.odb: $(RRB_PORT_DIR)/floorplan.odb flow/rrb_port/macros.tcl
	$(call rrb_port_openroad,macros)

$(RRB_PORT_DIR)/pins.odb: $(RRB_PORT_DIR)/macros.odb flow/rrb_port/pins.tcl
	$(call rrb_port_openroad,pins)

$(RRB_PORT_DIR)/pdn.odb: $(RRB_PORT_DIR)/pins.odb flow/rrb_port/pdn.tcl
	$(call rrb_port_openroad,pdn)

$(RRB_PORT_DIR)/scan.odb: $(RRB_PORT_DIR)/pdn.odb flow/rrb_port/scan.tcl flow/common/scan.tcl
	$(call rrb_port_openroad,scan)

$(RRB_PORT_DIR)/global_place.odb: $(RRB_PORT_DIR)/scan.odb flow/rrb_port/global_place.tcl $(RRB_PORT_SDC)
	$(call rrb_port_openroad,global_place)

$(RRB_PORT_DIR)/stitch.odb: $(RRB_PORT_DIR)/global_place.odb flow/rrb_port/stitch.tcl flow/common/scan.tcl
	$(call rrb_port_openroad,stitch)

$(RRB_PORT_DIR)/place.odb: $(RRB_PORT_DIR)/stitch.odb flow/rrb_port/place.tcl $(RRB_PORT_MIRROR) $(RRB_PORT_SDC)
	$(call rrb_port_openroad,place)

$(RRB_PORT_DIR)/cts.odb: $(RRB_PORT_DIR)/place.odb flow/rrb_port/cts.tcl flow/common/clock.tcl flow/common/scan.tcl $(RRB_PORT_SDC)
	$(call rrb_port_openroad,cts)

$(RRB_PORT_DIR)/cts_repair.odb: $(RRB_PORT_DIR)/cts.odb flow/rrb_port/cts_repair.tcl $(RRB_PORT_MIRROR) $(RRB_PORT_SDC)
	$(call rrb_port_openroad,cts_repair)

$(RRB_PORT_DIR)/global_route.odb: $(RRB_PORT_DIR)/cts_repair.odb flow/rrb_port/global_route.tcl $(RRB_PORT_SDC)
	$(call rrb_port_openroad,global_route)

$(RRB_PORT_DIR)/detail_route.odb: $(RRB_PORT_DIR)/global_route.odb flow/rrb_port/detail_route.tcl
	$(call rrb_port_openroad,detail_route)

# Extraction of the routed database in a session of its own, and the ECO
# round that both levels share, which copies the database when nothing is to
# fix
$(RRB_PORT_DIR)/detail_route.spef: $(RRB_PORT_DIR)/detail_route.odb flow/common/extract.tcl
	@mkdir -p $(RRB_PORT_DIR)/logs && set -o pipefail && \
	ECO_DB=$< ECO_SPEF=$@ $(RRB_PORT_ENV) openroad -no_init -threads 8 -exit flow/common/extract.tcl 2>&1 \
	| tee $(RRB_PORT_DIR)/logs/extract.log | { grep --line-buffered -E '^(extract: |\[ERROR|Error)' || true; }

$(RRB_PORT_DIR)/eco.odb: $(RRB_PORT_DIR)/detail_route.odb $(RRB_PORT_DIR)/detail_route.spef flow/rrb_port/eco.tcl \
	flow/common/eco.tcl $(RRB_PORT_SDC)
	$(call rrb_port_openroad,eco)

$(RRB_PORT_DIR)/final.odb: $(RRB_PORT_DIR)/eco.odb flow/rrb_port/final.tcl $(RRB_PORT_SDC)
	$(call rrb_port_openroad,final)

$(RRB_PORT_DIR)/final.gds: $(RRB_PORT_DIR)/final.odb flow/rrb_port/gds.tcl flow/common/gds.py
	$(call rrb_port_openroad,gds)

# Views for the top, one session for each corner
$(RRB_PORT_DIR)/views/rrb_port_%.lib: $(RRB_PORT_DIR)/final.odb flow/rrb_port/views.tcl $(RRB_PORT_SDC)
	$(call rrb_port_openroad,views,$*)

$(RRB_PORT_DIR)/views/rrb_port.lef: $(RRB_PORT_DIR)/views/rrb_port_SS.lib

# Budget views for the top's repair stages (flow/rrb_port/budget_views.tcl):
# the models with each output arc at its budget, at SS for late delays and at
# FF for early ones, and beside each its budget table and the model's input
# checks (CSV), which flow/etrog_rrb/input_budgets.tcl reads. They stay in
# the build and go to no hand-off.
RRB_PORT_BUDGET_INPUTS := flow/rrb_port/budget_views.tcl scripts/budget_view.py $(RRB_PORT_SDC) \
	constraints/etrog_rrb/func.sdc
$(RRB_PORT_DIR)/views/rrb_port_budget_%.lib: $(RRB_PORT_DIR)/views/rrb_port_%.lib $(RRB_PORT_DIR)/final.odb \
	$(RRB_PORT_BUDGET_INPUTS)
	$(call rrb_port_openroad,budget_views,$*)

.PHONY: rrb_port-synth rrb_port-floorplan rrb_port-place rrb_port-cts rrb_port-route rrb_port-final rrb_port-views
rrb_port-synth: $(RRB_PORT_DIR)/synth.v
rrb_port-floorplan: $(RRB_PORT_DIR)/pdn.odb
rrb_port-place: $(RRB_PORT_DIR)/place.odb
rrb_port-cts: $(RRB_PORT_DIR)/cts_repair.odb
rrb_port-route: $(RRB_PORT_DIR)/detail_route.odb
rrb_port-final: $(RRB_PORT_DIR)/final.gds
rrb_port-views: $(foreach corner,SS TT FF,$(RRB_PORT_DIR)/views/rrb_port_$(corner).lib) \
	$(foreach corner,SS FF,$(RRB_PORT_DIR)/views/rrb_port_budget_$(corner).lib)

# Picture of the placed partition, drawn off screen
$(RRB_PORT_DIR)/place.png: $(RRB_PORT_DIR)/place.odb flow/rrb_port/image.tcl
	@mkdir -p -m 700 $(RRB_PORT_DIR)/xdg && set -o pipefail && \
	PORT_BUILD=$(RRB_PORT_DIR) QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(RRB_PORT_DIR)/xdg openroad -no_init -exit flow/rrb_port/image.tcl 2>&1 \
	| tee $(RRB_PORT_DIR)/logs/image.log | { grep --line-buffered -E '^(rrb_port |\[ERROR|Error)' || true; }

rrb_port-place: $(RRB_PORT_DIR)/place.png

# Picture of the routed partition, and a copy for the documents
$(RRB_PORT_DIR)/final.png: $(RRB_PORT_DIR)/final.odb flow/rrb_port/image.tcl
	@mkdir -p -m 700 $(RRB_PORT_DIR)/xdg && set -o pipefail && \
	IMAGE_STAGE=final PORT_BUILD=$(RRB_PORT_DIR) QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(RRB_PORT_DIR)/xdg openroad -no_init -exit flow/rrb_port/image.tcl 2>&1 \
	| tee $(RRB_PORT_DIR)/logs/image_final.log | { grep --line-buffered -E '^(rrb_port |\[ERROR|Error)' || true; }
	@mkdir -p doc/images
	convert $@ -resize 300x -colors 64 doc/images/rrb_port_routed.png

.PHONY: rrb_port-image
rrb_port-image: $(RRB_PORT_DIR)/final.png

# Bad input of the clock stage's port-register skew check: the tree built on
# a copy of the placement with a limit of 10 ps must stop, and write no
# cts.odb
RRB_PORT_BAD_SKEW := $(RRB_PORT_DIR)/bad_port_skew
.PHONY: rrb_port-bad-port-skew
rrb_port-bad-port-skew: $(RRB_PORT_DIR)/place.odb
	@rm -rf $(RRB_PORT_BAD_SKEW) && mkdir -p $(RRB_PORT_BAD_SKEW)
	@cp $(RRB_PORT_DIR)/place.odb $(RRB_PORT_BAD_SKEW)/
	@if KIT_LIB_DIR=$(RRB_PORT_DIR)/lib PORT_BUILD=$(RRB_PORT_BAD_SKEW) FLOW_THREADS=8 CTS_PORT_SKEW_MOST=10 \
	  openroad -no_init -threads 8 -exit flow/rrb_port/cts.tcl > $(RRB_PORT_BAD_SKEW)/cts.log 2>&1; then \
	  echo "rrb_port-bad-port-skew: the clock stage passed a limit of 10 ps"; exit 1; fi
	@grep 'port-register skew estimate over 10' $(RRB_PORT_BAD_SKEW)/cts.log \
	  || { echo "rrb_port-bad-port-skew: the clock stage failed for another reason"; tail -n 5 $(RRB_PORT_BAD_SKEW)/cts.log; exit 1; }
	@test ! -f $(RRB_PORT_BAD_SKEW)/cts.odb || { echo "rrb_port-bad-port-skew: cts.odb written"; exit 1; }
	@echo "rrb_port-bad-port-skew: the clock stage stopped on a limit of 10 ps"

# Bad inputs of the mirroring helper: change files without their end line,
# with a short line, an origin that is no number or an unknown cell must stop
# it, and a good one must set its cell (on a copy of the placed database)
RRB_PORT_BAD_MIRROR := $(RRB_PORT_DIR)/bad_mirror
.PHONY: rrb_port-bad-mirror
rrb_port-bad-mirror: $(RRB_PORT_DIR)/place.odb $(RRB_PORT_MIRROR) tests/cases/mirror_bad.tcl
	@rm -rf $(RRB_PORT_BAD_MIRROR) && mkdir -p $(RRB_PORT_BAD_MIRROR)
	@MIRROR_TEST_DB=$< MIRROR_TEST_DIR=$(RRB_PORT_BAD_MIRROR) openroad -no_init -threads 1 -exit tests/cases/mirror_bad.tcl \
	  > $(RRB_PORT_BAD_MIRROR)/mirror_bad.log 2>&1; status=$$?; grep '^mirror_bad: ' $(RRB_PORT_BAD_MIRROR)/mirror_bad.log; \
	  grep -q '^mirror_bad: every bad change file stopped mirror_apply$$' $(RRB_PORT_BAD_MIRROR)/mirror_bad.log && [ $$status -eq 0 ]

# Bad inputs of the ECO's guards (flow/common/eco.tcl): a repair without wire
# estimates and slacks that move when the extraction is read again must stop
# the round, and the good cases must pass (on the placed database)
RRB_PORT_BAD_ECO := $(RRB_PORT_DIR)/bad_eco
.PHONY: rrb_port-bad-eco
rrb_port-bad-eco: $(RRB_PORT_DIR)/place.odb flow/common/eco.tcl tests/cases/eco_bad.tcl
	@rm -rf $(RRB_PORT_BAD_ECO) && mkdir -p $(RRB_PORT_BAD_ECO)
	@KIT_LIB_DIR=$(RRB_PORT_DIR)/lib ECO_TEST_DB=$< openroad -no_init -threads 1 -exit tests/cases/eco_bad.tcl \
	  > $(RRB_PORT_BAD_ECO)/eco_bad.log 2>&1; status=$$?; grep '^eco_bad: ' $(RRB_PORT_BAD_ECO)/eco_bad.log; \
	  grep -q '^eco_bad: every bad input stopped the ECO.s guards$$' $(RRB_PORT_BAD_ECO)/eco_bad.log && [ $$status -eq 0 ]
