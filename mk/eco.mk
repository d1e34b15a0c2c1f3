# ============================================================================
# eco.mk : eco revision sources, testbench runs and patches
# ============================================================================

ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_TESTS   := eco/rsq_tb_eco_tests.sv

# ---- sources ----------------------------------------------------------------
# The frozen rtl/ and tb/ are copied and patched. Hunks may move with lines
# that others add, but any hunk whose context changed stops the copy.
.PHONY: eco-src
eco-src:
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@find rtl tb -type f | sort | xargs sha256sum > $(ECO_SRC)/.frozen.sha256
	@cp $(ECO_TESTS) $(ECO_SRC)/tb/
	@for patch in $(ECO_PATCHES); do \
	    if ! patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(ECO_SRC) \
	            < $$patch > $(ECO_DIR)/patch.log 2>&1; then \
	        cat $(ECO_DIR)/patch.log; \
	        echo "eco-src: $$patch does not apply to rtl/ and tb/ as they are now"; \
	        exit 1; \
	    fi; \
	    sed 's/^/  /' $(ECO_DIR)/patch.log; \
	done
	@if [ -n "$$(find $(ECO_SRC) -name '*.rej' -o -name '*.orig')" ]; then \
	    echo "eco-src: rejects left in $(ECO_SRC)"; exit 1; \
	fi
	@echo "eco-src: $(ECO_SRC) holds the eco revision"

# Rewrites the patches from a copy edited after make eco-src
.PHONY: eco-patches
eco-patches:
	bash eco/refresh_patches.sh $(ECO_SRC)

# ---- design descriptions ----------------------------------------------------
.PHONY: designs-eco
designs-eco:
	python3 scripts/gen_designs.py

# ---- testbench --------------------------------------------------------------
# The base runs that hold in both revisions, and the eco cases. updates is
# left out: its WAITS checks expect a store to a fill-pending line to wait
# after the ALLOC ACK has left. Its update sweeps run in backpressure.
ECO_BENCH_DIR    := $(ECO_DIR)/bench
ECO_BENCH_RTL    := $(addprefix $(ECO_SRC)/,$(BENCH_RTL))
ECO_BENCH_MODELS := $(addprefix $(ECO_SRC)/,$(BENCH_MODELS))
ECO_BENCH_TB     := $(addprefix $(ECO_SRC)/,$(filter-out tb/rsq_tb.sv,$(BENCH_TB)) tb/rsq_tb_eco_tests.sv tb/rsq_tb.sv)
ECO_BENCH_CELLS  := $(ECO_BENCH_DIR)/kit_cells.sv
ECO_BENCH_RUNS   := test=workload \
                    test=random,seed=1 \
                    test=random,seed=2 \
                    test=bursts \
                    test=backpressure \
                    test=sequence_errors \
                    test=ecc \
                    test=axi \
                    test=reset_core \
                    test=reset_axi \
                    test=reset_joint \
                    test=eco

$(ECO_BENCH_CELLS):
	@mkdir -p $(@D)
	@echo "$$BENCH_CELL_MODELS" > $@

# $(1) folder of the copy, $(2) build folder
define eco_bench_build
	@mkdir -p $(2)
	$(BENCH_VERILATOR) $(BENCH_FLAGS) -Mdir $(2)/obj -o ../$(BENCH_TOP) \
	    $(subst $(ECO_SRC)/,$(1)/,$(ECO_BENCH_RTL) $(ECO_BENCH_MODELS)) $(ECO_BENCH_CELLS) \
	    $(subst $(ECO_SRC)/,$(1)/,$(ECO_BENCH_TB)) > $(2)/build.log 2>&1 \
	    || { tail -20 $(2)/build.log; exit 1; }
endef

.PHONY: eco-bench-build
eco-bench-build: eco-src $(ECO_BENCH_CELLS)
	$(call eco_bench_build,$(ECO_SRC),$(ECO_BENCH_DIR)/eco)

.PHONY: bench-eco
bench-eco: eco-bench-build
	@mkdir -p $(ECO_BENCH_DIR)/logs
	@passed=0; total=0; start=$$(date +%s.%N); \
	for run in $(ECO_BENCH_RUNS); do \
	    total=$$((total + 1)); \
	    log=$(ECO_BENCH_DIR)/logs/$$run.log; \
	    args=$$(echo $$run | sed 's/^/+/; s/,/ +/g'); \
	    run_start=$$(date +%s.%N); \
	    timeout 120 $(ECO_BENCH_DIR)/eco/$(BENCH_TOP) $$args $(BENCH_PERIOD) > $$log 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$run_start" | bc); \
	    if $(call BENCH_JUDGE,$$log); then \
	        passed=$$((passed + 1)); verdict=pass; \
	    else \
	        verdict=FAIL; \
	    fi; \
	    printf '%-28s %-4s %6.1f s  %s\n' "$$run" $$verdict $$seconds \
	        "$$(grep -h '^FIGURE\|eco cases\|model cases' $$log | sed 's/^cycle [0-9]*: //' | tr '\n' ' ')"; \
	done; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	printf 'bench-eco: %d of %d runs passed in %.1f s\n' $$passed $$total $$seconds; \
	test $$passed -eq $$total

# ---- testbench self-test ----------------------------------------------------
# Two bad inputs, each of which must fail with its own message. The L2 that
# applies a held MERGE only with its FILL must stop in case M2, and a copy of
# the eco RTL whose hit select merges without waiting for the ALLOC ACK (its
# assertion taken out) must be caught by the reference model.
ECO_SELFTEST_DIR := $(ECO_DIR)/selftest

# $(1) log, $(2) text that the failing log must hold; sets caught
define eco_expect_failure
	if { $(call BENCH_JUDGE,$(1)); }; then \
	    echo "NOT caught: the run passed ($(1))"; \
	elif grep -q '$(2)' $(1); then \
	    caught=$$((caught + 1)); echo "failed as expected: $$(grep -m1 '$(2)' $(1) | sed 's/^ERROR //')"; \
	else \
	    echo "NOT caught: the run failed without '$(2)' ($(1))"; \
	fi
endef

.PHONY: bench-eco-selftest
bench-eco-selftest: eco-bench-build
	@rm -rf $(ECO_SELFTEST_DIR); mkdir -p $(ECO_SELFTEST_DIR)
	@cp -r $(ECO_SRC) $(ECO_SELFTEST_DIR)/src
	@sed -i 's/pending_ways & way_valid & ~alloc_ack_outstanding;/pending_ways \& way_valid;/' \
	    $(ECO_SELFTEST_DIR)/src/rtl/rsq_probe_hit_select.sv
	@sed -i '/merge_after_alloc_ack: assert/,+1d' $(ECO_SELFTEST_DIR)/src/rtl/rsq_probe.sv
	@changed=$$(diff -r $(ECO_SRC)/rtl $(ECO_SELFTEST_DIR)/src/rtl | grep -c '^[<>]'); \
	if [ "$$changed" -ne 4 ]; then \
	    echo "bench-eco-selftest: the bad copy changed $$changed lines, not 4"; exit 1; \
	fi
	$(call eco_bench_build,$(ECO_SELFTEST_DIR)/src,$(ECO_SELFTEST_DIR)/bench)
	@caught=0; \
	echo "L2 that applies a MERGE with its FILL, test=eco_m2:"; \
	log=$(ECO_SELFTEST_DIR)/merge_at_fill.log; \
	timeout 120 $(ECO_BENCH_DIR)/eco/$(BENCH_TOP) +test=eco_m2 +eco_merge_at_fill $(BENCH_PERIOD) > $$log 2>&1; \
	$(call eco_expect_failure,$$log,block not quiet); \
	echo "hit select that merges before the ALLOC ACK, test=eco:"; \
	log=$(ECO_SELFTEST_DIR)/merge_before_ack.log; \
	timeout 120 $(ECO_SELFTEST_DIR)/bench/$(BENCH_TOP) +test=eco $(BENCH_PERIOD) > $$log 2>&1; \
	$(call eco_expect_failure,$$log,MERGE to set .* ALLOC); \
	printf 'bench-eco-selftest: %d of 2 bad inputs failed as expected\n' $$caught; \
	test $$caught -eq 2
