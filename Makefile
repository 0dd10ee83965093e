# Saluda-SCE build

TOP = saluda
THREADS = 8
BUILD ?= build
include tools/tools.mk

# Level
# Both outlines share the sources, the synthesized netlist and the stages. The compact outline adds its
# own settings (outline, tiers, pins and taps) and builds in a folder of its own.
LEVEL ?= saluda
LEVELS = saluda saluda_compact
ifeq ($(LEVEL),saluda)
LEVEL_DIR = $(BUILD)
LEVEL_SETTINGS =
PIN_LIST = flow/pins.txt
else ifeq ($(LEVEL),saluda_compact)
LEVEL_DIR = $(BUILD)/compact
LEVEL_SETTINGS = flow/compact.tcl
PIN_LIST = flow/pins_compact.txt
else
$(error LEVEL must be one of $(LEVELS))
endif
export FLOW_LEVEL_SETTINGS = $(LEVEL_SETTINGS)

SYNTH_DIR = $(BUILD)/synth
SYNTH_STAMP = $(BUILD)/stamps/synth.hash
LAYOUT_DIR = $(LEVEL_DIR)/layout
STAMP_DIR = $(LEVEL_DIR)/stamps
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
FLOW_SDC = constraints/func.sdc
CONSTRAINTS = $(wildcard constraints/*.sdc constraints/*.tcl)
FLOW_COMMON = flow/settings.tcl flow/stage.tcl $(PNR_WIRE_HOOK) $(LEVEL_SETTINGS) $(FLOW_SETTINGS)

# RTL sources, from design.json or else rtl/files.f
ifeq ($(origin RTL_FILES),undefined)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null \
	|| grep -v '^\s*\(#\|//\|$$\)' rtl/files.f 2>/dev/null)
endif

.PHONY: all synth floorplan place dplace congestion picture floorplan-picture ci-flow ci-checks ci-checks-fails check-floorplan \
	check-floorplan-fails equiv clean FORCE
.DELETE_ON_ERROR:

all: dplace

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, so a stage redoes on content, not on dates.
# Each make writes its own scratch copy, since both levels' makes check the synthesis stamp at once.
define hash_stamp
	@mkdir -p $(@D)
	@{ cat $(filter-out FORCE,$^); echo '$(STAMP_TEXT)'; } | sha256sum > $@.$$PPID
	@if cmp -s $@.$$PPID $@; then rm -f $@.$$PPID; else mv -f $@.$$PPID $@; echo "$(@F): inputs changed"; fi
endef

# Run one layout stage
define layout_stage
	@mkdir -p $(LAYOUT_DIR)
	@echo "layout: $(1)"
	@FLOW_DIR=$(LAYOUT_DIR) FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(FLOW_SDC) THREADS=$(THREADS) \
		FLOW_SETTINGS=$(FLOW_SETTINGS) $(PNR) flow/$(1).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 \
		|| { tail -n 30 $(LAYOUT_DIR)/$(1).log; echo "layout: $(1) failed, see $(LAYOUT_DIR)/$(1).log"; exit 1; }
endef

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_STAMP): STAMP_TEXT = $(RTL_FILES)
$(SYNTH_STAMP): $(RTL_FILES) tools/synth.tcl tools/tools.mk $(CONSTRAINTS) FORCE
	$(hash_stamp)

$(SYNTH_NETLIST): $(SYNTH_STAMP)
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis: $(words $(RTL_FILES)) files"
	@printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.txt
	@$(SYNTH) -top $(TOP) -files $(SYNTH_DIR)/files.txt -sdc $(FLOW_SDC) -out $(SYNTH_DIR) -threads $(THREADS) \
		> $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "^cells\|^area\|worst slack" $(SYNTH_DIR)/results.txt

# Floorplan, scan flops and power grid
floorplan: $(LAYOUT_DIR)/3_pdn.odb

$(STAMP_DIR)/floorplan.hash: flow/floorplan.tcl $(PIN_LIST) $(FLOW_COMMON) $(CONSTRAINTS) $(SYNTH_NETLIST) FORCE
	$(hash_stamp)
$(LAYOUT_DIR)/1_floorplan.odb: $(STAMP_DIR)/floorplan.hash
	$(call layout_stage,floorplan)

$(STAMP_DIR)/scan_swap.hash: flow/scan_swap.tcl $(FLOW_COMMON) $(LAYOUT_DIR)/1_floorplan.odb FORCE
	$(hash_stamp)
$(LAYOUT_DIR)/2_scan_swap.odb: $(STAMP_DIR)/scan_swap.hash
	$(call layout_stage,scan_swap)

$(STAMP_DIR)/pdn.hash: flow/pdn.tcl $(FLOW_COMMON) $(LAYOUT_DIR)/2_scan_swap.odb FORCE
	$(hash_stamp)
$(LAYOUT_DIR)/3_pdn.odb: $(STAMP_DIR)/pdn.hash
	$(call layout_stage,pdn)

# Global placement and scan stitching
place: $(LAYOUT_DIR)/5_scan_stitch.odb
$(LAYOUT_DIR)/5_scan_stitch.v: $(LAYOUT_DIR)/5_scan_stitch.odb ;

$(STAMP_DIR)/place.hash: flow/place.tcl flow/port_place.tcl flow/port_query.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(LAYOUT_DIR)/3_pdn.odb FORCE
	$(hash_stamp)
$(LAYOUT_DIR)/4_place.odb: $(STAMP_DIR)/place.hash
	$(call layout_stage,place)

$(STAMP_DIR)/scan_stitch.hash: flow/scan_stitch.tcl $(FLOW_COMMON) $(LAYOUT_DIR)/4_place.odb FORCE
	$(hash_stamp)
$(LAYOUT_DIR)/5_scan_stitch.odb: $(STAMP_DIR)/scan_stitch.hash
	$(call layout_stage,scan_stitch)

# Detailed placement
dplace: $(LAYOUT_DIR)/6_detail_place.odb
$(LAYOUT_DIR)/6_detail_place.v: $(LAYOUT_DIR)/6_detail_place.odb ;

$(STAMP_DIR)/detail_place.hash: flow/detail_place.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(LAYOUT_DIR)/5_scan_stitch.odb FORCE
	$(hash_stamp)
$(LAYOUT_DIR)/6_detail_place.odb: $(STAMP_DIR)/detail_place.hash
	$(call layout_stage,detail_place)

# Congestion after placement, by a trial global route
congestion: $(LAYOUT_DIR)/congestion.rpt

$(STAMP_DIR)/congestion.hash: flow/congestion.tcl $(FLOW_COMMON) $(LAYOUT_DIR)/6_detail_place.odb FORCE
	$(hash_stamp)
$(LAYOUT_DIR)/congestion.rpt: $(STAMP_DIR)/congestion.hash
	$(call layout_stage,congestion)
	@sed -n '/Final congestion report/,/Total wirelength/p' $(LAYOUT_DIR)/congestion.log > $@
	@cat $@

# Picture of the placed layout
picture: $(LAYOUT_DIR)/placed.png

$(LAYOUT_DIR)/placed.png: flow/picture.tcl $(LAYOUT_DIR)/6_detail_place.odb
	@FLOW_DIR=$(LAYOUT_DIR) FLOW_DEF=$(LAYOUT_DIR)/6_detail_place.def FLOW_PICTURE=$@ THREADS=$(THREADS) \
		$(VIEWER) flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/picture.log; exit 1; }
	@echo "picture: $@"

# Checks run by CI
ci-flow: place ci-checks ci-checks-fails check-floorplan check-floorplan-fails pin-check-placed pin-check-fails \
	port-regs-placed port-regs-fails equiv

MODES = func shift mbist

ci-checks: $(LAYOUT_DIR)/5_scan_stitch.odb
	@for mode in $(MODES); do \
		echo "checks: mode $$mode"; \
		FLOW_DIR=$(LAYOUT_DIR) FLOW_SDC=constraints/$$mode.sdc THREADS=$(THREADS) FLOW_SETTINGS=$(FLOW_SETTINGS) \
			$(PNR) flow/ci_checks.tcl > $(LAYOUT_DIR)/ci_checks_$$mode.log 2>&1 \
			|| { grep "^FAIL" $(LAYOUT_DIR)/ci_checks_$$mode.log; tail -n 5 $(LAYOUT_DIR)/ci_checks_$$mode.log; exit 1; }; \
		grep "^PASS" $(LAYOUT_DIR)/ci_checks_$$mode.log; \
	done

# Signal pins against the list of release 1.0's places, on the placed and on the final layout
PINS_BROKEN = $(LEVEL_DIR)/pins_broken

.PHONY: pin-check pin-check-placed pin-check-fails

pin-check-placed: $(LAYOUT_DIR)/5_scan_stitch.odb
	@python3 flow/pins.py --def $(LAYOUT_DIR)/5_scan_stitch.def --check $(PIN_LIST) | tail -n 2

pin-check: $(FINAL)
	@python3 flow/pins.py --def $(LAYOUT_DIR)/10_final.def --check $(PIN_LIST) | tail -n 2

# The check must fail on a copy of the list with one pin moved by a track
pin-check-fails: $(LAYOUT_DIR)/5_scan_stitch.odb
	@mkdir -p $(PINS_BROKEN)
	@awk '$$1 == "rst_n" { $$3 = sprintf("%.3f", $$3 + 0.48) } { print }' $(PIN_LIST) > $(PINS_BROKEN)/pins.txt
	@if python3 flow/pins.py --def $(LAYOUT_DIR)/5_scan_stitch.def --check $(PINS_BROKEN)/pins.txt > $(PINS_BROKEN)/check.log; then \
		echo "pin-check passed a list with rst_n moved"; exit 1; \
	elif grep -q "^pins: rst_n at" $(PINS_BROKEN)/check.log && grep -qx "PINS FAIL" $(PINS_BROKEN)/check.log; then \
		echo "pin-check failed the list with rst_n moved, as it must"; \
	else cat $(PINS_BROKEN)/check.log; echo "pin-check stopped without the expected verdict"; exit 1; fi

# The constraint checks must fail on a copy of the BIST mode's constraints that stops one register's
# clock with no gate
CHECKS_BROKEN = $(LEVEL_DIR)/checks_broken

ci-checks-fails: $(LAYOUT_DIR)/5_scan_stitch.odb
	@rm -rf $(CHECKS_BROKEN) && mkdir -p $(CHECKS_BROKEN)
	@cp constraints/*.sdc constraints/*.tcl $(CHECKS_BROKEN)/
	@echo 'set_case_analysis 0 [get_pins {u_tap_link.list_done$$_DFF_PP0_/CLK}]' >> $(CHECKS_BROKEN)/mbist.sdc
	@if FLOW_DIR=$(LAYOUT_DIR) FLOW_SDC=$(CHECKS_BROKEN)/mbist.sdc THREADS=$(THREADS) FLOW_SETTINGS=$(FLOW_SETTINGS) \
		$(PNR) flow/ci_checks.tcl > $(CHECKS_BROKEN)/check.log 2>&1; then \
		echo "ci-checks passed a register whose clock no gate stops"; exit 1; \
	elif grep -q "list_done.*clock not stopped by a gate" $(CHECKS_BROKEN)/check.log; then \
		echo "ci-checks failed the register whose clock no gate stops, as it must"; \
	else tail -n 5 $(CHECKS_BROKEN)/check.log; echo "ci-checks stopped without the expected verdict"; exit 1; fi

check-floorplan: $(LAYOUT_DIR)/5_scan_stitch.odb
	@FLOW_DIR=$(LAYOUT_DIR) FLOW_CHECK=$(LAYOUT_DIR)/5_scan_stitch.odb FLOW_SDC=$(FLOW_SDC) THREADS=$(THREADS) \
		FLOW_SETTINGS=$(FLOW_SETTINGS) $(PNR) flow/check_floorplan.tcl

# The check must fail on a copy with a macro turned and a keep-out removed
check-floorplan-fails: $(LAYOUT_DIR)/5_scan_stitch.odb
	@FLOW_DIR=$(LAYOUT_DIR) THREADS=$(THREADS) FLOW_SETTINGS=$(FLOW_SETTINGS) \
		$(PNR) flow/break_floorplan.tcl > $(LAYOUT_DIR)/break_floorplan.log 2>&1 \
		|| { tail -n 20 $(LAYOUT_DIR)/break_floorplan.log; exit 1; }
	@if FLOW_DIR=$(LAYOUT_DIR) FLOW_CHECK=$(LAYOUT_DIR)/broken.odb FLOW_SDC=$(FLOW_SDC) THREADS=$(THREADS) \
		FLOW_SETTINGS=$(FLOW_SETTINGS) $(PNR) flow/check_floorplan.tcl > $(LAYOUT_DIR)/broken_check.log 2>&1; then \
		echo "check-floorplan passed a broken floorplan"; exit 1; \
	else grep "^FAIL" $(LAYOUT_DIR)/broken_check.log || { echo "check-floorplan stopped without a verdict"; exit 1; }; \
		echo "check-floorplan failed the broken copy, as it must"; fi

# Equivalence of the last netlist with the RTL
# By default the netlist of the stitched global placement, which is where CI stops.
EQUIV_NETLIST ?= $(LAYOUT_DIR)/5_scan_stitch.v
EQUIV_DIR = $(LEVEL_DIR)/equiv

equiv: $(SYNTH_NETLIST) $(EQUIV_NETLIST)
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@EQUIV_DIR=$(EQUIV_DIR) EQUIV_NETLIST=$(EQUIV_NETLIST) SYNTH_DIR=$(SYNTH_DIR) TOP=$(TOP) \
		RTL_FILES="$(RTL_FILES)" THREADS=$(THREADS) $(EQUIV_RUN)

# The GDS and hand-off folders are named in the back end's make file, which comes below.
clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(STAMP_DIR) $(EQUIV_DIR) $(GDS_DIR) $(HANDOFF_DIR) \
		$(LEVEL_DIR)/signoff_early $(LEVEL_DIR)/handoff_check $(LEVEL_DIR)/handoff_check_pin \
		$(LEVEL_DIR)/handoff_check_size $(LEVEL_DIR)/handoff_check_slack

FORCE:

# Back end: clock tree, routing, GDS and hand-off views
include flow/backend.mk

# Releases 1.0 to 3.1, each rebuilt from its release commit in a folder of its own
include flow/releases.mk

# Metal fill on a copy of the final layout, its timing and its density
include flow/fill.mk

# Distance from each signal pin to its registers, with the port's slack
include flow/port_regs.mk

# Power by group, unit and clock part, and the registers clocked without loading
include power/breakdown.mk

# Continuous integration
# Sources, bench and mutants by sign-off, the model's own checks, and for each level the flow through
# placement with its checks and equivalence, and the early sign-off of the placed design's constraints.
# The compact outline shares the sources and bench, so its sign-off groups are the lock and the design.
SIGNOFF_CONFIG = signoff/$(LEVEL).toml
SIGNOFF = signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS)
CI_GROUPS = $(if $(filter saluda,$(LEVEL)),lock$(COMMA)design$(COMMA)bench$(COMMA)mutants$(COMMA)coverage,lock$(COMMA)design)
COMMA = ,

.PHONY: ci ci-signoff ci-model ci-early ci-level signoff model-check

ci: ci-model
	@for level in $(LEVELS); do \
		echo "ci: level $$level"; \
		$(MAKE) --no-print-directory ci-level LEVEL=$$level || exit 1; \
	done

ci-level: ci-signoff ci-flow ci-early

ci-model: model-check

model-check:
	@echo "model: self-test"
	@python3 model/test_model.py
	@echo "model: cases"
	@python3 model/gen_cases.py --check

ci-signoff:
	@$(SIGNOFF) --only $(CI_GROUPS) --out $(LEVEL_DIR)/signoff_ci

ci-early: $(LAYOUT_DIR)/5_scan_stitch.odb
	@$(SIGNOFF) --early $(LAYOUT_DIR)/5_scan_stitch.def --out $(LEVEL_DIR)/signoff_early

# Own checks outside sign-off
.PHONY: lanes xprop

lanes:
	@tests/lanes/run_lanes.sh

xprop: $(SYNTH_NETLIST)
	@tests/xprop/run_xprop.sh --netlist $(SYNTH_NETLIST)

# Whole sign-off of both outlines
# Synthesis runs once, and both levels then build their layouts to GDS with their timing ECOs and
# hand-off views side by side. The sign-off command runs for one level at a time, with the own checks
# of that level beside it, because two sign-off runs and their checks side by side outgrew the
# machine's 48 GB and one was stopped by the out-of-memory killer. Every part runs, and the target
# fails if any part failed. SIGNOFF_ARGS (for example --record) goes to the sign-off command of each
# level.
SIGNOFF_OUT = $(BUILD)/signoff/$(LEVEL)

.PHONY: signoff-level own-checks scan-check gate-bist gate-watch gate-watch-fails workload-power grid-report grid-report-fails

signoff: $(SYNTH_NETLIST)
	@mkdir -p $(BUILD)/signoff; \
	status=0; runs=""; \
	for level in $(LEVELS); do \
		echo "signoff: layout of $$level, log in $(BUILD)/signoff/make_$$level.log"; \
		$(MAKE) --no-print-directory layout handoff LEVEL=$$level > $(BUILD)/signoff/make_$$level.log 2>&1 & runs="$$runs $$!"; \
	done; \
	for run in $$runs; do wait $$run || status=1; done; \
	for level in $(LEVELS); do \
		echo "signoff: level $$level"; \
		$(MAKE) --no-print-directory signoff-level LEVEL=$$level >> $(BUILD)/signoff/make_$$level.log 2>&1 || status=1; \
		cat $(BUILD)/signoff/make_$$level.log; \
	done; \
	exit $$status

signoff-level: layout handoff
	@status=0; \
	mkdir -p $(BUILD)/signoff; \
	echo "signoff: into $(SIGNOFF_OUT)"; \
	$(SIGNOFF) --out $(SIGNOFF_OUT) > $(SIGNOFF_OUT).log 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory -k own-checks-layout || status=1; \
	wait $$run || status=1; \
	cat $(SIGNOFF_OUT).log; \
	$(MAKE) --no-print-directory -k own-checks-signoff || status=1; \
	exit $$status

# The own checks that read the layout alone run beside the sign-off command, and those that compare
# with its report follow it. The checks of the sources and the synthesized netlist run with the full
# outline only.
.PHONY: own-checks-layout own-checks-signoff

SOURCE_CHECKS = $(if $(filter saluda,$(LEVEL)),lanes xprop)

own-checks-layout: pin-check port-regs scan-check gate-bist gate-watch gate-watch-fails workload-power clock-report \
	$(SOURCE_CHECKS) cell-report \
	floorplan-picture

own-checks-signoff: grid-report grid-report-fails handoff-check handoff-check-fails

own-checks: own-checks-layout own-checks-signoff

scan-check: $(FINAL)
	@tests/scan/run_scan.sh --netlist $(LAYOUT_DIR)/$(TOP).v --chains $(LAYOUT_DIR)/scan_chains.txt --work $(LEVEL_DIR)/verif2/scan

gate-bist: $(FINAL)
	@tests/gate_bist/run_gate_bist.sh --netlist $(LAYOUT_DIR)/$(TOP).v --work $(LEVEL_DIR)/verif2/gate_bist

# Clock gate watch on the final netlist, every gate and gate copy, and on a copy with one gate tied open
gate-watch: $(FINAL)
	@tests/gate_watch/run.sh --netlist $(LAYOUT_DIR)/$(TOP).v --work $(LEVEL_DIR)/verif2/gate_watch

gate-watch-fails: $(FINAL)
	@tests/gate_watch/run.sh --netlist $(LAYOUT_DIR)/$(TOP).v --fault --work $(LEVEL_DIR)/verif2/gate_watch_fault

POWER_DIR = $(LEVEL_DIR)/verif2/power
GRID_DIR = $(LEVEL_DIR)/verif2/grid
GRID_BROKEN = $(LEVEL_DIR)/verif2/grid_broken

workload-power: $(FINAL)
	@power/run_power.sh --netlist $(LAYOUT_DIR)/$(TOP).v --def $(LAYOUT_DIR)/10_final.def --work $(POWER_DIR)

# The grid is sized at the higher of the sign-off power figure and the own workload power.
grid-report: workload-power
	@python3 power/grid_report.py $(SIGNOFF_OUT)/ir --def $(LAYOUT_DIR)/10_final.def \
		--signoff-report $(SIGNOFF_OUT)/report.json --power $(POWER_DIR)/power.json --out $(GRID_DIR)

# The report must fail on a copy of the layout with one south pad cut off from the grid
grid-report-fails: workload-power
	@python3 power/break_grid.py $(LAYOUT_DIR)/10_final.def $(GRID_BROKEN)/10_final.def --net VDD --pad south-west
	@python3 power/grid_report.py $(SIGNOFF_OUT)/ir --def $(GRID_BROKEN)/10_final.def --nets VDD \
		--signoff-report $(SIGNOFF_OUT)/report.json --power $(POWER_DIR)/power.json \
		--out $(GRID_BROKEN) > $(GRID_BROKEN)/grid.log 2>&1; status=$$?; \
	tail -n 4 $(GRID_BROKEN)/grid.log; \
	if [ $$status -ne 0 ] && tail -n 1 $(GRID_BROKEN)/grid.log | grep -qx "GRID FAIL" \
		&& grep -q "^grid: VDD tap south west .* is connected to nothing" $(GRID_BROKEN)/grid.log; then \
		echo "grid-report-fails: GRID FAIL on the cut-off pad, as it must"; \
	else echo "grid-report-fails: the report did not fail on the cut-off pad"; exit 1; fi

# Picture of the routed layout, small enough to commit
routed-picture: $(LAYOUT_DIR)/routed.png

$(LAYOUT_DIR)/routed.png: flow/picture.tcl $(FINAL)
	@FLOW_DIR=$(LAYOUT_DIR) FLOW_DEF=$(LAYOUT_DIR)/10_final.def FLOW_PICTURE=$@ FLOW_PICTURE_WIRES=1 \
		FLOW_PICTURE_WIDTH=1000 THREADS=$(THREADS) $(VIEWER) flow/picture.tcl > $(LAYOUT_DIR)/routed_picture.log 2>&1 \
		|| { tail -n 20 $(LAYOUT_DIR)/routed_picture.log; exit 1; }
	@echo "picture: $@"

# Floorplan picture by unit, small enough to commit
floorplan-picture: $(LAYOUT_DIR)/floorplan.png

$(LAYOUT_DIR)/floorplan.png: flow/unit_picture.py flow/settings.tcl power/grid_report.py $(FINAL)
	@python3 flow/unit_picture.py --def $(LAYOUT_DIR)/10_final.def $(addprefix --lef ,$(GDS_LEFS)) \
		--settings flow/settings.tcl --out $@
