# Power breakdown of a routed layout

BREAKDOWN_LAYOUT ?= $(BUILD)/layout
BREAKDOWN_HANDOFF ?= $(BUILD)/handoff
BREAKDOWN_POWER ?= $(BUILD)/verif2/power_breakdown
BREAKDOWN_OUT ?= $(BUILD)/verif2/breakdown
BREAKDOWN_THREADS ?= 4
BREAKDOWN_SIGNOFF ?=
BREAKDOWN_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# Sign-off's instance powers of the same layout join as one more window when its run folder is given
BREAKDOWN_SIGNOFF_ARGS = $(if $(BREAKDOWN_SIGNOFF),--signoff-instances $(BREAKDOWN_SIGNOFF)/power/instances.tsv \
	--signoff-report $(BREAKDOWN_SIGNOFF)/report.json)

.PHONY: power-breakdown

# The workload run keeps its dumps, because the register activity is counted from them.
power-breakdown:
	@mkdir -p $(BREAKDOWN_OUT)
	@power/run_power.sh --netlist $(BREAKDOWN_LAYOUT)/$(TOP).v --def $(BREAKDOWN_LAYOUT)/10_final.def \
		--work $(BREAKDOWN_POWER) --keep-dumps --breakdown --threads $(BREAKDOWN_THREADS)
	@python3 power/activity.py --netlist $(BREAKDOWN_LAYOUT)/$(TOP).v --windows $(BREAKDOWN_POWER)/windows.txt \
		--table $(BREAKDOWN_OUT)/activity.txt --json $(BREAKDOWN_OUT)/activity.json
	@for corner in slow fast; do \
		echo "breakdown: slack of every cell at $$corner"; \
		SLACK_CORNER=$$corner SLACK_DEF=$(BREAKDOWN_LAYOUT)/10_final.def \
		SLACK_SDC=$(BREAKDOWN_HANDOFF)/$(TOP)_func.sdc SLACK_SPEF=$(BREAKDOWN_HANDOFF)/$(TOP)_$$corner.spef \
		SLACK_OUT=$(BREAKDOWN_OUT)/slack_$$corner.txt THREADS=$(BREAKDOWN_THREADS) \
		$(PNR) power/breakdown.tcl > $(BREAKDOWN_OUT)/slack_$$corner.log 2>&1 \
			|| { tail -n 5 $(BREAKDOWN_OUT)/slack_$$corner.log; exit 1; }; \
		tail -n 1 $(BREAKDOWN_OUT)/slack_$$corner.log; \
	done
	@python3 power/breakdown.py --netlist $(BREAKDOWN_LAYOUT)/$(TOP).v --power $(BREAKDOWN_POWER) \
		--activity $(BREAKDOWN_OUT)/activity.json --slack-slow $(BREAKDOWN_OUT)/slack_slow.txt \
		--slack-fast $(BREAKDOWN_OUT)/slack_fast.txt --liberty $(BREAKDOWN_LIBERTY) $(BREAKDOWN_SIGNOFF_ARGS) \
		--out $(BREAKDOWN_OUT)
