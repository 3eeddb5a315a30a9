# Flat timing and cell shares

OWN_DIR ?= build/own
OWN_KIT_LIB_DIR ?= build/rrb_port/lib
OWN_PORT_NETLIST ?= build/rrb_port/final.v
OWN_PORT_SPEF ?= build/rrb_port/final.spef
OWN_PORT_DB ?= build/rrb_port/final.odb
OWN_TOP_FINAL_NETLIST ?= build/etrog_rrb/final.v
OWN_TOP_DB ?= build/etrog_rrb/final.odb
OWN_TOP_SPEF ?= build/etrog_rrb/final.spef
OWN_SESSIONS ?= func_SS func_FF shift_SS shift_FF
OWN_PORT_VIEWS ?= build/rrb_port/views
OWN_RUN ?= r16

# Without a final netlist of the top, one is written from OWN_TOP_DB
OWN_TOP_NETLIST := $(if $(wildcard $(OWN_TOP_FINAL_NETLIST)),$(OWN_TOP_FINAL_NETLIST),$(OWN_DIR)/etrog_rrb.v)

# A missing flow output fails the check rather than starting the flow, so no
# flow output is named as a prerequisite

# One flat timing session on four threads: mode, corner, output folder and
# more environment. Progress and every FAIL on the terminal, all in its log.
own_flat_timing = set -o pipefail && mkdir -p $(3) && \
	KIT_LIB_DIR=$(OWN_KIT_LIB_DIR) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) \
	FLAT_PORT_NETLIST=$(OWN_PORT_NETLIST) FLAT_PORT_SPEF=$(OWN_PORT_SPEF) \
	FLAT_TOP_NETLIST=$(OWN_TOP_NETLIST) FLAT_TOP_SPEF=$(OWN_TOP_SPEF) $(4) \
	sta -no_init -no_splash -threads 4 -exit signoff/flat_timing.tcl 2>&1 \
	| tee $(3)/flat_timing_$(1)_$(2).log | { grep --line-buffered -E '^(flat_timing: |PASS |FAIL |Error)' \
	| grep --line-buffered -v -E '^PASS (boundary|budget) ' || true; }

# Path classes of one level alone on four threads, func mode: level, corner,
# output folder and more environment
own_path_classes = set -o pipefail && mkdir -p $(3) && \
	KIT_LIB_DIR=$(OWN_KIT_LIB_DIR) CLASSES_LEVEL=$(1) CLASSES_CORNER=$(2) CLASSES_OUT=$(3) \
	CLASSES_DB=$(if $(filter rrb_port,$(1)),$(OWN_PORT_DB),$(OWN_TOP_DB)) \
	CLASSES_SPEF=$(if $(filter rrb_port,$(1)),$(OWN_PORT_SPEF),$(OWN_TOP_SPEF)) CLASSES_VIEWS=$(OWN_PORT_VIEWS) $(4) \
	openroad -no_init -threads 4 -exit scripts/path_classes.tcl 2>&1 | tee $(3)/path_classes_$(1)_$(2).log \
	| { grep --line-buffered -E '^(path_classes: |PASS |FAIL |\[ERROR|Error)' || true; }

# Cell shares of the levels given as LEVEL=DATABASE, output folder
own_cell_shares = set -o pipefail && mkdir -p $(2) && \
	CELL_SHARES_LEVELS="$(1)" CELL_SHARES_OUT=$(2) \
	openroad -no_init -threads 4 -exit signoff/cell_shares.tcl 2>&1 | tee $(2)/cell_shares.log \
	| { grep --line-buffered -E '^(cell_shares: |PASS |FAIL |\[ERROR|Error)' || true; }

.PHONY: flat-timing cell-shares own-checks own-top-netlist path-classes budget-table
.PHONY: own-bad-inputs own-bad-flat-timing own-bad-cell-shares own-bad-flat-budgets own-bad-path-classes
.PHONY: own-bad-budget-table

# Write the top's netlist from its database when the flow has written none
own-top-netlist:
	@mkdir -p $(OWN_DIR)
	@if [ "$(OWN_TOP_NETLIST)" = "$(OWN_TOP_FINAL_NETLIST)" ]; then \
	  echo "own: top netlist $(OWN_TOP_NETLIST)"; \
	elif [ -f $(OWN_TOP_DB) ]; then \
	  echo "own: no $(OWN_TOP_FINAL_NETLIST), writing $(OWN_TOP_NETLIST) from $(OWN_TOP_DB)"; \
	  printf 'read_db %s\nwrite_verilog %s\n' $(OWN_TOP_DB) $(OWN_TOP_NETLIST) > $(OWN_DIR)/write_top_netlist.tcl; \
	  openroad -no_init -threads 4 -exit $(OWN_DIR)/write_top_netlist.tcl > $(OWN_DIR)/write_top_netlist.log 2>&1 \
	    || { tail -n 5 $(OWN_DIR)/write_top_netlist.log; exit 1; }; \
	else \
	  echo "own: FAIL no top netlist $(OWN_TOP_FINAL_NETLIST) and no database $(OWN_TOP_DB)"; exit 1; \
	fi

# Every mode at SS and FF, each session run even when one before it fails,
# with status set to 1 on any failure
own_flat_timing_all = for session in $(OWN_SESSIONS); do \
	  $(call own_flat_timing,$${session%_*},$${session#*_},$(OWN_DIR)) || status=1; \
	done; \
	echo "flat-timing: $$(cat $(foreach session,$(OWN_SESSIONS),$(OWN_DIR)/flat_timing_$(session).txt) 2>/dev/null \
	  | grep -c '^FAIL') FAIL in $(words $(OWN_SESSIONS)) sessions, results in $(OWN_DIR)/flat_timing_*.txt"

flat-timing: own-top-netlist $(RRB_PORT_LIBS)
	@status=0; $(own_flat_timing_all); exit $$status

cell-shares:
	@$(call own_cell_shares,rrb_port=$(OWN_PORT_DB) etrog_rrb=$(OWN_TOP_DB),$(OWN_DIR))

# Worst setup at SS and hold at FF of each path class, each level alone
path-classes:
	@status=0; $(foreach level,rrb_port etrog_rrb,$(foreach corner,SS FF,\
	  $(call own_path_classes,$(level),$(corner),$(OWN_DIR)) || status=1;)) exit $$status

# Write the flat timing's budget table of the eight placements into the
# budgets guide
budget-table:
	python3 scripts/budget_table.py --dir $(OWN_DIR) --run $(OWN_RUN) --update doc/budgets.rst

own-checks: own-top-netlist $(RRB_PORT_LIBS)
	@status=0; $(own_flat_timing_all); \
	$(call own_cell_shares,rrb_port=$(OWN_PORT_DB) etrog_rrb=$(OWN_TOP_DB),$(OWN_DIR)) || status=1; \
	exit $$status

# Each bad input must fail its check on the line that it breaks
own-bad-inputs: own-bad-flat-timing own-bad-cell-shares own-bad-flat-budgets own-bad-path-classes \
	own-bad-budget-table
	@echo "own-bad-inputs: each check failed on its bad input"

OWN_BAD_SPEF := $(OWN_DIR)/bad_flat_timing/rrb_port_other_build.spef

# Give u_port3 a SPEF of another build of rrb_port: its read must fail, and
# the other partitions' reads must not
own-bad-flat-timing: own-top-netlist $(RRB_PORT_LIBS)
	@rm -rf $(OWN_DIR)/bad_flat_timing && mkdir -p $(OWN_DIR)/bad_flat_timing
	@echo "own-bad-inputs: flat timing with u_port3 on the SPEF of another rrb_port build"
	@python3 tests/cases/spef_other_build.py $(OWN_PORT_SPEF) $(OWN_BAD_SPEF)
	@if $(call own_flat_timing,func,SS,$(OWN_DIR)/bad_flat_timing,FLAT_SPEF_OVERRIDES=u_port3=$(OWN_BAD_SPEF)) \
	  > /dev/null; then \
	  echo "own-bad-inputs: flat_timing.tcl passed the other build's SPEF"; exit 1; fi
	@grep '^FAIL parasitics u_port3:' $(OWN_DIR)/bad_flat_timing/flat_timing_func_SS.txt \
	  || { echo "own-bad-inputs: the SPEF of u_port3 did not fail"; exit 1; }
	@! grep '^FAIL parasitics u_port[0-24-7]:' $(OWN_DIR)/bad_flat_timing/flat_timing_func_SS.txt \
	  || { echo "own-bad-inputs: a partition with its own SPEF failed too"; exit 1; }

OWN_BAD_BUDGETS := $(OWN_DIR)/bad_flat_budgets

# Cut the paths through the replay pins of u_port3 and to the link output,
# and leave the top 100 ps of the frame-bus budget: the group of u_port3
# without a path, the link output class and the frame bus of u_port0 must
# fail, and the replay pins of the other partitions must not
own-bad-flat-budgets: own-top-netlist $(RRB_PORT_LIBS)
	@rm -rf $(OWN_BAD_BUDGETS) && mkdir -p $(OWN_BAD_BUDGETS)
	@echo "own-bad-inputs: flat timing without paths through u_port3/rp_* or to lk_*, frame-bus budget 100 ps"
	@printf '%s\n' 'set_false_path -through [get_pins u_port3/rp_*]' 'set_false_path -to [get_ports lk_*]' \
	  > $(OWN_BAD_BUDGETS)/cut.sdc
	@sed '/^name = \["fb_\*"/{n;s/0\.650/0.100/}' signoff/rrb_port.toml \
	  > $(OWN_BAD_BUDGETS)/rrb_port.toml
	@grep -A1 '^name = \["fb_\*"' $(OWN_BAD_BUDGETS)/rrb_port.toml | grep -q '0\.100' \
	  || { echo "own-bad-inputs: the frame-bus budget was not changed"; exit 1; }
	@if $(call own_flat_timing,func,SS,$(OWN_BAD_BUDGETS),FLAT_EXTRA_SDC=$(OWN_BAD_BUDGETS)/cut.sdc \
	  FLAT_BUDGETS=$(OWN_BAD_BUDGETS)/rrb_port.toml) > /dev/null; then \
	  echo "own-bad-inputs: flat_timing.tcl passed the cut paths and the short budget"; exit 1; fi
	@grep '^FAIL budget setup u_port3 rp: no timed path' $(OWN_BAD_BUDGETS)/flat_timing_func_SS.txt \
	  || { echo "own-bad-inputs: the replay pins of u_port3 did not fail"; exit 1; }
	@grep '^FAIL budget setup u_port0 fb: .*the top takes more' $(OWN_BAD_BUDGETS)/flat_timing_func_SS.txt \
	  || { echo "own-bad-inputs: the frame bus of u_port0 did not fail its short budget"; exit 1; }
	@grep '^FAIL class link output setup func SS: no timed path' $(OWN_BAD_BUDGETS)/flat_timing_func_SS_classes.txt \
	  || { echo "own-bad-inputs: the link output class did not fail"; exit 1; }
	@grep -q '^func,SS,setup,u_port3,rp,15,0,.*,FAIL,' $(OWN_BAD_BUDGETS)/flat_timing_func_SS_boundary.csv \
	  || { echo "own-bad-inputs: the csv does not hold the failed group"; exit 1; }
	@! grep '^FAIL budget setup u_port[0-24-7] rp:' $(OWN_BAD_BUDGETS)/flat_timing_func_SS.txt \
	  || { echo "own-bad-inputs: the replay pins of another partition failed too"; exit 1; }

# Cut the die-port inputs of rrb_port alone: the die port in class alone
# must fail
own-bad-path-classes:
	@rm -rf $(OWN_DIR)/bad_path_classes && mkdir -p $(OWN_DIR)/bad_path_classes
	@echo "own-bad-inputs: path classes of rrb_port with its die-port inputs cut"
	@echo 'set_false_path -from [get_ports {dp_valid dp_data[*] dp_first dp_last dp_tag[*] dp_die}]' \
	  > $(OWN_DIR)/bad_path_classes/cut.sdc
	@if $(call own_path_classes,rrb_port,SS,$(OWN_DIR)/bad_path_classes,\
	  CLASSES_EXTRA_SDC=$(OWN_DIR)/bad_path_classes/cut.sdc) > /dev/null; then \
	  echo "own-bad-inputs: path_classes.tcl passed a class without paths"; exit 1; fi
	@grep '^FAIL class die port in setup rrb_port func SS: no timed path' \
	  $(OWN_DIR)/bad_path_classes/path_classes_rrb_port_func_SS.txt \
	  || { echo "own-bad-inputs: the die port in class did not fail"; exit 1; }
	@test "$$(grep -c '^FAIL' $(OWN_DIR)/bad_path_classes/path_classes_rrb_port_func_SS.txt)" = 1 \
	  || { echo "own-bad-inputs: another class failed too"; exit 1; }

# Drop u_port5 from the func hold csv of the flat timing in OWN_DIR: the
# table must be written from the whole set and refused without the placement
own-bad-budget-table:
	@rm -rf $(OWN_DIR)/bad_budget_table && mkdir -p $(OWN_DIR)/bad_budget_table
	@echo "own-bad-inputs: budget table with u_port5 missing from the func hold csv"
	@cp $(foreach session,func_SS func_FF shift_SS shift_FF,$(OWN_DIR)/flat_timing_$(session)_boundary.csv) \
	  $(OWN_DIR)/bad_budget_table/
	@python3 scripts/budget_table.py --dir $(OWN_DIR)/bad_budget_table --run $(OWN_RUN) \
	  > /dev/null 2> $(OWN_DIR)/bad_budget_table/whole_set.log \
	  || { cat $(OWN_DIR)/bad_budget_table/whole_set.log; echo "own-bad-inputs: the budget table failed on the whole set"; exit 1; }
	@grep -v ',u_port5,' $(OWN_DIR)/flat_timing_func_FF_boundary.csv \
	  > $(OWN_DIR)/bad_budget_table/flat_timing_func_FF_boundary.csv
	@if python3 scripts/budget_table.py --dir $(OWN_DIR)/bad_budget_table --run $(OWN_RUN) \
	  2> $(OWN_DIR)/bad_budget_table/budget_table.log > /dev/null; then \
	  echo "own-bad-inputs: budget_table.py passed a set without u_port5"; exit 1; fi
	@grep 'FAIL .*no row for placement u_port5' $(OWN_DIR)/bad_budget_table/budget_table.log \
	  || { echo "own-bad-inputs: the missing placement was not named"; exit 1; }

# Swap rrb_port cells to SLVT until 40% are: the SLVT share alone must fail.
# Add SRAM-input hold buffers to 12% of the area: the hold share alone must fail.
own-bad-cell-shares:
	@rm -rf $(OWN_DIR)/bad_cell_shares && mkdir -p $(OWN_DIR)/bad_cell_shares
	@echo "own-bad-inputs: cell shares of rrb_port with 40% of its cells SLVT"
	@BAD_SOURCE_DB=$(OWN_PORT_DB) BAD_OUTPUT_DB=$(OWN_DIR)/bad_cell_shares/rrb_port.odb \
	  openroad -no_init -threads 4 -exit tests/cases/slvt_heavy_port.tcl > $(OWN_DIR)/bad_cell_shares/make.log 2>&1 \
	  || { tail -n 5 $(OWN_DIR)/bad_cell_shares/make.log; exit 1; }
	@if $(call own_cell_shares,rrb_port=$(OWN_DIR)/bad_cell_shares/rrb_port.odb,$(OWN_DIR)/bad_cell_shares) \
	  > /dev/null; then echo "own-bad-inputs: cell_shares.tcl passed 40% SLVT"; exit 1; fi
	@grep '^FAIL rrb_port SLVT cells:' $(OWN_DIR)/bad_cell_shares/cell_shares.txt \
	  && grep -q '^PASS rrb_port hold buffers:' $(OWN_DIR)/bad_cell_shares/cell_shares.txt \
	  || { echo "own-bad-inputs: expected the SLVT share alone to fail"; exit 1; }
	@rm -rf $(OWN_DIR)/bad_sram_hold && mkdir -p $(OWN_DIR)/bad_sram_hold
	@echo "own-bad-inputs: cell shares of rrb_port with SRAM-input hold buffers at 12% of its cell area"
	@BAD_SOURCE_DB=$(OWN_PORT_DB) BAD_OUTPUT_DB=$(OWN_DIR)/bad_sram_hold/rrb_port.odb \
	  openroad -no_init -threads 4 -exit tests/cases/sram_hold_heavy_port.tcl > $(OWN_DIR)/bad_sram_hold/make.log 2>&1 \
	  || { tail -n 5 $(OWN_DIR)/bad_sram_hold/make.log; exit 1; }
	@if $(call own_cell_shares,rrb_port=$(OWN_DIR)/bad_sram_hold/rrb_port.odb,$(OWN_DIR)/bad_sram_hold) \
	  > /dev/null; then echo "own-bad-inputs: cell_shares.tcl passed SRAM-input hold buffers at 12%"; exit 1; fi
	@grep '^FAIL rrb_port hold buffers:' $(OWN_DIR)/bad_sram_hold/cell_shares.txt \
	  && grep -q '^PASS rrb_port SLVT cells:' $(OWN_DIR)/bad_sram_hold/cell_shares.txt \
	  || { echo "own-bad-inputs: expected the hold-buffer share alone to fail"; exit 1; }

# Bump feed points: the generator must stop on a DEF without M9 straps, on a
# bump with none of its own net's straps under it and on a missing DEF
.PHONY: bump-sources-bad
bump-sources-bad:
	@echo "bump-sources-bad: scripts/bump_sources.py on small clean and bad DEFs"
	python3 -m pytest -v -s tests/test_bump_sources.py
