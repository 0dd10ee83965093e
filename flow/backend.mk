# Back end of the layout

BACKEND_COMMON = $(FLOW_COMMON) flow/backend.tcl flow/timing_setup.tcl $(PNR_WIRE_HOOK) $(PNR_REPAIR_HOOK) $(PNR_CLOCK_HOOK)
export FLOW_WIRE_HOOK = $(PNR_WIRE_HOOK)
export FLOW_REPAIR_HOOK = $(PNR_REPAIR_HOOK)
export FLOW_CLOCK_HOOK = $(PNR_CLOCK_HOOK)
GDS_DIR = $(LEVEL_DIR)/gds
HANDOFF_DIR = $(LEVEL_DIR)/handoff
FINAL = $(LAYOUT_DIR)/10_final.odb

.PHONY: cts groute droute eco final gds layout clock-report cell-report

# Clock tree and timing repair
cts: $(LAYOUT_DIR)/7_cts.odb

$(STAMP_DIR)/cts.hash: flow/cts.tcl $(BACKEND_COMMON) $(CONSTRAINTS) $(LAYOUT_DIR)/6_detail_place.odb FORCE
	$(hash_stamp)
$(LAYOUT_DIR)/7_cts.odb: $(STAMP_DIR)/cts.hash
	$(call layout_stage,cts)
	@grep -h "^cts: SRAM\|^timing" $(LAYOUT_DIR)/cts.log

# Global route and antennas
groute: $(LAYOUT_DIR)/8_groute.odb

$(STAMP_DIR)/groute.hash: flow/groute.tcl $(BACKEND_COMMON) $(CONSTRAINTS) $(LAYOUT_DIR)/7_cts.odb FORCE
	$(hash_stamp)
$(LAYOUT_DIR)/8_groute.odb: $(STAMP_DIR)/groute.hash
	$(call layout_stage,groute)
	@sed -n '/Final congestion report/,/^Total /p' $(LAYOUT_DIR)/groute.log
	@grep -h "GRT-9010\|^timing" $(LAYOUT_DIR)/groute.log

# Detailed route
# The routed stages time the extraction that sign-off runs, in the open tool, and the Liberty that
# sign-off reads.
BACKEND_EXTRACT = flow/extract.tcl flow/timing_setup.tcl

droute: $(LAYOUT_DIR)/9_droute.odb

$(STAMP_DIR)/droute.hash: flow/droute.tcl $(BACKEND_EXTRACT) $(BACKEND_COMMON) $(CONSTRAINTS) $(LAYOUT_DIR)/8_groute.odb FORCE
	$(hash_stamp)
$(LAYOUT_DIR)/9_droute.odb: export FLOW_EXTRACT = $(EXTRACT) flow/extract.tcl
$(LAYOUT_DIR)/9_droute.odb: $(STAMP_DIR)/droute.hash
	$(call layout_stage,droute)
	@grep -h "^droute:\|^extract:\|^timing" $(LAYOUT_DIR)/droute.log

# Timing ECO on the routed block
eco: $(LAYOUT_DIR)/9_eco.odb

$(STAMP_DIR)/eco.hash: flow/eco.tcl $(BACKEND_EXTRACT) $(BACKEND_COMMON) $(CONSTRAINTS) $(LAYOUT_DIR)/9_droute.odb FORCE
	$(hash_stamp)
$(LAYOUT_DIR)/9_eco.odb: export FLOW_EXTRACT = $(EXTRACT) flow/extract.tcl
$(LAYOUT_DIR)/9_eco.odb: $(STAMP_DIR)/eco.hash
	$(call layout_stage,eco)
	@grep -h "^eco:\|^recover:\|^extract:\|^timing" $(LAYOUT_DIR)/eco.log

# Fill, final layout, netlist and constraints
final: $(FINAL)

$(STAMP_DIR)/finish.hash: flow/finish.tcl $(BACKEND_EXTRACT) $(BACKEND_COMMON) $(CONSTRAINTS) $(LAYOUT_DIR)/9_eco.odb FORCE
	$(hash_stamp)
$(FINAL): export FLOW_EXTRACT = $(EXTRACT) flow/extract.tcl
$(FINAL): $(STAMP_DIR)/finish.hash
	$(call layout_stage,finish)
	@grep -h "^final:\|^extract:\|^timing" $(LAYOUT_DIR)/finish.log
	@echo "final: $(LAYOUT_DIR)/10_final.def, $(LAYOUT_DIR)/$(TOP).v"

# GDS merge
# Each view is the layout platform's where it has one and the kit's otherwise, as in the settings.
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MASTERS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
kit_view = $(firstword $(wildcard $(PLATFORM_DIR)/$(2)/$(3)) $(KIT_DIR)/$(1)/$(2)/$(3))
GDS_LEFS = $(call kit_view,sg13g2_stdcell,lef,sg13g2_tech.lef) $(call kit_view,sg13g2_stdcell,lef,sg13g2_stdcell.lef) \
	$(foreach master,$(SRAM_MASTERS),$(call kit_view,sg13g2_sram,lef,$(master).lef))
GDS_CELLS = $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(foreach master,$(SRAM_MASTERS),$(call kit_view,sg13g2_sram,gds,$(master).gds))

gds: $(GDS_DIR)/$(TOP).gds
layout: gds

$(GDS_DIR)/$(TOP).gds: flow/gds.py flow/gds_layers.map $(FINAL)
	@mkdir -p $(GDS_DIR)
	@python3 flow/gds.py --def $(LAYOUT_DIR)/10_final.def --map flow/gds_layers.map --top $(TOP) --out $@ \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) > $(GDS_DIR)/gds.log 2>&1 \
		|| { cat $(GDS_DIR)/gds.log; exit 1; }
	@grep "^gds:" $(GDS_DIR)/gds.log

# Hand-off views
# The parasitics view extracts the final DEF as sign-off does, and the other views read its SPEF.
# Every corner's Liberty comes from a session of its own, and so does each mode's SDC. The arguments
# are the layout folder and the hand-off folder.
HANDOFF_VIEWS = slow typ fast abstract func shift mbist

define write_handoff
	@mkdir -p $(2)
	@echo "handoff: parasitics"
	@FLOW_VIEW=parasitics FLOW_HANDOFF=$(2) FLOW_DIR=$(1) THREADS=$(THREADS) FLOW_SETTINGS=$(FLOW_SETTINGS) \
		$(EXTRACT) flow/handoff.tcl > $(2)/parasitics.log 2>&1 \
		|| { tail -n 20 $(2)/parasitics.log; echo "handoff: parasitics failed"; exit 1; }
	@for view in $(HANDOFF_VIEWS); do \
		echo "handoff: $$view"; \
		FLOW_VIEW=$$view FLOW_HANDOFF=$(2) FLOW_DIR=$(1) FLOW_SDC=$(FLOW_SDC) THREADS=$(THREADS) \
			FLOW_SETTINGS=$(FLOW_SETTINGS) $(PNR) flow/handoff.tcl > $(2)/$$view.log 2>&1 \
			|| { tail -n 20 $(2)/$$view.log; echo "handoff: $$view failed"; exit 1; }; \
	done
	@grep -h "^handoff: [0-9]* chains" $(2)/abstract.log
endef

.PHONY: handoff

handoff: $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).gds

$(STAMP_DIR)/handoff.hash: flow/handoff.tcl flow/timing_setup.tcl $(BACKEND_COMMON) $(CONSTRAINTS) $(FINAL) FORCE
	$(hash_stamp)
$(HANDOFF_DIR)/$(TOP).lef: $(STAMP_DIR)/handoff.hash
	$(call write_handoff,$(LAYOUT_DIR),$(HANDOFF_DIR))

$(HANDOFF_DIR)/$(TOP).gds: $(GDS_DIR)/$(TOP).gds
	@mkdir -p $(HANDOFF_DIR)
	@cp $< $@
	@echo "handoff: $@"

# Read-back of the hand-off views
# The layout tool reads the abstract, each corner's Liberty, and the netlist with each corner's SPEF
# and each mode's SDC. The Python part compares the abstract with the final DEF and the timing with
# a sign-off run's, opens the GDS and gives the verdict. The arguments are the abstract to read, the
# folder of the read-back, the hand-off folder, the layout folder, the GDS and the sign-off report.
HANDOFF_SESSIONS = abstract slow typ fast
HANDOFF_PYTHON = $(or $(PYTHON_EXE),python3)

define handoff_check
	mkdir -p $(2); \
	rm -f $(2)/lef_shapes.txt $(2)/liberty_*.txt $(2)/timing_*.rpt $(2)/handoff_check.rpt; \
	for session in $(HANDOFF_SESSIONS); do \
		echo "handoff-check: $$session"; \
		FLOW_VIEW=$$session FLOW_HANDOFF=$(3) FLOW_HANDOFF_LEF=$(1) FLOW_CHECK=$(2) FLOW_DIR=$(4) \
			FLOW_SETTINGS=$(FLOW_SETTINGS) $(PNR) flow/handoff_check.tcl > $(2)/$$session.log 2>&1; \
		echo $$? > $(2)/$$session.status; \
	done; \
	$(HANDOFF_PYTHON) flow/handoff_check.py --handoff $(3) --lef $(1) --check $(2) \
		--def $(4)/10_final.def --gds $(5) --chains $(4)/scan_chains.txt --top $(TOP) \
		--sessions $(HANDOFF_SESSIONS) --signoff $(6) --report $(2)/handoff_check.rpt
endef

# Read-back of the views against the sign-off run
HANDOFF_CHECK_DIR = $(LEVEL_DIR)/handoff_check
HANDOFF_SIGNOFF = $(SIGNOFF_OUT)/report.json

.PHONY: handoff-check handoff-check-fails

handoff-check: handoff
	@$(call handoff_check,$(HANDOFF_DIR)/$(TOP).lef,$(HANDOFF_CHECK_DIR),$(HANDOFF_DIR),$(LAYOUT_DIR),$(GDS_DIR)/$(TOP).gds,$(HANDOFF_SIGNOFF))

# The read-back must fail on a copy of the abstract with one pin moved, on one with its size changed,
# and on a copy of the sign-off report with one slack moved by 50 ps
HANDOFF_FAULT_FIGURE = setup_slack_func_slow_1p08V_125C_ns

handoff-check-fails: handoff
	@for fault in pin size; do \
		folder=$(HANDOFF_CHECK_DIR)_$$fault; \
		mkdir -p $$folder; \
		$(HANDOFF_PYTHON) flow/handoff_break.py --fault $$fault $(HANDOFF_DIR)/$(TOP).lef $$folder/$(TOP).lef || exit 1; \
		if { $(call handoff_check,$$folder/$(TOP).lef,$$folder,$(HANDOFF_DIR),$(LAYOUT_DIR),$(GDS_DIR)/$(TOP).gds,$(HANDOFF_SIGNOFF)); } \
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
	if { $(call handoff_check,$(HANDOFF_DIR)/$(TOP).lef,$$folder,$(HANDOFF_DIR),$(LAYOUT_DIR),$(GDS_DIR)/$(TOP).gds,$$folder/report.json); } \
		> $$folder/run.log 2>&1; then \
		echo "handoff-check passed the sign-off report with $(HANDOFF_FAULT_FIGURE) moved by 50 ps"; exit 1; \
	fi; \
	grep "^FAIL" $$folder/run.log; \
	grep -x "HANDOFF FAIL" $$folder/run.log || { echo "handoff-check stopped without a verdict"; exit 1; }; \
	echo "handoff-check failed the sign-off report with $(HANDOFF_FAULT_FIGURE) moved by 50 ps, as it must"

# Clock arrivals at one checkpoint
CLOCK_STAGE ?= 10_final

clock-report: $(LAYOUT_DIR)/$(CLOCK_STAGE).odb
	@FLOW_STAGE=$(CLOCK_STAGE) FLOW_DIR=$(LAYOUT_DIR) FLOW_SDC=$(FLOW_SDC) THREADS=$(THREADS) FLOW_SETTINGS=$(FLOW_SETTINGS) \
		$(PNR) flow/clock_report.tcl > $(LAYOUT_DIR)/clock_report.log 2>&1 \
		|| { tail -n 20 $(LAYOUT_DIR)/clock_report.log; exit 1; }
	@cat $(LAYOUT_DIR)/clock_$(CLOCK_STAGE).rpt

# Cells by origin at every checkpoint
cell-report: $(FINAL)
	@FLOW_DIR=$(LAYOUT_DIR) FLOW_REPORT=$(LAYOUT_DIR)/cell_report.rpt FLOW_SETTINGS=$(FLOW_SETTINGS) \
		$(PNR) flow/cell_report.tcl > $(LAYOUT_DIR)/cell_report.log 2>&1 \
		|| { grep -h "^CELLS\|^Error" $(LAYOUT_DIR)/cell_report.log; exit 1; }
	@cat $(LAYOUT_DIR)/cell_report.rpt
	@grep -h "^CELLS" $(LAYOUT_DIR)/cell_report.log
