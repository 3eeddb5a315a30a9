# Hand-off of both levels

.PHONY: handoff handoff-sdc-bad handoff-pins-bad handoff-lef-bad handoff-views-bad handoff-bad-inputs

# Files copied into the hand-off, each as SOURCE:DESTINATION. The SDC files
# keep their paths, because each sources its interface file by that path.
HANDOFF_DIR ?= build/handoff
HANDOFF_LOGS ?= build/handoff_logs
HANDOFF_FILES := \
	$(RRB_PORT_DIR)/final.gds:rrb_port/rrb_port.gds \
	$(RRB_PORT_DIR)/final.odb:rrb_port/rrb_port.odb \
	$(RRB_PORT_DIR)/views/rrb_port.lef:rrb_port/rrb_port.lef \
	$(foreach corner,SS TT FF,$(RRB_PORT_DIR)/views/rrb_port_$(corner).lib:rrb_port/rrb_port_$(corner).lib) \
	$(RRB_PORT_DIR)/views/rrb_port.v:rrb_port/rrb_port.v \
	$(RRB_PORT_DIR)/views/rrb_port.spef:rrb_port/rrb_port.spef \
	$(foreach view,gds odb v spef def,$(ETROG_RRB_DIR)/final.$(view):etrog_rrb/etrog_rrb.$(view)) \
	$(foreach file,$(wildcard constraints/rrb_port/*.sdc constraints/etrog_rrb/*.sdc),$(file):$(file))

# The kit's sequential Liberty with unconditional clock-gate arcs, for the SDC
# sessions (scripts/icg_liberty.py)
HANDOFF_ICG_LIB_DIR := $(RRB_PORT_DIR)/lib_icg
HANDOFF_ICG_LIBS := $(foreach vt,L SL R,$(foreach corner,SS TT FF,\
	$(HANDOFF_ICG_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(corner)_nldm_220123.lib))

$(HANDOFF_ICG_LIB_DIR)/asap7sc7p5t_SEQ_%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_%.lib scripts/icg_liberty.py
	@mkdir -p $(@D) && python3 scripts/icg_liberty.py $< $@

HANDOFF_INPUTS := $(HANDOFF_ICG_LIBS) $(RRB_PORT_DIR)/final.odb $(RRB_PORT_DIR)/final.spef $(RRB_PORT_DIR)/final.def \
	$(ETROG_RRB_DIR)/final.odb $(ETROG_RRB_DIR)/final.spef $(ETROG_RRB_DIR)/final.def \
	$(ETROG_RRB_PORT_LEF) $(ETROG_RRB_PORT_LIBS) $(RRB_PORT_LIBS)

$(RRB_PORT_DIR)/final.def: $(RRB_PORT_DIR)/final.odb
	@test -f $@ || { echo "$@ is missing: remove $< to rerun its stage"; exit 1; }

# Self-contained SDC of each mode and corner, resolved on a level's final
# database in a session of that corner alone and read back to the same
# figures at that corner
handoff_sdc = KIT_LIB_DIR=$(RRB_PORT_DIR)/lib HANDOFF_ICG_LIB_DIR=$(HANDOFF_ICG_LIB_DIR) HANDOFF_LEVEL=$(1) HANDOFF_DB=$(2)/final.odb HANDOFF_SPEF=$(2)/final.spef \
	HANDOFF_PORT_VIEWS=$(ETROG_RRB_VIEWS) HANDOFF_SDC_DIR=$(HANDOFF_DIR)/$(1)/sdc HANDOFF_SDC_LOGS=$(HANDOFF_LOGS)/$(1) \
	openroad -no_init -threads 4 -exit flow/common/handoff_sdc.tcl

# Run one OpenROAD script of the top's views, showing its progress lines:
# the log, the script, then its settings
handoff_top = set -o pipefail; mkdir -p $(dir $(1)) && \
	env KIT_LIB_DIR=$(RRB_PORT_DIR)/lib FLOW_THREADS=4 TOP_BUILD=$(ETROG_RRB_DIR) TOP_PORT_VIEWS=$(ETROG_RRB_VIEWS) $(3) \
	openroad -no_init -threads 4 -exit $(2) 2>&1 | tee $(1) \
	| { grep --line-buffered -E '^([a-z_]+: |\[ERROR|Error)' || true; }

# Abstract and timing models of the top, and their read-back
HANDOFF_TOP_VIEWS = $(HANDOFF_DIR)/etrog_rrb
HANDOFF_TOP_LOGS = $(HANDOFF_LOGS)/etrog_rrb/views
HANDOFF_LEF_CHECK = CHECK_DEF=$(ETROG_RRB_DIR)/final.def CHECK_PORT_LEF=$(ETROG_RRB_PORT_LEF)

# Copy the files, write the top's views, the SDC and the pin lists, then the
# manifest: commit, local changes, the clock phase of the top's models, files
# that the SDC under constraints/ sources from outside the hand-off, and the
# sha256 of each file
handoff: $(foreach pair,$(HANDOFF_FILES),$(firstword $(subst :, ,$(pair)))) $(HANDOFF_INPUTS)
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_LOGS)
	@for pair in $(HANDOFF_FILES); do \
	  target=$(HANDOFF_DIR)/$${pair#*:}; \
	  mkdir -p $$(dirname $$target) && cp $${pair%%:*} $$target || exit 1; \
	  echo "handoff: $$target"; \
	done
	@$(call handoff_top,$(HANDOFF_TOP_LOGS)/abstract.log,flow/etrog_rrb/abstract.tcl,TOP_VIEWS=$(HANDOFF_TOP_VIEWS) TOP_WORK=$(HANDOFF_TOP_LOGS))
	@for corner in SS TT FF; do \
	  $(call handoff_top,$(HANDOFF_TOP_LOGS)/views_$$corner.log,flow/etrog_rrb/views.tcl,TOP_VIEWS=$(HANDOFF_TOP_VIEWS) VIEW_CORNER=$$corner) \
	  || exit 1; \
	done
	@$(call handoff_top,$(HANDOFF_TOP_LOGS)/abstract_check.log,flow/etrog_rrb/abstract_check.tcl,$(HANDOFF_LEF_CHECK) CHECK_LEF=$(HANDOFF_TOP_VIEWS)/etrog_rrb.lef)
	@$(call handoff_top,$(HANDOFF_TOP_LOGS)/views_check.log,flow/etrog_rrb/views_check.tcl,TOP_VIEWS=$(HANDOFF_TOP_VIEWS) CHECK_LOGS=$(HANDOFF_TOP_LOGS)/check)
	@$(call handoff_sdc,rrb_port,$(RRB_PORT_DIR))
	@$(call handoff_sdc,etrog_rrb,$(ETROG_RRB_DIR))
	@python3 scripts/pin_list.py rrb_port --def $(RRB_PORT_DIR)/final.def --out $(HANDOFF_DIR)/rrb_port/pins.csv
	@python3 scripts/pin_list.py etrog_rrb --def $(ETROG_RRB_DIR)/final.def --out $(HANDOFF_DIR)/etrog_rrb/pins.csv
	@$(MAKE) --no-print-directory clock-report CLOCK_REPORT_DIR=$(HANDOFF_LOGS)/clock_report
	@mkdir -p $(HANDOFF_DIR)/reports/flat_timing
	@cp $(HANDOFF_LOGS)/clock_report/clock_report.txt $(HANDOFF_DIR)/reports/clock_report.txt
	@for session in $(OWN_SESSIONS); do \
	  for part in .txt _boundary.csv _classes.txt _paths.rpt; do \
	    cp $(OWN_DIR)/flat_timing_$${session}$$part $(HANDOFF_DIR)/reports/flat_timing/ \
	    || { echo "handoff: FAIL no flat timing $(OWN_DIR)/flat_timing_$${session}$$part; run make own-checks"; exit 1; }; \
	  done; \
	done
	@echo "handoff: $(HANDOFF_DIR)/reports, clock report and flat timing of $(OWN_DIR)"
	@commit=$$(git rev-parse HEAD) || { echo "handoff: FAIL no git commit for the manifest"; exit 1; }; \
	changes=$$(git status --porcelain) || { echo "handoff: FAIL git status did not run"; exit 1; }; \
	phases=$$(sed -n 's/^views: mean arrival at the top.s registers at \([A-Z]*\), clk \([-0-9.]*\) ps, pclk \([-0-9.]*\) ps$$/\1 clk \2 ps, pclk \3 ps/p' \
	  $(foreach corner,SS TT FF,$(HANDOFF_TOP_LOGS)/views_$(corner).log)); \
	[ $$(echo "$$phases" | grep -c ps) = 3 ] || { echo "handoff: FAIL no clock phase in the logs of the top's models"; exit 1; }; \
	{ \
	  echo "# Etrog-RRB hand-off"; \
	  echo "# commit $$commit"; \
	  if [ -n "$$changes" ]; then \
	    echo "# tree dirty, $$(echo "$$changes" | wc -l) paths differ from the commit:"; \
	    echo "$$changes" | sed 's/^/#   /'; \
	  else \
	    echo "# tree clean"; \
	  fi; \
	  grep -ho '^source /[^ ]*' $(HANDOFF_DIR)/constraints/*/*.sdc | sort -u | sed 's/^source /# SDC sources from outside: /'; \
	  echo "# Self-contained SDC: rrb_port/sdc and etrog_rrb/sdc, one file a mode and corner"; \
	  echo "#   (func_SS.sdc, func_TT.sdc, func_FF.sdc, shift_SS.sdc, shift_TT.sdc, shift_FF.sdc)."; \
	  echo "#   Time each file at its own corner only, because its port delays count from the"; \
	  echo "#   register clock pin nearest the mean clock arrival at that corner."; \
	  echo "# Pin lists: rrb_port/pins.csv and etrog_rrb/pins.csv"; \
	  echo "# Databases: rrb_port/rrb_port.odb and etrog_rrb/etrog_rrb.odb"; \
	  echo "# Reports: reports/clock_report.txt, and reports/flat_timing with each mode at SS and FF"; \
	  echo "#   (results, per-placement boundary slack, worst path of each class, worst paths)"; \
	  echo "# Top abstract: etrog_rrb/etrog_rrb.lef, the notch obstructed on every routing and cut layer,"; \
	  echo "#   VDD and VSS pins on M9 at the bumps that the top's IR-drop analysis assumed"; \
	  echo "# Top timing models: etrog_rrb/etrog_rrb_SS.lib, _TT.lib and _FF.lib, functional mode."; \
	  echo "#   Their arcs start at the clk and pclk pins, while the port budgets count from the"; \
	  echo "#   mean clock arrival at the top's registers, where each PHY clocks its interface."; \
	  echo "#   That arrival after the pin, measured without a driver on the pin:"; \
	  echo "$$phases" | sed 's/^/#   /'; \
	  echo "# sha256, for sha256sum -c from this folder:"; \
	  (cd $(HANDOFF_DIR) && find . -type f ! -name 'MANIFEST.*' | sed 's|^\./||' | sort | xargs sha256sum); \
	} > $(HANDOFF_DIR)/MANIFEST.tmp || { echo "handoff: FAIL could not write the manifest"; exit 1; }; \
	mv $(HANDOFF_DIR)/MANIFEST.tmp $(HANDOFF_DIR)/MANIFEST.txt; \
	echo "handoff: $(HANDOFF_DIR)/MANIFEST.txt, commit $$commit$${changes:+ with local changes}"

# Each check of the hand-off on bad inputs, each of which must fail. Point
# the inputs at copies to test without the final databases. The top's
# abstract and SS model are written afresh beside the bad inputs.
HANDOFF_BAD_DIR ?= build/handoff_bad
HANDOFF_BAD_DB ?= $(RRB_PORT_DIR)/final.odb
HANDOFF_BAD_SPEF ?= $(RRB_PORT_DIR)/final.spef
HANDOFF_BAD_DEF ?= $(RRB_PORT_DIR)/final.def
HANDOFF_BAD_LEF = $(HANDOFF_BAD_DIR)/lef_good
HANDOFF_BAD_MODEL = $(HANDOFF_BAD_DIR)/views_good

handoff-sdc-bad: $(HANDOFF_BAD_DB) $(HANDOFF_BAD_SPEF) $(RRB_PORT_LIBS) $(HANDOFF_ICG_LIBS)
	@KIT_LIB_DIR=$(RRB_PORT_DIR)/lib HANDOFF_ICG_LIB_DIR=$(HANDOFF_ICG_LIB_DIR) HANDOFF_DB=$(HANDOFF_BAD_DB) HANDOFF_SPEF=$(HANDOFF_BAD_SPEF) \
	  tests/handoff/sdc_bad.sh $(HANDOFF_BAD_DIR)/sdc

handoff-pins-bad: $(HANDOFF_BAD_DEF)
	@tests/handoff/pins_bad.sh $< $(HANDOFF_BAD_DIR)/pins

handoff-lef-bad: $(ETROG_RRB_DIR)/final.odb $(ETROG_RRB_DIR)/final.def $(ETROG_RRB_PORT_LEF)
	@$(call handoff_top,$(HANDOFF_BAD_LEF)/abstract.log,flow/etrog_rrb/abstract.tcl,TOP_VIEWS=$(HANDOFF_BAD_LEF) TOP_WORK=$(HANDOFF_BAD_LEF))
	@KIT_LIB_DIR=$(RRB_PORT_DIR)/lib tests/handoff/lef_bad.sh $(HANDOFF_BAD_LEF)/etrog_rrb.lef \
	  $(ETROG_RRB_DIR)/final.def $(ETROG_RRB_PORT_LEF) $(HANDOFF_BAD_DIR)/lef

handoff-views-bad: $(ETROG_RRB_DIR)/final.odb $(ETROG_RRB_DIR)/final.spef $(ETROG_RRB_PORT_LIBS) $(RRB_PORT_LIBS)
	@$(call handoff_top,$(HANDOFF_BAD_MODEL)/views_SS.log,flow/etrog_rrb/views.tcl,TOP_VIEWS=$(HANDOFF_BAD_MODEL) VIEW_CORNER=SS)
	@KIT_LIB_DIR=$(RRB_PORT_DIR)/lib TOP_BUILD=$(ETROG_RRB_DIR) TOP_PORT_VIEWS=$(ETROG_RRB_VIEWS) \
	  tests/handoff/views_bad.sh $(HANDOFF_BAD_MODEL)/etrog_rrb_SS.lib $(HANDOFF_BAD_DIR)/views

handoff-bad-inputs: handoff-sdc-bad handoff-pins-bad handoff-lef-bad handoff-views-bad
	@echo "handoff-bad-inputs: every hand-off check failed on its bad inputs"
