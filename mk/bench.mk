# ============================================================================
# bench.mk : top-level testbench runs
# ============================================================================

BENCH_DIR     := $(BUILD)/bench
BENCH_TOP     := rsq_tb
BENCH_PERIOD  := +period_ns=0.941176

BENCH_RTL     := rtl/rsq_pkg.sv $(filter-out rtl/rsq_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS  := tb/models/fakeregfile_128x64.sv tb/models/fakeram_256x128.sv
BENCH_TB      := tb/rsq_tb_random.sv \
                 tb/rsq_tb_store.sv \
                 tb/rsq_tb_pins.sv \
                 tb/rsq_ref_model.sv \
                 tb/rsq_tb_link.sv \
                 tb/rsq_tb_l2.sv \
                 tb/rsq_tb_ready.sv \
                 tb/rsq_tb_axi.sv \
                 tb/rsq_tb_env.sv \
                 tb/rsq_tb_traffic_tests.sv \
                 tb/rsq_tb_model_cases.sv \
                 tb/rsq_tb_update_tests.sv \
                 tb/rsq_tb_control_tests.sv \
                 tb/rsq_tb.sv
BENCH_CELLS   := $(BENCH_DIR)/kit_cells.sv

# One entry a run, plusargs separated by commas
BENCH_RUNS    := test=workload \
                 test=random,seed=1 \
                 test=random,seed=2 \
                 test=bursts \
                 test=updates \
                 test=backpressure \
                 test=sequence_errors \
                 test=ecc \
                 test=axi \
                 test=reset_core \
                 test=reset_axi \
                 test=reset_joint \
                 test=reset_alone

# The sign-off check builds the bench with plain Verilator, so these runs do too.
# Only these runs read clk_axi inside the design, which the sign-off bench may not.
BENCH_VERILATOR ?= verilator
BENCH_DEFINES   := +define+RSQ_TB_CLK_AXI
BENCH_FLAGS     := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
                   --top-module $(BENCH_TOP) -j $(THREADS) $(BENCH_DEFINES)

# ---- behavioural models of the three kit cells in the RTL -------------------
# The sign-off tool brings its own; these stand in for runs outside it.
define BENCH_CELL_MODELS
module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latch;
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latch;
endmodule
module INVx2_ASAP7_75t_R (input logic A, output logic Y);
  assign Y = ~A;
endmodule
module AO22x2_ASAP7_75t_R (input logic A1, input logic A2, input logic B1, input logic B2, output logic Y);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
endef
export BENCH_CELL_MODELS

$(BENCH_CELLS):
	@mkdir -p $(@D)
	@echo "$$BENCH_CELL_MODELS" > $@

# ---- build ------------------------------------------------------------------------
$(BENCH_DIR)/base/$(BENCH_TOP): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) $(BENCH_CELLS)
	@mkdir -p $(@D)
	$(BENCH_VERILATOR) $(BENCH_FLAGS) -Mdir $(@D)/obj -o ../$(BENCH_TOP) \
	    $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_CELLS) $(BENCH_TB) > $(@D)/build.log 2>&1 \
	    || { tail -20 $(@D)/build.log; exit 1; }

# A run passes when its last line, ahead of the simulator's own closing
# report, is BENCH PASS and nothing failed before it
BENCH_JUDGE = grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' \
              && ! grep -qE 'BENCH FAIL|%Error|%Fatal|Assertion failed' $(1)

.PHONY: bench
bench: $(BENCH_DIR)/base/$(BENCH_TOP)
	@mkdir -p $(BENCH_DIR)/logs
	@passed=0; total=0; start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	    total=$$((total + 1)); \
	    log=$(BENCH_DIR)/logs/$$run.log; \
	    args=$$(echo $$run | sed 's/^/+/; s/,/ +/g'); \
	    run_start=$$(date +%s.%N); \
	    timeout 120 $(BENCH_DIR)/base/$(BENCH_TOP) $$args $(BENCH_PERIOD) > $$log 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$run_start" | bc); \
	    if $(call BENCH_JUDGE,$$log); then \
	        passed=$$((passed + 1)); verdict=pass; \
	    else \
	        verdict=FAIL; \
	    fi; \
	    printf '%-28s %-4s %6.1f s  %s\n' "$$run" $$verdict $$seconds "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	printf 'bench: %d of %d runs passed in %.1f s\n' $$passed $$total $$seconds; \
	test $$passed -eq $$total

# ---- workload at every combining depth -------------------------------------------
BENCH_COMBINE := 1 2 3

$(BENCH_DIR)/combine%/$(BENCH_TOP): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) $(BENCH_CELLS)
	@mkdir -p $(@D)
	sed -E 's/(COMBINE_ENTRIES[[:space:]]*=[[:space:]]*)[0-9]+/\1$*/' rtl/rsq_pkg.sv > $(@D)/rsq_pkg.sv
	grep -q 'COMBINE_ENTRIES *= *$*;' $(@D)/rsq_pkg.sv
	$(BENCH_VERILATOR) $(BENCH_FLAGS) -Mdir $(@D)/obj -o ../$(BENCH_TOP) \
	    $(@D)/rsq_pkg.sv $(filter-out rtl/rsq_pkg.sv,$(BENCH_RTL)) $(BENCH_MODELS) $(BENCH_CELLS) $(BENCH_TB) \
	    > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

.PHONY: bench-combine
bench-combine: $(foreach n,$(BENCH_COMBINE),$(BENCH_DIR)/combine$(n)/$(BENCH_TOP))
	@passed=0; \
	for n in $(BENCH_COMBINE); do \
	    log=$(BENCH_DIR)/combine$$n/workload.log; \
	    timeout 120 $(BENCH_DIR)/combine$$n/$(BENCH_TOP) +test=workload $(BENCH_PERIOD) > $$log 2>&1; \
	    if $(call BENCH_JUDGE,$$log); then passed=$$((passed + 1)); verdict=pass; else verdict=FAIL; fi; \
	    printf 'COMBINE_ENTRIES %d  %-4s %s\n' $$n $$verdict "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	printf 'bench-combine: %d of %d depths passed\n' $$passed $(words $(BENCH_COMBINE)); \
	test $$passed -eq $(words $(BENCH_COMBINE))

# ---- four-state runs: no control output may be unknown after reset -----------
BENCH_FOUR_STATE_RUNS := test=reset_joint test=axi
BENCH_FOUR_STATE_DIR  := $(BENCH_DIR)/four_state
BENCH_SIM_THREADS     := 4

# Runs every four-state test on the file list in folder $(1) and counts the
# passes in the shell variable passed
define bench_four_state_runs
	passed=0; \
	for run in $(BENCH_FOUR_STATE_RUNS); do \
	    log=$(1)/$$run.log; \
	    args=$$(echo $$run | sed 's/^/+/; s/,/ +/g'); \
	    timeout 600 $(call SIM_FOUR_STATE,$(1)/files.f,$(BENCH_TOP),$(BENCH_SIM_THREADS)) \
	        $$args $(BENCH_PERIOD) > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && $(call BENCH_JUDGE,$$log); then passed=$$((passed + 1)); verdict=pass; else verdict=FAIL; fi; \
	    printf '%-28s %s\n' "$$run" $$verdict; \
	done
endef

# ---- random start: every register and memory bit drawn before the reset -------
# A four-state run starts from all-unknown, and an if on an unknown takes its
# else branch, so a lost reset can pass it unseen. These runs draw a two-state
# value for every flip-flop and memory bit of rsq_top from each seed, apply the
# resets together (random, axi) or only ever alone (reset_alone) and check the
# traffic and registers against the reference model. The design's assertions
# stay on.
BENCH_RANDOM_START_RUNS  := test=random,seed=1 test=axi test=reset_alone
BENCH_RANDOM_START_SEEDS := 1 2 3 4 5 6
BENCH_RANDOM_START_DIR   := $(BENCH_DIR)/random_start
BENCH_RANDOM_START_COUNT := $(words $(foreach seed,$(BENCH_RANDOM_START_SEEDS),$(BENCH_RANDOM_START_RUNS)))

# Only a start with the divider and its phase flop apart, and with the divider
# running through the first clk edges, tests that the phase flop follows the
# divider when no joint reset comes. Starts 2 and 5 are such starts (one of
# each polarity). The seeds' draw can move when registers are added, so the
# runs count these starts and fail without one.
BENCH_PHASE_APART := start state: div_q \(0 axi_phase 1\|1 axi_phase 0\), divider running

# Runs every random-start test from every seed on the file list in folder $(1)
# and counts the passes in the shell variable passed, and the starts with the
# phase apart in apart
define bench_random_start_runs
	passed=0; apart=0; \
	for seed in $(BENCH_RANDOM_START_SEEDS); do \
	    for run in $(BENCH_RANDOM_START_RUNS); do \
	        log=$(1)/$$run.start$$seed.log; \
	        args=$$(echo $$run | sed 's/^/+/; s/,/ +/g'); \
	        timeout 600 $(call SIM_RANDOM_START,$(1)/files.f,$(BENCH_TOP),$(BENCH_SIM_THREADS),$$seed,rsq_top) \
	            $$args $(BENCH_PERIOD) > $$log 2>&1; \
	        status=$$?; \
	        if [ $$status -eq 0 ] && $(call BENCH_JUDGE,$$log); then passed=$$((passed + 1)); verdict=pass; else verdict=FAIL; fi; \
	        if grep -q '$(BENCH_PHASE_APART)' $$log; then apart=$$((apart + 1)); fi; \
	        printf '%-28s start %-4s %s\n' "$$run" $$seed $$verdict; \
	    done; \
	done
endef

.PHONY: bench-random-start
bench-random-start: $(BENCH_CELLS)
	@mkdir -p $(BENCH_RANDOM_START_DIR)
	@printf '%s\n' $(BENCH_DEFINES) $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_CELLS) $(BENCH_TB) > $(BENCH_RANDOM_START_DIR)/files.f
	@$(call bench_random_start_runs,$(BENCH_RANDOM_START_DIR)); \
	printf 'bench-random-start: %d of %d runs passed, %d starts with the phase apart\n' \
	    $$passed $(BENCH_RANDOM_START_COUNT) $$apart; \
	test $$passed -eq $(BENCH_RANDOM_START_COUNT) && test $$apart -gt 0

# The four-state check includes the random-start runs, which take seconds
.PHONY: bench-four-state
bench-four-state: $(BENCH_CELLS)
	@mkdir -p $(BENCH_FOUR_STATE_DIR) $(BENCH_RANDOM_START_DIR)
	@printf '%s\n' $(BENCH_DEFINES) $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_CELLS) $(BENCH_TB) > $(BENCH_FOUR_STATE_DIR)/files.f
	@cp $(BENCH_FOUR_STATE_DIR)/files.f $(BENCH_RANDOM_START_DIR)/files.f
	@$(call bench_four_state_runs,$(BENCH_FOUR_STATE_DIR)); \
	four_state=$$passed; \
	$(call bench_random_start_runs,$(BENCH_RANDOM_START_DIR)); \
	printf 'bench-four-state: %d of %d four-state runs and %d of %d random-start runs passed, %d starts with the phase apart\n' \
	    $$four_state $(words $(BENCH_FOUR_STATE_RUNS)) $$passed $(BENCH_RANDOM_START_COUNT) $$apart; \
	test $$four_state -eq $(words $(BENCH_FOUR_STATE_RUNS)) && test $$passed -eq $(BENCH_RANDOM_START_COUNT) \
	    && test $$apart -gt 0

# ---- four-state self-test ------------------------------------------------------
# Each bad input is a copy of the RTL with the reset of one register that
# drives a control output taken out. The runs must fail, and a log must name
# the unknown output.
BENCH_BAD_INPUTS := probe_ready axi_response

bad_file_probe_ready     := rsq_probe_tag_store.sv
bad_line_probe_ready     := cleared *<= 1'b0;
bad_message_probe_ready  := unknown value on a control output after reset

bad_file_axi_response    := rsq_axi_slave.sv
bad_line_axi_response    := response_valid *<= 1'b0;
bad_message_axi_response := unknown value on an AXI4-Lite ready or valid output after reset

.PHONY: bench-four-state-selftest
bench-four-state-selftest: $(BENCH_CELLS)
	@caught=0; \
	$(foreach bad,$(BENCH_BAD_INPUTS),$(call bench_bad_input,$(bad)); ) \
	printf 'bench-four-state-selftest: %d of %d bad inputs failed as expected\n' $$caught $(words $(BENCH_BAD_INPUTS)); \
	test $$caught -eq $(words $(BENCH_BAD_INPUTS))

# $(1) bad input: copy, remove the first reset line, run and judge
define bench_bad_input
	folder=$(BENCH_FOUR_STATE_DIR)/selftest/$(1); \
	rm -rf $$folder; mkdir -p $$folder/rtl; \
	cp $(BENCH_RTL) $$folder/rtl/; \
	sed -i "0,/$(bad_line_$(1))/{//d}" $$folder/rtl/$(bad_file_$(1)); \
	removed=$$(diff rtl/$(bad_file_$(1)) $$folder/rtl/$(bad_file_$(1)) | grep -c '^<'); \
	printf '%s\n' $(BENCH_DEFINES) $(BENCH_RTL:rtl/%=$$folder/rtl/%) $(BENCH_MODELS) $(BENCH_CELLS) $(BENCH_TB) > $$folder/files.f; \
	if [ "$$removed" -ne 1 ]; then \
	    echo "$(1): the copy of $(bad_file_$(1)) lost $$removed lines, not one"; \
	else \
	    echo "$(1): $(bad_file_$(1)) without '$(bad_line_$(1))'"; \
	    $(call bench_four_state_runs,$$folder); \
	    if [ $$passed -lt $(words $(BENCH_FOUR_STATE_RUNS)) ] && grep -q '$(bad_message_$(1))' $$folder/*.log; then \
	        caught=$$((caught + 1)); echo "$(1): failed as expected ($(bad_message_$(1)))"; \
	    else \
	        echo "$(1): NOT caught"; \
	    fi; \
	fi
endef

# ---- random-start self-test ------------------------------------------------------
# The bad input is a copy of the RTL without the reset of the bank's
# error-found register, which feeds the error credits on lnk_credit_valid. An
# unknown there takes the else branch, so the four-state runs pass it. The
# random-start runs must fail and name the stray credit.
bad_file_error_found    := rsq_bank_window.sv
bad_line_error_found    := error_found_q *<= '0;
bad_message_error_found := credit for source [0-9]* with no store outstanding

.PHONY: bench-random-start-selftest
bench-random-start-selftest: $(BENCH_CELLS)
	@folder=$(BENCH_RANDOM_START_DIR)/selftest/error_found; \
	rm -rf $$folder; mkdir -p $$folder/rtl; \
	cp $(BENCH_RTL) $$folder/rtl/; \
	sed -i "0,/$(bad_line_error_found)/{//d}" $$folder/rtl/$(bad_file_error_found); \
	removed=$$(diff rtl/$(bad_file_error_found) $$folder/rtl/$(bad_file_error_found) | grep -c '^<'); \
	printf '%s\n' $(BENCH_DEFINES) $(BENCH_RTL:rtl/%=$$folder/rtl/%) $(BENCH_MODELS) $(BENCH_CELLS) $(BENCH_TB) > $$folder/files.f; \
	if [ "$$removed" -ne 1 ]; then \
	    echo "error_found: the copy of $(bad_file_error_found) lost $$removed lines, not one"; exit 1; \
	fi; \
	echo "error_found: $(bad_file_error_found) without '$(bad_line_error_found)'"; \
	$(call bench_four_state_runs,$$folder); \
	echo "error_found: $$passed of $(words $(BENCH_FOUR_STATE_RUNS)) four-state runs passed"; \
	$(call bench_random_start_runs,$$folder); \
	if [ $$passed -lt $(BENCH_RANDOM_START_COUNT) ] && grep -q '$(bad_message_error_found)' $$folder/*.start*.log; then \
	    echo "bench-random-start-selftest: the bad input failed $$(($(BENCH_RANDOM_START_COUNT) - passed)) of $(BENCH_RANDOM_START_COUNT) random-start runs, as expected"; \
	else \
	    echo "bench-random-start-selftest: the bad input was NOT caught"; exit 1; \
	fi

# ---- exception self-test -------------------------------------------------------
# The multicycle path from axi_outputs_enable rests on enable_on_axi_edge. Each
# bad input is a copy of the RTL with one line changed so that the output
# enable also loads at falling edges of clk_axi: at every edge that sees an AXI
# reset request, or only at the other phase. Every run must stop on that
# assertion, since a run that ends another way could pass the fault unseen:
# the bench's reset runs from a start of zeros, and reset_alone from each
# random start, in which a failed assertion is reported with its name.
BENCH_EXCEPTION_DIR  := $(BENCH_DIR)/exception_selftest
BENCH_EXCEPTION_RUNS := test=reset_axi test=reset_alone
BENCH_EXCEPTION_RANDOM_RUN := test=reset_alone
BENCH_EXCEPTION_BAD  := load_on_request load_on_other_phase
BENCH_EXCEPTION_FILE := rsq_clock_reset.sv
BENCH_EXCEPTION_LINE := if (!axi_phase) begin
BENCH_EXCEPTION_STOP := Assertion failed in .*enable_on_axi_edge

bad_new_load_on_request     := if (!axi_phase || axi_reset_request) begin
bad_new_load_on_other_phase := if (axi_phase) begin

.PHONY: bench-exception-selftest
bench-exception-selftest: $(BENCH_CELLS)
	@caught=0; \
	$(foreach bad,$(BENCH_EXCEPTION_BAD),$(call bench_exception_input,$(bad)); ) \
	printf 'bench-exception-selftest: %d of %d bad inputs stopped on enable_on_axi_edge in every run\n' \
	    $$caught $(words $(BENCH_EXCEPTION_BAD)); \
	test $$caught -eq $(words $(BENCH_EXCEPTION_BAD))

# $(1) bad input: copy, change the enable's load condition, build, run and judge
define bench_exception_input
	folder=$(BENCH_EXCEPTION_DIR)/$(1); \
	rm -rf $$folder; mkdir -p $$folder/rtl; \
	cp $(BENCH_RTL) $$folder/rtl/; \
	sed -i '0,/$(BENCH_EXCEPTION_LINE)/s//$(bad_new_$(1))/' $$folder/rtl/$(BENCH_EXCEPTION_FILE); \
	changed=$$(diff rtl/$(BENCH_EXCEPTION_FILE) $$folder/rtl/$(BENCH_EXCEPTION_FILE) | grep -c '^>'); \
	if [ "$$changed" -ne 1 ]; then \
	    echo "$(1): the copy of $(BENCH_EXCEPTION_FILE) changed in $$changed lines, not one"; \
	elif ! $(BENCH_VERILATOR) $(BENCH_FLAGS) -Mdir $$folder/obj -o ../$(BENCH_TOP) \
	        $(BENCH_RTL:rtl/%=$$folder/rtl/%) $(BENCH_MODELS) $(BENCH_CELLS) $(BENCH_TB) \
	        > $$folder/build.log 2>&1; then \
	    echo "$(1): the bench did not build, see $$folder/build.log"; \
	else \
	    echo "$(1): '$(BENCH_EXCEPTION_LINE)' became '$(bad_new_$(1))'"; \
	    stopped=0; \
	    for run in $(BENCH_EXCEPTION_RUNS); do \
	        log=$$folder/$$run.log; \
	        args=$$(echo $$run | sed 's/^/+/; s/,/ +/g'); \
	        timeout 120 $$folder/$(BENCH_TOP) $$args $(BENCH_PERIOD) > $$log 2>&1; \
	        if ! { $(call BENCH_JUDGE,$$log); } && grep -q '$(BENCH_EXCEPTION_STOP)' $$log; then \
	            stopped=$$((stopped + 1)); \
	            echo "  $$run: $$(grep -m 1 '$(BENCH_EXCEPTION_STOP)' $$log)"; \
	        else \
	            echo "  $$run: did not stop on enable_on_axi_edge"; \
	        fi; \
	    done; \
	    printf '%s\n' $(BENCH_DEFINES) $(BENCH_RTL:rtl/%=$$folder/rtl/%) $(BENCH_MODELS) $(BENCH_CELLS) $(BENCH_TB) > $$folder/files.f; \
	    random_stopped=0; \
	    for seed in $(BENCH_RANDOM_START_SEEDS); do \
	        log=$$folder/$(BENCH_EXCEPTION_RANDOM_RUN).start$$seed.log; \
	        args=$$(echo $(BENCH_EXCEPTION_RANDOM_RUN) | sed 's/^/+/; s/,/ +/g'); \
	        timeout 600 $(call SIM_RANDOM_START,$$folder/files.f,$(BENCH_TOP),$(BENCH_SIM_THREADS),$$seed,rsq_top) \
	            $$args $(BENCH_PERIOD) > $$log 2>&1; \
	        status=$$?; \
	        if [ $$status -ne 0 ] && grep -q 'enable_on_axi_edge' $$log; then \
	            random_stopped=$$((random_stopped + 1)); \
	        else \
	            echo "  $(BENCH_EXCEPTION_RANDOM_RUN) start $$seed: did not stop on enable_on_axi_edge"; \
	        fi; \
	    done; \
	    echo "  $(BENCH_EXCEPTION_RANDOM_RUN) from $(words $(BENCH_RANDOM_START_SEEDS)) random starts: $$random_stopped stopped on enable_on_axi_edge"; \
	    if [ $$stopped -eq $(words $(BENCH_EXCEPTION_RUNS)) ] && [ $$random_stopped -eq $(words $(BENCH_RANDOM_START_SEEDS)) ]; then \
	        caught=$$((caught + 1)); echo "$(1): stopped on enable_on_axi_edge, as expected"; \
	    else \
	        echo "$(1): NOT caught"; \
	    fi; \
	fi
endef
