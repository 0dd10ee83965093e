# Metal fill on a copy of the final layout, its timing and its density

FILL_DIR = $(LEVEL_DIR)/fill
FILL_KIT_DIR = $(FILL_DIR)/kit
FILL_THREADS = 4
FILL_CORNERS = slow fast
FILL_VARIANTS = floating grounded
FILL_PYTHON = $(or $(PYTHON_EXE),python3)
DENSITY_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

.PHONY: fill fill-kit fill-timing fill-density

# Fill by the kit's rules, and by the kit's own script for comparison
fill: $(FILL_DIR)/$(TOP).gds
fill-kit: $(FILL_KIT_DIR)/$(TOP).gds

$(FILL_DIR)/$(TOP).gds: flow/fill.py $(GDS_DIR)/$(TOP).gds
	@mkdir -p $(FILL_DIR)
	@echo "fill: by the kit's rules into $@"
	@$(FILL_PYTHON) flow/fill.py --gds $(GDS_DIR)/$(TOP).gds --top $(TOP) --method rules --threads $(FILL_THREADS) \
		--out $@ --shapes $(FILL_DIR)/fill_shapes.txt > $(FILL_DIR)/fill.log 2>&1 || { tail -n 20 $(FILL_DIR)/fill.log; exit 1; }
	@grep "^fill: .*%\|^fill: .* written" $(FILL_DIR)/fill.log

$(FILL_KIT_DIR)/$(TOP).gds: flow/fill.py $(GDS_DIR)/$(TOP).gds
	@mkdir -p $(FILL_KIT_DIR)
	@echo "fill: by the kit's script into $@"
	@$(FILL_PYTHON) flow/fill.py --gds $(GDS_DIR)/$(TOP).gds --top $(TOP) --method kit --work $(FILL_KIT_DIR)/work \
		--out $@ --shapes $(FILL_KIT_DIR)/fill_shapes.txt > $(FILL_KIT_DIR)/fill.log 2>&1 \
		|| { tail -n 20 $(FILL_KIT_DIR)/fill.log; exit 1; }
	@grep "^fill: .*%\|^fill: .* written" $(FILL_KIT_DIR)/fill.log

$(FILL_DIR)/fill_shapes.txt: $(FILL_DIR)/$(TOP).gds ;
$(FILL_KIT_DIR)/fill_shapes.txt: $(FILL_KIT_DIR)/$(TOP).gds ;

# Extract and time one corner of one variant
# Arguments: variant, corner, output folder, fill shapes. Each session reads one corner alone.
define fill_timing
	@mkdir -p $(3)
	@echo "fill-timing: $(1) at $(2)"
	@FILL_VARIANT=$(1) FILL_CORNER=$(2) FILL_DIR=$(3) FILL_SHAPES=$(4) FILL_BARE=$(FILL_DIR)/bare_$(2).endpoints \
		FLOW_DIR=$(LAYOUT_DIR) FLOW_SDC=$(FLOW_SDC) THREADS=$(FILL_THREADS) FLOW_SETTINGS=$(FLOW_SETTINGS) \
		$(PNR) flow/fill_timing.tcl > $(3)/$(1)_$(2).log 2>&1 \
		|| { tail -n 20 $(3)/$(1)_$(2).log; echo "fill-timing: $(1) at $(2) failed"; exit 1; }
	@grep -h "^fill:\|^timing" $(3)/$(1)_$(2).log
endef

FILL_TIMING_COMMON = flow/fill_timing.tcl $(BACKEND_COMMON) $(CONSTRAINTS) $(FINAL)
.SECONDARY: $(foreach corner,$(FILL_CORNERS),$(FILL_DIR)/bare_$(corner).endpoints)

$(FILL_DIR)/bare_%.endpoints: $(FILL_TIMING_COMMON)
	$(call fill_timing,bare,$*,$(FILL_DIR),)
$(FILL_DIR)/floating_%.change: $(FILL_TIMING_COMMON) $(FILL_DIR)/bare_%.endpoints $(FILL_DIR)/fill_shapes.txt
	$(call fill_timing,floating,$*,$(FILL_DIR),$(FILL_DIR)/fill_shapes.txt)
$(FILL_DIR)/grounded_%.change: $(FILL_TIMING_COMMON) $(FILL_DIR)/bare_%.endpoints $(FILL_DIR)/fill_shapes.txt
	$(call fill_timing,grounded,$*,$(FILL_DIR),$(FILL_DIR)/fill_shapes.txt)
$(FILL_KIT_DIR)/floating_%.change: $(FILL_TIMING_COMMON) $(FILL_DIR)/bare_%.endpoints $(FILL_KIT_DIR)/fill_shapes.txt
	$(call fill_timing,floating,$*,$(FILL_KIT_DIR),$(FILL_KIT_DIR)/fill_shapes.txt)
$(FILL_KIT_DIR)/grounded_%.change: $(FILL_TIMING_COMMON) $(FILL_DIR)/bare_%.endpoints $(FILL_KIT_DIR)/fill_shapes.txt
	$(call fill_timing,grounded,$*,$(FILL_KIT_DIR),$(FILL_KIT_DIR)/fill_shapes.txt)

FILL_CHANGES = $(foreach folder,$(FILL_DIR) $(FILL_KIT_DIR),\
	$(foreach variant,$(FILL_VARIANTS),$(foreach corner,$(FILL_CORNERS),$(folder)/$(variant)_$(corner).change)))

fill-timing: $(FILL_CHANGES)
	@for file in $^; do echo "== $$file"; column -t $$file; done

# Density by the kit's deck, without fill and with either fill
# Each run lists the layers' global densities and the rules that miss, with their markers: one for a
# global rule, one for each window of a window rule.
FILL_DENSITY = $(FILL_DIR)/density/bare/done $(FILL_DIR)/density/rules/done $(FILL_DIR)/density/kit/done

define fill_density
	@rm -rf $(@D) && mkdir -p $(@D)
	@echo "fill-density: $(1)"
	@$(FILL_PYTHON) $(DENSITY_DECK) --path=$(abspath $(1)) --topcell=$(TOP) --run_dir=$(abspath $(@D)) \
		--density_only --density_thr=$(FILL_THREADS) > $(@D)/deck.log 2>&1; \
		grep -q "Completed running Density checks" $(@D)/deck.log || { tail -n 20 $(@D)/deck.log; exit 1; }
	@touch $@
endef

$(FILL_DIR)/density/bare/done: $(GDS_DIR)/$(TOP).gds
	$(call fill_density,$<)
$(FILL_DIR)/density/rules/done: $(FILL_DIR)/$(TOP).gds
	$(call fill_density,$<)
$(FILL_DIR)/density/kit/done: $(FILL_KIT_DIR)/$(TOP).gds
	$(call fill_density,$<)

fill-density: $(FILL_DENSITY)
	@for run in $(^D); do \
		echo "== $$run"; \
		grep -h "Density %" $$run/deck.log | sed 's/.*: //'; \
		grep -ho "<category>'[^']*'" $$run/*.lyrdb | sed "s/<category>//; s/'//g" | sort | uniq -c \
			| awk '{ printf "%s missed, %d markers\n", $$2, $$1 }'; \
	done

# The kit's fill rules on either filled layout
# Only the fill tables run: width of the fill and its spacing to drawn metal.
FILL_DRC_TABLES = metalnfiller topmetal1filler topmetal2filler
FILL_DRC = $(FILL_DIR)/drc/rules/done $(FILL_DIR)/drc/kit/done

define fill_drc
	@rm -rf $(@D) && mkdir -p $(@D)
	@echo "fill-drc: $(1)"
	@$(FILL_PYTHON) $(DENSITY_DECK) --path=$(abspath $(1)) --topcell=$(TOP) --run_dir=$(abspath $(@D)) \
		$(addprefix --table=,$(FILL_DRC_TABLES)) --mp=$(FILL_THREADS) > $(@D)/deck.log 2>&1; \
		grep -q "DRC Check Passed\|Violated rules" $(@D)/deck.log || { tail -n 20 $(@D)/deck.log; exit 1; }
	@touch $@
endef

$(FILL_DIR)/drc/rules/done: $(FILL_DIR)/$(TOP).gds
	$(call fill_drc,$<)
$(FILL_DIR)/drc/kit/done: $(FILL_KIT_DIR)/$(TOP).gds
	$(call fill_drc,$<)

.PHONY: fill-drc

fill-drc: $(FILL_DRC)
	@for run in $(^D); do echo "== $$run"; grep -ho "DRC Check Passed.*\|Violated rules.*" $$run/deck.log; done
