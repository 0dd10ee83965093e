# Simulator commands for the testbench

BENCH_DIR ?= build/bench
BENCH_TOP ?= saluda_tb
BENCH_THREADS ?= 8
RUN_ARGS ?= +test=nominal

# The kit's SRAM models need FUNCTIONAL for a model without timing checks.
VERILATOR_FLAGS = --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	--timescale 1ns/1ps --top-module $(BENCH_TOP) -j $(BENCH_THREADS)

.PHONY: bench run four-state

# two-state build and run, sources listed in BENCH_DIR/files.f
bench:
	verilator $(VERILATOR_FLAGS) -Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) -f $(BENCH_DIR)/files.f

run:
	$(BENCH_DIR)/obj/$(BENCH_TOP) $(RUN_ARGS)

# four-state run of the same sources
four-state:
	poppy sim -DFUNCTIONAL --timescale 1ns/1ps -f $(BENCH_DIR)/files.f --top $(BENCH_TOP) --threads 4 $(RUN_ARGS)

# Four-state run without timing, also for netlists with the kit's cell models
# The cells' specify blocks are left out because the run has no delays.
SIM_THREADS ?= 4
SIM_INCLUDE ?=

.PHONY: untimed

untimed:
	poppy sim -DFUNCTIONAL -nospecify --timescale 1ns/1ps $(addprefix -I,$(SIM_INCLUDE)) -f $(BENCH_DIR)/files.f \
		--top $(BENCH_TOP) --threads $(SIM_THREADS) $(RUN_ARGS)
