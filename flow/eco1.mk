# Functional ECO 1: LIST_INFO on the routed release 1.0 database

ECO1_DIR = $(BUILD)/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_SYNTH_DIR = $(ECO1_DIR)/synth
ECO1_SYNTH = $(ECO1_SYNTH_DIR)/$(TOP).v
ECO1_LAYOUT = $(ECO1_DIR)/layout
ECO1_FINAL = $(ECO1_LAYOUT)/10_final.odb
ECO1_GDS_DIR = $(ECO1_DIR)/gds
ECO1_PATCHES = $(sort $(wildcard eco/*.patch))
ECO1_COPIED = rtl model tb tests constraints
ECO1_RTL = $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_CONFIG = signoff/saluda_eco1.toml
ECO1_SIGNOFF = signoff run $(ECO1_CONFIG)
ECO1_SIGNOFF_OUT = $(BUILD)/signoff/saluda_eco1

.PHONY: eco1-src eco1-synth eco1 eco1-gds eco1-signoff eco1-own-checks ci-eco1

# Patched copy of the sources
# The patches apply to a copy, so that rtl/, model/ and tb/ stay those of release 1.0. The model's
# cases are generated again in the copy, since the patched model writes the register's figures too.
eco1-src: $(ECO1_SRC)/.done

$(STAMP_DIR)/eco1_src.hash: STAMP_TEXT = $(ECO1_PATCHES)
$(STAMP_DIR)/eco1_src.hash: $(ECO1_PATCHES) $(shell find $(ECO1_COPIED) -type f 2>/dev/null | sort) FORCE
	$(hash_stamp)

$(ECO1_SRC)/.done: $(STAMP_DIR)/eco1_src.hash
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
		echo "eco1: applying $$patch"; \
		patch -s -p1 -d $(ECO1_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@echo "eco1: cases from the patched model"
	@cd $(ECO1_SRC) && python3 model/gen_cases.py > gen_cases.log 2>&1 || { tail -n 20 gen_cases.log; exit 1; }
	@touch $@

# Synthesis of the patched copy, with the block's own script and constraints
eco1-synth: $(ECO1_SYNTH)

$(ECO1_SYNTH): $(ECO1_SRC)/.done tools/synth.tcl tools/tools.mk $(CONSTRAINTS)
	@mkdir -p $(ECO1_SYNTH_DIR)
	@echo "eco1: synthesis of the patched copy"
	@printf '%s\n' $(ECO1_RTL) > $(ECO1_SYNTH_DIR)/files.txt
	@$(SYNTH) -top $(TOP) -files $(ECO1_SYNTH_DIR)/files.txt -sdc $(FLOW_SDC) -out $(ECO1_SYNTH_DIR) -threads $(THREADS) \
		> $(ECO1_SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(ECO1_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "^cells\|^area\|worst slack" $(ECO1_SYNTH_DIR)/results.txt

# Functional patch: the cones of the new registers, and gates that widen the frozen read-back cones
# of the changed ones (flow/eco1_merge.py says why that is the same function)
# Only registers of the modules that the RTL patch changes are compared by the boundaries they read;
# elsewhere a register is taken only where it reads a new one.
ECO1_SCOPE = u_config_regs.* u_tap_link.*
ECO1_PATCH = $(ECO1_LAYOUT)/eco1_patch.txt
CELL_LEFS = $(call kit_view,sg13g2_stdcell,lef,sg13g2_stdcell.lef) \
	$(foreach master,$(SRAM_MASTERS),$(call kit_view,sg13g2_sram,lef,$(master).lef))

$(ECO1_PATCH): flow/eco_patch.py flow/eco1_merge.py $(SYNTH_NETLIST) $(ECO1_SYNTH)
	@mkdir -p $(ECO1_LAYOUT)
	@python3 flow/eco_patch.py --old $(SYNTH_NETLIST) --new $(ECO1_SYNTH) $(addprefix --lef ,$(CELL_LEFS)) \
		$(addprefix --scope ,$(ECO1_SCOPE)) --merge flow/eco1_merge.py --out $@ > $(ECO1_LAYOUT)/eco_patch.log 2>&1 \
		|| { cat $(ECO1_LAYOUT)/eco_patch.log; exit 1; }
	@grep "written" $(ECO1_LAYOUT)/eco_patch.log

# The ECO on the routed, timing-ECO'd database of release 1.0
eco1: $(ECO1_FINAL)

$(STAMP_DIR)/eco1.hash: flow/eco1.tcl flow/eco1_route.tcl flow/eco_splice.py flow/timing_setup.tcl $(BACKEND_COMMON) $(CONSTRAINTS) $(FINAL) $(ECO1_PATCH) FORCE
	$(hash_stamp)
$(ECO1_FINAL): $(STAMP_DIR)/eco1.hash
	@mkdir -p $(ECO1_LAYOUT)
	@echo "layout: eco1"
	@FLOW_DIR=$(ECO1_LAYOUT) FLOW_START_DIR=$(LAYOUT_DIR) FLOW_NETLIST=$(ECO1_SYNTH) FLOW_SDC=$(FLOW_SDC) \
		THREADS=$(THREADS) FLOW_SETTINGS=$(FLOW_SETTINGS) FLOW_PNR="$(PNR)" $(PNR) flow/eco1.tcl > $(ECO1_LAYOUT)/eco1.log 2>&1 \
		|| { tail -n 30 $(ECO1_LAYOUT)/eco1.log; echo "layout: eco1 failed, see $(ECO1_LAYOUT)/eco1.log"; exit 1; }
	@grep -h "^eco1:\|^timing" $(ECO1_LAYOUT)/eco1.log

# Exceptions of the frozen check
# The configuration lists the new flops and the removed cells of the ECO stage; make eco1-except
# writes them there from the stage's run, and the check fails when a run removes other cells.
.PHONY: eco1-except eco1-except-check

eco1-except: $(ECO1_FINAL)
	@python3 flow/eco1_except.py --config $(ECO1_CONFIG) --patch $(ECO1_PATCH) --removed $(ECO1_LAYOUT)/eco1_removed.txt

eco1-except-check: $(ECO1_FINAL)
	@python3 flow/eco1_except.py --config $(ECO1_CONFIG) --patch $(ECO1_PATCH) --removed $(ECO1_LAYOUT)/eco1_removed.txt --check

# GDS of the ECO
eco1-gds: $(ECO1_GDS_DIR)/$(TOP).gds

$(ECO1_GDS_DIR)/$(TOP).gds: flow/gds.py flow/gds_layers.map $(ECO1_FINAL)
	@mkdir -p $(ECO1_GDS_DIR)
	@python3 flow/gds.py --def $(ECO1_LAYOUT)/10_final.def --map flow/gds_layers.map --top $(TOP) --out $@ \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) > $(ECO1_GDS_DIR)/gds.log 2>&1 \
		|| { cat $(ECO1_GDS_DIR)/gds.log; exit 1; }
	@grep "^gds:" $(ECO1_GDS_DIR)/gds.log

# Picture of the ECO: cells added and removed, and the wires of the nets it rerouted
.PHONY: eco1-picture
ECO1_PICTURE = $(ECO1_LAYOUT)/eco1.png
eco1-picture: $(ECO1_PICTURE)

$(ECO1_PICTURE): flow/eco_picture.py flow/eco_splice.py $(ECO1_FINAL)
	@python3 flow/eco_picture.py --start $(LAYOUT_DIR)/10_final.def --final $(ECO1_LAYOUT)/10_final.def \
		--changed $(ECO1_LAYOUT)/eco1_restore_touched.txt \
		$(addprefix --lef ,$(foreach master,$(SRAM_MASTERS),$(call kit_view,sg13g2_sram,lef,$(master).lef))) --out $@

# Sources, bench and mutants of the ECO's configuration, for CI
ci-eco1: eco1-src
	@$(ECO1_SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff_ci_eco1

# Hand-off views of release 1.1, from the ECO's layout
handoff: $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).gds

$(STAMP_DIR)/handoff.hash: flow/handoff.tcl flow/timing_setup.tcl $(BACKEND_COMMON) $(CONSTRAINTS) $(ECO1_FINAL) FORCE
	$(hash_stamp)
$(HANDOFF_DIR)/$(TOP).lef: $(STAMP_DIR)/handoff.hash
	$(call write_handoff,$(ECO1_LAYOUT),$(HANDOFF_DIR))

$(HANDOFF_DIR)/$(TOP).gds: $(ECO1_GDS_DIR)/$(TOP).gds
	@mkdir -p $(HANDOFF_DIR)
	@cp $< $@
	@echo "handoff: $@"

# Read-back of release 1.1's views, against the ECO's sign-off run
HANDOFF_CHECK_DIR = $(BUILD)/handoff_check
HANDOFF_SIGNOFF = $(ECO1_SIGNOFF_OUT)/report.json

.PHONY: handoff handoff-check handoff-check-fails

handoff-check: handoff
	@$(call handoff_check,$(HANDOFF_DIR)/$(TOP).lef,$(HANDOFF_CHECK_DIR),$(HANDOFF_DIR),$(ECO1_LAYOUT),$(ECO1_GDS_DIR)/$(TOP).gds,$(HANDOFF_SIGNOFF))

# One path timed in full in the views of both releases, to compare them term by term
# (runs/eco1.rst, Timing by class). PATH_FROM is the launching instance and PATH_TO the endpoint pin.
PATH_FROM ?= u_pursuit_ctrl.g_slice\[1\].u_slice.new_i\[17\]$$_DFF_P_
PATH_TO ?= u_pursuit_ctrl.g_slice\[1\].u_slice.cmp_mag\[15\]$$_DFF_P_/D
PATH_DIR = $(BUILD)/path_compare

.PHONY: path-compare

path-compare: handoff handoff-1.0
	@mkdir -p $(PATH_DIR)
	@for release in 1.0 1.1; do \
		views=$(HANDOFF_DIR); [ $$release = 1.0 ] && views=$(HANDOFF_1_0_DIR); \
		FLOW_DIR=$(PATH_DIR) FLOW_HANDOFF=$$views FLOW_VIEW=slow FLOW_MODE=func FLOW_FROM='$(PATH_FROM)' \
			FLOW_TO='$(PATH_TO)' FLOW_REPORT=$(PATH_DIR)/path_$$release.rpt THREADS=$(THREADS) \
			FLOW_SETTINGS=$(FLOW_SETTINGS) $(PNR) flow/path_compare.tcl > $(PATH_DIR)/path_$$release.log 2>&1 \
			|| { echo "path-compare: release $$release failed, see $(PATH_DIR)/path_$$release.log"; exit 1; }; \
		grep -H "slack" $(PATH_DIR)/path_$$release.rpt || { echo "path-compare: no slack in release $$release"; exit 1; }; \
	done

# The read-back must fail on a copy of the abstract with one pin moved, on one with its size changed,
# and on a copy of the sign-off report with one slack moved by 50 ps
HANDOFF_FAULT_FIGURE = setup_slack_func_slow_1p08V_125C_ns

handoff-check-fails: handoff
	@for fault in pin size; do \
		folder=$(HANDOFF_CHECK_DIR)_$$fault; \
		mkdir -p $$folder; \
		$(HANDOFF_PYTHON) flow/handoff_break.py --fault $$fault $(HANDOFF_DIR)/$(TOP).lef $$folder/$(TOP).lef || exit 1; \
		if { $(call handoff_check,$$folder/$(TOP).lef,$$folder,$(HANDOFF_DIR),$(ECO1_LAYOUT),$(ECO1_GDS_DIR)/$(TOP).gds,$(HANDOFF_SIGNOFF)); } \
			> $$folder/run.log 2>&1; then \
			echo "handoff-check passed the LEF with its $$fault changed"; exit 1; \
		fi; \
		grep "^FAIL" $$folder/run.log; \
		grep -x "HANDOFF FAIL" $$folder/run.log || { echo "handoff-check stopped without a verdict"; exit 1; }; \
		echo "handoff-check failed the LEF with its $$fault changed, as it must"; \
	done
	@folder=$(HANDOFF_CHECK_DIR)_slack; \
	mkdir -p $$folder; \
	$(HANDOFF_PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"][sys.argv[3]] += 0.05; \
		json.dump(report, open(sys.argv[2], "w"), indent=1)' $(HANDOFF_SIGNOFF) $$folder/report.json $(HANDOFF_FAULT_FIGURE) || exit 1; \
	if { $(call handoff_check,$(HANDOFF_DIR)/$(TOP).lef,$$folder,$(HANDOFF_DIR),$(ECO1_LAYOUT),$(ECO1_GDS_DIR)/$(TOP).gds,$$folder/report.json); } \
		> $$folder/run.log 2>&1; then \
		echo "handoff-check passed the sign-off report with $(HANDOFF_FAULT_FIGURE) moved by 50 ps"; exit 1; \
	fi; \
	grep "^FAIL" $$folder/run.log; \
	grep -x "HANDOFF FAIL" $$folder/run.log || { echo "handoff-check stopped without a verdict"; exit 1; }; \
	echo "handoff-check failed the sign-off report with $(HANDOFF_FAULT_FIGURE) moved by 50 ps, as it must"

# Own checks on the ECO's layout
# The bench, its cases and the constraints come from the patched copy. The scripts run the bench from
# the folder of its sources, and the patched bench reads its cases by their path from the project's
# root, so that folder holds a copy of the cases under that path.
ECO1_VERIF = $(ECO1_DIR)/verif
ECO1_CHECK_SRC = $(ECO1_VERIF)/sources

$(ECO1_CHECK_SRC)/.done: $(ECO1_SRC)/.done
	@rm -rf $(ECO1_CHECK_SRC) && mkdir -p $(ECO1_CHECK_SRC)/$(ECO1_SRC)/tests
	@cp -r $(ECO1_SRC)/tb $(ECO1_SRC)/constraints $(ECO1_SRC)/model $(ECO1_CHECK_SRC)/
	@cp -r $(ECO1_SRC)/tests/cases $(ECO1_CHECK_SRC)/$(ECO1_SRC)/tests/
	@touch $@

.PHONY: eco1-scan-check eco1-gate-bist eco1-workload-power eco1-grid-report eco1-clock-report eco1-xprop

eco1-own-checks: eco1-except-check eco1-scan-check eco1-gate-bist eco1-workload-power eco1-grid-report \
	eco1-clock-report eco1-xprop handoff-check

eco1-scan-check: $(ECO1_FINAL)
	@tests/scan/run_scan.sh --netlist $(ECO1_LAYOUT)/$(TOP).v --chains $(ECO1_LAYOUT)/scan_chains.txt \
		--work $(ECO1_VERIF)/scan

eco1-gate-bist: $(ECO1_FINAL) $(ECO1_CHECK_SRC)/.done
	@tests/gate_bist/run_gate_bist.sh --netlist $(ECO1_LAYOUT)/$(TOP).v --sources $(ECO1_CHECK_SRC) \
		--work $(ECO1_VERIF)/gate_bist

eco1-workload-power: $(ECO1_FINAL) $(ECO1_CHECK_SRC)/.done
	@power/run_power.sh --netlist $(ECO1_LAYOUT)/$(TOP).v --def $(ECO1_LAYOUT)/10_final.def --sources $(ECO1_CHECK_SRC) \
		--work $(ECO1_VERIF)/power

eco1-grid-report: eco1-workload-power
	@python3 power/grid_report.py $(ECO1_SIGNOFF_OUT)/ir --def $(ECO1_LAYOUT)/10_final.def \
		--signoff-report $(ECO1_SIGNOFF_OUT)/report.json --power $(ECO1_VERIF)/power/power.json --out $(ECO1_VERIF)/grid

eco1-clock-report: $(ECO1_FINAL)
	@FLOW_STAGE=10_final FLOW_DIR=$(ECO1_LAYOUT) FLOW_SDC=$(FLOW_SDC) THREADS=$(THREADS) FLOW_SETTINGS=$(FLOW_SETTINGS) \
		$(PNR) flow/clock_report.tcl > $(ECO1_LAYOUT)/clock_report.log 2>&1 \
		|| { tail -n 20 $(ECO1_LAYOUT)/clock_report.log; exit 1; }
	@cat $(ECO1_LAYOUT)/clock_10_final.rpt

eco1-xprop: $(ECO1_SYNTH)
	@tests/xprop/run_xprop.sh --netlist $(ECO1_SYNTH) --work $(ECO1_VERIF)/xprop
