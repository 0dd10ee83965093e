# Back end of the layout

BACKEND_COMMON = $(FLOW_COMMON) flow/backend.tcl $(PNR_WIRE_HOOK)
export FLOW_WIRE_HOOK = $(PNR_WIRE_HOOK)
GDS_DIR = $(BUILD)/gds
HANDOFF_DIR = $(BUILD)/handoff
FINAL = $(LAYOUT_DIR)/10_final.odb

.PHONY: cts groute droute eco final gds layout handoff clock-report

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
droute: $(LAYOUT_DIR)/9_droute.odb

$(STAMP_DIR)/droute.hash: flow/droute.tcl $(BACKEND_COMMON) $(CONSTRAINTS) $(LAYOUT_DIR)/8_groute.odb FORCE
	$(hash_stamp)
$(LAYOUT_DIR)/9_droute.odb: $(STAMP_DIR)/droute.hash
	$(call layout_stage,droute)
	@grep -h "^droute:\|^timing" $(LAYOUT_DIR)/droute.log

# Timing ECO on the routed block
eco: $(LAYOUT_DIR)/9_eco.odb

$(STAMP_DIR)/eco.hash: flow/eco.tcl $(BACKEND_COMMON) $(CONSTRAINTS) $(LAYOUT_DIR)/9_droute.odb FORCE
	$(hash_stamp)
$(LAYOUT_DIR)/9_eco.odb: $(STAMP_DIR)/eco.hash
	$(call layout_stage,eco)
	@grep -h "^eco:\|^timing" $(LAYOUT_DIR)/eco.log

# Fill, final layout, netlist and constraints
final: $(FINAL)

$(STAMP_DIR)/finish.hash: flow/finish.tcl $(BACKEND_COMMON) $(CONSTRAINTS) $(LAYOUT_DIR)/9_eco.odb FORCE
	$(hash_stamp)
$(FINAL): $(STAMP_DIR)/finish.hash
	$(call layout_stage,finish)
	@grep -h "^final:" $(LAYOUT_DIR)/finish.log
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
# Every corner's Liberty comes from a session of its own, and so does each mode's SDC.
HANDOFF_VIEWS = slow typ fast abstract func shift mbist

handoff: $(HANDOFF_DIR)/$(TOP).lef $(GDS_DIR)/$(TOP).gds

$(STAMP_DIR)/handoff.hash: flow/handoff.tcl $(BACKEND_COMMON) $(CONSTRAINTS) $(FINAL) FORCE
	$(hash_stamp)
$(HANDOFF_DIR)/$(TOP).lef: $(STAMP_DIR)/handoff.hash
	@mkdir -p $(HANDOFF_DIR)
	@for view in $(HANDOFF_VIEWS); do \
		echo "handoff: $$view"; \
		FLOW_VIEW=$$view FLOW_HANDOFF=$(HANDOFF_DIR) FLOW_DIR=$(LAYOUT_DIR) FLOW_SDC=$(FLOW_SDC) THREADS=$(THREADS) \
			FLOW_SETTINGS=$(FLOW_SETTINGS) $(PNR) flow/handoff.tcl > $(HANDOFF_DIR)/$$view.log 2>&1 \
			|| { tail -n 20 $(HANDOFF_DIR)/$$view.log; echo "handoff: $$view failed"; exit 1; }; \
	done
	@ls $(HANDOFF_DIR)

# Clock arrivals at one checkpoint
CLOCK_STAGE ?= 10_final

clock-report: $(LAYOUT_DIR)/$(CLOCK_STAGE).odb
	@FLOW_STAGE=$(CLOCK_STAGE) FLOW_DIR=$(LAYOUT_DIR) FLOW_SDC=$(FLOW_SDC) THREADS=$(THREADS) FLOW_SETTINGS=$(FLOW_SETTINGS) \
		$(PNR) flow/clock_report.tcl > $(LAYOUT_DIR)/clock_report.log 2>&1 \
		|| { tail -n 20 $(LAYOUT_DIR)/clock_report.log; exit 1; }
	@cat $(LAYOUT_DIR)/clock_$(CLOCK_STAGE).rpt
