# Port registers: distance from each signal pin to its registers, and the port's slack

PORT_REGS_DIR = $(LEVEL_DIR)/verif2/port_regs
PORT_REGS_PLACED_DIR = $(LEVEL_DIR)/port_regs_placed
PORT_REGS_BROKEN = $(LEVEL_DIR)/port_regs_broken
PORT_REGS_EXCEPTIONS = flow/port_exceptions.txt
PORT_REGS_LIMIT = 150
PORT_REGS_THREADS = 1
PORT_REGS_PYTHON = $(or $(PYTHON_EXE),python3)

# Sessions
# Each timing session reads one mode at one corner, and they run side by side. Before the clock tree
# only the functional mode is timed, at slow for setup and at fast for hold.
PORT_REGS_SESSIONS = func_slow func_fast mbist_slow mbist_fast shift_slow shift_fast
PORT_REGS_PLACED_SESSIONS = func_slow func_fast

# Walk, time and judge one stage
# Arguments: layout folder, stage, output folder, timing sessions.
define port_regs
	rm -rf $(3) && mkdir -p $(3); \
	echo "port-regs: walk of $(1)/$(2).odb"; \
	FLOW_PORT_SESSION=walk FLOW_STAGE=$(2) FLOW_PORT_OUT=$(3) FLOW_DIR=$(1) FLOW_SDC=$(FLOW_SDC) THREADS=1 \
		FLOW_SETTINGS=$(FLOW_SETTINGS) $(PNR) flow/port_regs.tcl > $(3)/walk.log 2>&1; \
	echo $$? > $(3)/walk.status; \
	runs=""; \
	for session in $(4); do \
		echo "port-regs: timing $$session"; \
		{ FLOW_PORT_SESSION=$$session FLOW_STAGE=$(2) FLOW_PORT_OUT=$(3) FLOW_DIR=$(1) FLOW_SDC=$(FLOW_SDC) \
			THREADS=$(PORT_REGS_THREADS) FLOW_SETTINGS=$(FLOW_SETTINGS) $(PNR) flow/port_regs.tcl > $(3)/$$session.log 2>&1; \
			echo $$? > $(3)/$$session.status; } & runs="$$runs $$!"; \
	done; \
	for run in $$runs; do wait $$run; done; \
	$(PORT_REGS_PYTHON) flow/port_regs.py --dir $(3) --sessions walk $(4) --exceptions $(PORT_REGS_EXCEPTIONS) \
		--limit $(PORT_REGS_LIMIT) --level $(LEVEL)
endef

.PHONY: port-regs port-regs-placed port-regs-fails

port-regs: $(FINAL)
	@$(call port_regs,$(LAYOUT_DIR),10_final,$(PORT_REGS_DIR),$(PORT_REGS_SESSIONS))

port-regs-placed: $(LAYOUT_DIR)/5_scan_stitch.odb
	@$(call port_regs,$(LAYOUT_DIR),5_scan_stitch,$(PORT_REGS_PLACED_DIR),$(PORT_REGS_PLACED_SESSIONS))

# The measure must fail on a copy of the placement with one sd_out register moved to the core's centre.
# The copy moves the first that lies within the limit, and the verdict must name it.
PORT_REGS_BROKEN_PORTS = sd_out*

port-regs-fails: $(LAYOUT_DIR)/5_scan_stitch.odb
	@rm -rf $(PORT_REGS_BROKEN) && mkdir -p $(PORT_REGS_BROKEN)
	@FLOW_PORT_SESSION=break FLOW_PORT_BROKEN='$(PORT_REGS_BROKEN_PORTS)' FLOW_PORT_LIMIT=$(PORT_REGS_LIMIT) \
		FLOW_STAGE=5_scan_stitch FLOW_PORT_OUT=$(PORT_REGS_BROKEN) FLOW_DIR=$(LAYOUT_DIR) FLOW_SDC=$(FLOW_SDC) THREADS=1 \
		FLOW_SETTINGS=$(FLOW_SETTINGS) $(PNR) flow/port_regs.tcl > $(PORT_REGS_BROKEN)/break.log 2>&1 \
		|| { tail -n 20 $(PORT_REGS_BROKEN)/break.log; exit 1; }
	@grep "^break:" $(PORT_REGS_BROKEN)/break.log
	@moved=$$(cat $(PORT_REGS_BROKEN)/moved.txt); \
	summary=$(PORT_REGS_BROKEN)/measure/summary.rpt; \
	if { $(call port_regs,$(PORT_REGS_BROKEN),5_scan_stitch,$(PORT_REGS_BROKEN)/measure,$(PORT_REGS_PLACED_SESSIONS)); } \
		> $(PORT_REGS_BROKEN)/check.log 2>&1; then \
		echo "port-regs passed a placement with $$moved moved to the core's centre"; exit 1; \
	elif tail -n 1 $$summary | grep -qxF "PORT REGISTERS FAIL" && grep -F "register $$moved at" $$summary; then \
		echo "port-regs failed the placement with $$moved moved to the core's centre, as it must"; \
	else tail -n 5 $(PORT_REGS_BROKEN)/check.log; echo "port-regs stopped without the expected verdict"; exit 1; fi

# Slack and hand-off Liberty timing of each interface, for the records
# It reads the last final-layout measure of the level.
.PHONY: interface-table

interface-table:
	@$(PORT_REGS_PYTHON) flow/interface_table.py --measure $(PORT_REGS_DIR) --handoff $(HANDOFF_DIR) --top $(TOP) \
		--out $(PORT_REGS_DIR)/interface_table.rst
