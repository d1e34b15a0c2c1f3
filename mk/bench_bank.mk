# ============================================================================
# bench_bank.mk : testbench runs of the reorder bank alone
# ============================================================================

BENCH_BANK_DIR     := $(BUILD)/bench_bank
BENCH_BANK_TOP     := rsq_bank_tb
BENCH_BANK_THREADS := 4

# RTL in the order of the bank's design description
BENCH_BANK_RTL     := rtl/rsq_pkg.sv \
                      rtl/rsq_assertion_enable.sv \
                      rtl/rsq_clock_gate.sv \
                      rtl/rsq_clock_mux.sv \
                      rtl/rsq_sync.sv \
                      rtl/rsq_window_ram.sv \
                      rtl/rsq_bank.sv \
                      rtl/rsq_bank_combine.sv \
                      rtl/rsq_bank_gated_register.sv \
                      rtl/rsq_bank_window.sv
BENCH_BANK_MODELS  := tb/models/fakeregfile_128x64.sv
BENCH_BANK_TB      := tb/bank/rsq_bank_tb_random.sv \
                      tb/bank/rsq_bank_tb.sv
BENCH_BANK_CELLS   := $(BENCH_BANK_DIR)/kit_cells.sv

# One entry a run, plusargs separated by commas
BENCH_BANK_RUNS    := test=random,seed=1 \
                      test=random,seed=2,combine=0 \
                      test=directed \
                      test=directed,combine=0

# A copy of the RTL folder can stand in for rtl/ (BENCH_BANK_RTL_DIR=folder),
# built with more options (BENCH_BANK_OPTIONS=--no-assert judges it by the
# bench alone, as the mutant check does)
BENCH_BANK_RTL_DIR ?= rtl
BENCH_BANK_OPTIONS ?=
BENCH_BANK_SOURCES  = $(BENCH_BANK_RTL:rtl/%=$(BENCH_BANK_RTL_DIR)/%)
BENCH_BANK_BUILD   ?= $(BENCH_BANK_DIR)/base

BENCH_BANK_FLAGS   := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
                      --top-module $(BENCH_BANK_TOP) -j $(BENCH_BANK_THREADS)

# ---- kit cell models --------------------------------------------------------
$(BENCH_BANK_CELLS):
	@mkdir -p $(@D)
	@echo "$$BENCH_CELL_MODELS" > $@

# ---- build ------------------------------------------------------------------------
$(BENCH_BANK_BUILD)/$(BENCH_BANK_TOP): $(BENCH_BANK_SOURCES) $(BENCH_BANK_MODELS) $(BENCH_BANK_TB) $(BENCH_BANK_CELLS)
	@mkdir -p $(@D)
	$(BENCH_VERILATOR) $(BENCH_BANK_FLAGS) $(BENCH_BANK_OPTIONS) -Mdir $(@D)/obj -o ../$(BENCH_BANK_TOP) \
	    $(BENCH_BANK_SOURCES) $(BENCH_BANK_MODELS) $(BENCH_BANK_CELLS) $(BENCH_BANK_TB) \
	    > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# ---- runs -------------------------------------------------------------------------
.PHONY: bench-bank
bench-bank: $(BENCH_BANK_BUILD)/$(BENCH_BANK_TOP)
	@mkdir -p $(BENCH_BANK_BUILD)/logs
	@passed=0; total=0; start=$$(date +%s.%N); \
	for run in $(BENCH_BANK_RUNS); do \
	    total=$$((total + 1)); \
	    log=$(BENCH_BANK_BUILD)/logs/$$run.log; \
	    args=$$(echo $$run | sed 's/^/+/; s/,/ +/g'); \
	    run_start=$$(date +%s.%N); \
	    timeout 60 $(BENCH_BANK_BUILD)/$(BENCH_BANK_TOP) $$args $(BENCH_PERIOD) > $$log 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$run_start" | bc); \
	    if $(call BENCH_JUDGE,$$log); then \
	        passed=$$((passed + 1)); verdict=pass; \
	    else \
	        verdict=FAIL; \
	    fi; \
	    printf '%-32s %-4s %6.1f s  %s\n' "$$run" $$verdict $$seconds "$$(grep -h 'BENCH FAIL' $$log)"; \
	done; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	printf 'bench-bank: %d of %d runs passed in %.1f s\n' $$passed $$total $$seconds; \
	test $$passed -eq $$total
