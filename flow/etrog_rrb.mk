# etrog_rrb top-level flow

ETROG_RRB_DIR := build/etrog_rrb
ETROG_RRB_RTL ?= $(sort $(wildcard rtl/*.sv))
ETROG_RRB_SDC := $(filter-out %/views.sdc,$(wildcard constraints/etrog_rrb/*.sdc))
ETROG_RRB_COMMON := flow/common/kit.tcl
ETROG_RRB_SETUP := flow/etrog_rrb/setup.tcl $(ETROG_RRB_COMMON) $(RRB_PORT_LIBS)
ETROG_RRB_CORNERS ?= SS

# Partition views: abstract and one Liberty model a corner from the partition
# flow. To time the top against an earlier partition database, set
# ETROG_RRB_VIEWS=$(ETROG_RRB_DIR)/partition_views and ETROG_RRB_PORT_DB.
ETROG_RRB_PORT_DB ?= $(RRB_PORT_DIR)/place.odb
ETROG_RRB_VIEWS ?= $(RRB_PORT_DIR)/views
ETROG_RRB_PORT_LEF ?= $(ETROG_RRB_VIEWS)/rrb_port.lef
ETROG_RRB_PORT_LIBS ?= $(foreach corner,SS TT FF,$(ETROG_RRB_VIEWS)/rrb_port_$(corner).lib)
ETROG_RRB_PORT_GDS ?= $(RRB_PORT_DIR)/final.gds

# The repair stages read the partition's budget views (flow/etrog_rrb/setup.tcl)
ETROG_RRB_BUDGET_LIBS ?= $(foreach corner,SS FF,$(RRB_PORT_DIR)/views/rrb_port_budget_$(corner).lib)
ETROG_RRB_REPAIR_STAGES := $(addprefix $(ETROG_RRB_DIR)/,11_cts_repair.odb 12_route.odb 13_eco.odb)
# Like the thread count, the setting follows the recipe's target, so that
# the stages before the repairs read the models
ETROG_RRB_BUDGET = $(if $(filter $(ETROG_RRB_REPAIR_STAGES),$@),TOP_BUDGET_VIEWS=$(RRB_PORT_DIR)/views)
$(ETROG_RRB_REPAIR_STAGES): $(ETROG_RRB_BUDGET_LIBS) flow/etrog_rrb/input_budgets.tcl

ETROG_RRB_ENV = KIT_LIB_DIR=$(RRB_PORT_DIR)/lib TOP_BUILD=$(ETROG_RRB_DIR) $(ETROG_RRB_BUDGET) \
	TOP_CORNERS="$(ETROG_RRB_CORNERS)" TOP_PORT_LEF=$(ETROG_RRB_PORT_LEF) TOP_PORT_VIEWS=$(ETROG_RRB_VIEWS) \
	TOP_PORT_GDS=$(ETROG_RRB_PORT_GDS) TOP_SDC=constraints/etrog_rrb/func.sdc \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)

# Hold is repaired at FF from the clock tree on
$(ETROG_RRB_DIR)/10_cts.odb $(ETROG_RRB_DIR)/11_cts_repair.odb $(ETROG_RRB_DIR)/12_route.odb $(ETROG_RRB_DIR)/13_eco.odb \
	$(ETROG_RRB_DIR)/final.odb: ETROG_RRB_CORNERS = SS FF

# Run one stage on its threads, four but for routing and the ECO, which take
# eight (run r27 took 74 and 50 minutes for them on four): progress and
# errors on the terminal, all in its log
ETROG_RRB_THREADS = $(if $(filter $(ETROG_RRB_DIR)/12_route.odb $(ETROG_RRB_DIR)/13_eco.odb,$@),8,4)
etrog_rrb_openroad = @mkdir -p $(ETROG_RRB_DIR)/logs $(ETROG_RRB_DIR)/reports && \
	echo "etrog_rrb: $(1)" && \
	$(ETROG_RRB_ENV) openroad -no_init -threads $(ETROG_RRB_THREADS) -log $(ETROG_RRB_DIR)/logs/$(1).log -exit flow/etrog_rrb/$(1).tcl 2>&1 \
	| grep --line-buffered -E '^([a-z_]+: |\[ERROR|Error)'; \
	exit $${PIPESTATUS[0]}

$(ETROG_RRB_DIR)/1_synth.v: $(ETROG_RRB_RTL) flow/etrog_rrb/synth.tcl $(ETROG_RRB_COMMON) $(RRB_PORT_LIBS)
	@mkdir -p $(ETROG_RRB_DIR)/logs && echo "etrog_rrb: synth"
	@KIT_LIB_DIR=$(RRB_PORT_DIR)/lib TOP_BUILD=$(ETROG_RRB_DIR) TOP_RTL="$(ETROG_RRB_RTL)" \
	yosys -c flow/etrog_rrb/synth.tcl 2>&1 | tee $(ETROG_RRB_DIR)/logs/synth.log \
	| grep --line-buffered -E '^(synth: |ERROR)'; exit $${PIPESTATUS[0]}

$(ETROG_RRB_DIR)/partition_views/written: $(ETROG_RRB_PORT_DB) flow/etrog_rrb/partition_views.tcl $(ETROG_RRB_COMMON) $(RRB_PORT_LIBS)
	@mkdir -p $(@D) $(ETROG_RRB_DIR)/logs
	@for corner in SS TT FF; do \
	  echo "etrog_rrb: partition views at $$corner"; \
	  KIT_LIB_DIR=$(RRB_PORT_DIR)/lib TOP_CORNER=$$corner TOP_PORT_DB=$(ETROG_RRB_PORT_DB) \
	  TOP_VIEWS=$(@D) openroad -no_init -threads 4 -exit flow/etrog_rrb/partition_views.tcl \
	  > $(ETROG_RRB_DIR)/logs/partition_views_$$corner.log 2>&1 || exit 1; \
	done
	@touch $@

$(addprefix $(ETROG_RRB_DIR)/partition_views/,rrb_port.lef rrb_port_SS.lib rrb_port_TT.lib rrb_port_FF.lib): \
	$(ETROG_RRB_DIR)/partition_views/written

$(ETROG_RRB_DIR)/2_floorplan.odb: $(ETROG_RRB_DIR)/1_synth.v flow/etrog_rrb/floorplan.tcl \
	flow/etrog_rrb/partitions.tcl $(ETROG_RRB_SETUP) $(ETROG_RRB_SDC) $(ETROG_RRB_PORT_LEF) $(ETROG_RRB_PORT_LIBS)
	$(call etrog_rrb_openroad,floorplan)

$(ETROG_RRB_DIR)/3_pins.odb: $(ETROG_RRB_DIR)/2_floorplan.odb flow/etrog_rrb/pins.tcl
	$(call etrog_rrb_openroad,pins)

$(ETROG_RRB_DIR)/4_pdn.odb: $(ETROG_RRB_DIR)/3_pins.odb flow/etrog_rrb/pdn.tcl
	$(call etrog_rrb_openroad,pdn)

$(ETROG_RRB_DIR)/5_scan.odb: $(ETROG_RRB_DIR)/4_pdn.odb flow/etrog_rrb/scan.tcl flow/common/scan.tcl
	$(call etrog_rrb_openroad,scan)

$(ETROG_RRB_DIR)/6_global_place.odb: $(ETROG_RRB_DIR)/5_scan.odb flow/etrog_rrb/global_place.tcl
	$(call etrog_rrb_openroad,global_place)

$(ETROG_RRB_DIR)/7_stitch.odb: $(ETROG_RRB_DIR)/6_global_place.odb flow/etrog_rrb/stitch.tcl flow/common/scan.tcl
	$(call etrog_rrb_openroad,stitch)

$(ETROG_RRB_DIR)/8_detail_place.odb: $(ETROG_RRB_DIR)/7_stitch.odb flow/etrog_rrb/detail_place.tcl
	$(call etrog_rrb_openroad,detail_place)

$(ETROG_RRB_DIR)/9_htree.odb: $(ETROG_RRB_DIR)/8_detail_place.odb flow/etrog_rrb/htree.tcl
	$(call etrog_rrb_openroad,htree)

$(ETROG_RRB_DIR)/10_cts.odb: $(ETROG_RRB_DIR)/9_htree.odb flow/etrog_rrb/cts.tcl
	$(call etrog_rrb_openroad,cts)

$(ETROG_RRB_DIR)/11_cts_repair.odb: $(ETROG_RRB_DIR)/10_cts.odb flow/etrog_rrb/cts_repair.tcl
	$(call etrog_rrb_openroad,cts_repair)

$(ETROG_RRB_DIR)/12_route.odb: $(ETROG_RRB_DIR)/11_cts_repair.odb flow/etrog_rrb/route.tcl
	$(call etrog_rrb_openroad,route)

# Extraction of the routed database in a session of its own, and the ECO
# round that both levels share, which copies the database when nothing is to
# fix
$(ETROG_RRB_DIR)/12_route.spef: $(ETROG_RRB_DIR)/12_route.odb flow/common/extract.tcl
	@echo "etrog_rrb: extract"
	@ECO_DB=$< ECO_SPEF=$@ FLOW_THREADS=4 $(ETROG_RRB_ENV) openroad -no_init -threads 4 \
	-log $(ETROG_RRB_DIR)/logs/extract.log -exit flow/common/extract.tcl 2>&1 \
	| grep --line-buffered -E '^([a-z_]+: |\[ERROR|Error)'; exit $${PIPESTATUS[0]}

$(ETROG_RRB_DIR)/13_eco.odb: $(ETROG_RRB_DIR)/12_route.odb $(ETROG_RRB_DIR)/12_route.spef flow/etrog_rrb/eco.tcl \
	flow/common/eco.tcl
	$(call etrog_rrb_openroad,eco)

$(ETROG_RRB_DIR)/final.odb: $(ETROG_RRB_DIR)/13_eco.odb flow/etrog_rrb/final.tcl
	$(call etrog_rrb_openroad,final)

$(ETROG_RRB_DIR)/final.gds: $(ETROG_RRB_DIR)/final.odb flow/etrog_rrb/gds.tcl flow/common/gds.py $(ETROG_RRB_PORT_GDS)
	$(call etrog_rrb_openroad,gds)

$(ETROG_RRB_DIR)/reports/placed_timing.rpt: $(ETROG_RRB_DIR)/8_detail_place.odb flow/etrog_rrb/placed_report.tcl
	$(call etrog_rrb_openroad,placed_report)

.PHONY: etrog_rrb-synth etrog_rrb-floorplan etrog_rrb-place etrog_rrb-report etrog_rrb-htree etrog_rrb-final
etrog_rrb-synth: $(ETROG_RRB_DIR)/1_synth.v
etrog_rrb-floorplan: $(ETROG_RRB_DIR)/4_pdn.odb
etrog_rrb-place: $(ETROG_RRB_DIR)/8_detail_place.odb
etrog_rrb-report: $(ETROG_RRB_DIR)/reports/placed_timing.rpt
etrog_rrb-htree: $(ETROG_RRB_DIR)/9_htree.odb
etrog_rrb-final: $(ETROG_RRB_DIR)/final.gds

# Layout picture of the placed top, and a small copy for the documents. The
# cells are drawn at 4000 pixels, where each is visible, and scaled down.
$(ETROG_RRB_DIR)/etrog_rrb_placed.png: $(ETROG_RRB_DIR)/8_detail_place.odb flow/etrog_rrb/image.tcl
	@echo "etrog_rrb: image"
	@KIT_LIB_DIR=$(RRB_PORT_DIR)/lib TOP_PORT_LEF=$(ETROG_RRB_PORT_LEF) TOP_IMAGE_DB=$< \
	TOP_IMAGES="$(abspath $(ETROG_RRB_DIR))/placed_full.png 4000" QT_QPA_PLATFORM=offscreen \
	openroad -no_init -gui -exit flow/etrog_rrb/image.tcl > $(ETROG_RRB_DIR)/logs/image.log 2>&1 \
	|| { tail -n 20 $(ETROG_RRB_DIR)/logs/image.log; exit 1; }
	convert $(ETROG_RRB_DIR)/placed_full.png -resize 1400x $@
	@mkdir -p doc/images
	convert $(ETROG_RRB_DIR)/placed_full.png -resize 600x doc/images/etrog_rrb_placed.png

# Layout picture of the routed top, and a copy for the documents
$(ETROG_RRB_DIR)/etrog_rrb_routed.png: $(ETROG_RRB_DIR)/final.odb flow/etrog_rrb/image.tcl
	@echo "etrog_rrb: routed image"
	@KIT_LIB_DIR=$(RRB_PORT_DIR)/lib TOP_PORT_LEF=$(ETROG_RRB_PORT_LEF) TOP_IMAGE_DB=$< \
	TOP_IMAGES="$(abspath $(ETROG_RRB_DIR))/routed_full.png 4000" QT_QPA_PLATFORM=offscreen \
	openroad -no_init -gui -exit flow/etrog_rrb/image.tcl > $(ETROG_RRB_DIR)/logs/image_routed.log 2>&1 \
	|| { tail -n 20 $(ETROG_RRB_DIR)/logs/image_routed.log; exit 1; }
	convert $(ETROG_RRB_DIR)/routed_full.png -resize 1400x $@
	@mkdir -p doc/images
	convert $(ETROG_RRB_DIR)/routed_full.png -resize 600x -colors 64 doc/images/etrog_rrb_routed.png

.PHONY: etrog_rrb-image
etrog_rrb-image: $(ETROG_RRB_DIR)/etrog_rrb_routed.png

# Bad inputs of the top's input budgets: tables that are missing, of another
# header, with a value that is no number, or without any input must stop
# the reading, and a good pair must give its values
ETROG_RRB_BAD_INPUT_BUDGETS := $(ETROG_RRB_DIR)/bad_input_budgets
.PHONY: etrog_rrb-bad-input-budgets
etrog_rrb-bad-input-budgets: flow/etrog_rrb/input_budgets.tcl tests/cases/input_budgets_bad.tcl
	@rm -rf $(ETROG_RRB_BAD_INPUT_BUDGETS) && mkdir -p $(ETROG_RRB_BAD_INPUT_BUDGETS)
	@INPUT_BUDGETS_TEST_DIR=$(ETROG_RRB_BAD_INPUT_BUDGETS) openroad -no_init -threads 1 -exit tests/cases/input_budgets_bad.tcl \
	  > $(ETROG_RRB_BAD_INPUT_BUDGETS)/input_budgets_bad.log 2>&1; status=$$?; \
	  grep '^input_budgets_bad: ' $(ETROG_RRB_BAD_INPUT_BUDGETS)/input_budgets_bad.log; \
	  grep -q '^input_budgets_bad: every bad table stopped input_budgets_tables$$' \
	    $(ETROG_RRB_BAD_INPUT_BUDGETS)/input_budgets_bad.log && [ $$status -eq 0 ]
