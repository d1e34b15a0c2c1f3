# ============================================================================
# scan.mk : scan shift simulation of the final netlists
# ============================================================================

REVISION           ?= base
SCAN_DIR           := $(BUILD)/scan
SCAN_PLATFORM      ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
SCAN_CELLS         := $(SCAN_DIR)/cells.v
SCAN_MODELS        := tb/models/fakeregfile_128x64.sv tb/models/fakeram_256x128.sv
SCAN_CHECK         := tb/scan/scan_shift_check.sv
SCAN_CPUS          ?= 0-3

# ---- netlists and stitch reports ---------------------------------------------
SCAN_BANK_DIR      ?= $(BUILD)/rsq_bank/$(REVISION)
SCAN_PROBE_DIR     ?= $(BUILD)/rsq_probe/$(REVISION)
SCAN_TOP_DIR       ?= $(BUILD)/rsq_top/$(REVISION)/layout
SCAN_BANK_NETLIST  ?= $(SCAN_BANK_DIR)/final.v
SCAN_PROBE_NETLIST ?= $(SCAN_PROBE_DIR)/final.v
SCAN_TOP_NETLIST   ?= $(SCAN_TOP_DIR)/final.v
SCAN_BANK_REPORT   ?= $(SCAN_BANK_DIR)/reports/scan_chains.rpt
SCAN_PROBE_REPORT  ?= $(SCAN_PROBE_DIR)/reports/scan_chains.rpt
SCAN_TOP_REPORT    ?= $(SCAN_TOP_DIR)/scan_chains.rpt
# Top chains left out, by scan_in bit (only while the top is not stitched)
SCAN_TOP_SKIP      ?=

SCAN_RUN = SIM_RUN="$(SIM_RUN)" SCAN_CPUS="$(SCAN_CPUS)" bash scripts/scan_shift.sh

# ---- cell models -------------------------------------------------------------
$(SCAN_CELLS): scripts/scan_cells.py
	@mkdir -p $(@D)
	@python3 scripts/scan_cells.py --platform $(SCAN_PLATFORM) -o $@

# ---- partitions --------------------------------------------------------------
.PHONY: scan-shift scan-shift-rsq_bank scan-shift-rsq_probe scan-shift-rsq_top
scan-shift: scan-shift-rsq_bank scan-shift-rsq_probe scan-shift-rsq_top

scan-shift-rsq_bank: $(SCAN_CELLS)
	@$(SCAN_RUN) --out $(SCAN_DIR)/rsq_bank --top scan_shift_rsq_bank_tb --chains 2 \
	    --report $(SCAN_BANK_REPORT):0:2 \
	    $(SCAN_CELLS) $(SCAN_MODELS) $(SCAN_BANK_NETLIST) $(SCAN_CHECK) tb/scan/scan_shift_rsq_bank_tb.sv

scan-shift-rsq_probe: $(SCAN_CELLS)
	@$(SCAN_RUN) --out $(SCAN_DIR)/rsq_probe --top scan_shift_rsq_probe_tb --chains 6 \
	    --report $(SCAN_PROBE_REPORT):0:6 \
	    $(SCAN_CELLS) $(SCAN_MODELS) $(SCAN_PROBE_NETLIST) $(SCAN_CHECK) tb/scan/scan_shift_rsq_probe_tb.sv

# ---- top -----------------------------------------------------------------------
# Bank N holds chains 2N and 2N+1, the probe chains 8 to 13 and the top its
# own two, 14 and 15.
scan-shift-rsq_top: $(SCAN_CELLS)
	@$(SCAN_RUN) --out $(SCAN_DIR)/rsq_top --top scan_shift_rsq_top_tb --chains 16 \
	    $(foreach first,0 2 4 6,--report $(SCAN_BANK_REPORT):$(first):2) \
	    --report $(SCAN_PROBE_REPORT):8:6 \
	    $(if $(filter 14 15,$(SCAN_TOP_SKIP)),,--report $(SCAN_TOP_REPORT):14:2) \
	    $(foreach chain,$(SCAN_TOP_SKIP),--skip $(chain)) \
	    $(SCAN_CELLS) $(SCAN_MODELS) $(SCAN_BANK_NETLIST) $(SCAN_PROBE_NETLIST) $(SCAN_TOP_NETLIST) \
	    $(SCAN_CHECK) tb/scan/scan_shift_rsq_top_tb.sv

# ---- self-test -------------------------------------------------------------------
# Four bad inputs on the bank, each of which must fail: a netlist with one
# scan connection cut, one with a flip-flop bypassed (a chain one shorter
# than stitched), a stitched length one longer than the real one, and a limit
# one below the real length.
SCAN_SELFTEST      := $(SCAN_DIR)/selftest
SCAN_CUT_NETLIST   := $(SCAN_SELFTEST)/cut.v
SCAN_BYPASS_NETLIST:= $(SCAN_SELFTEST)/bypass.v

.PHONY: scan-shift-selftest
scan-shift-selftest: $(SCAN_CELLS)
	@test -f $(SCAN_BANK_NETLIST) || { echo "scan-shift-selftest: missing $(SCAN_BANK_NETLIST)"; exit 1; }
	@test -f $(SCAN_BANK_REPORT) || { echo "scan-shift-selftest: missing $(SCAN_BANK_REPORT)"; exit 1; }
	@mkdir -p $(SCAN_SELFTEST)
	@awk '/\.SI\(/ && ++count == 1000 { sub(/\.SI\([^)]*\)/, ".SI()") } 1' $(SCAN_BANK_NETLIST) > $(SCAN_CUT_NETLIST)
	@test "$$(diff $(SCAN_BANK_NETLIST) $(SCAN_CUT_NETLIST) | grep -c '^>')" -eq 1 \
	    || { echo "scan-shift-selftest: the cut copy does not differ in exactly one line"; exit 1; }
	@python3 scripts/scan_bypass.py $(SCAN_BANK_NETLIST) $(SCAN_BYPASS_NETLIST)
	@length=$$(awk '/^chain 0 /{ print $$3 }' $(SCAN_BANK_REPORT)); \
	printf 'chain 0  %d flip-flops\n' $$((length + 1)) > $(SCAN_SELFTEST)/long.rpt; \
	grep '^chain 1 ' $(SCAN_BANK_REPORT) >> $(SCAN_SELFTEST)/long.rpt; \
	failed=0; \
	$(SCAN_RUN) --out $(SCAN_SELFTEST)/cut --top scan_shift_rsq_bank_tb --chains 2 \
	    --report $(SCAN_BANK_REPORT):0:2 --expect-fail 'FAIL: unknown output' \
	    $(SCAN_CELLS) $(SCAN_MODELS) $(SCAN_CUT_NETLIST) $(SCAN_CHECK) tb/scan/scan_shift_rsq_bank_tb.sv \
	    && failed=$$((failed + 1)); \
	$(SCAN_RUN) --out $(SCAN_SELFTEST)/bypass --top scan_shift_rsq_bank_tb --chains 2 \
	    --report $(SCAN_BANK_REPORT):0:2 --expect-fail 'FAIL: stitched length is' \
	    $(SCAN_CELLS) $(SCAN_MODELS) $(SCAN_BYPASS_NETLIST) $(SCAN_CHECK) tb/scan/scan_shift_rsq_bank_tb.sv \
	    && failed=$$((failed + 1)); \
	$(SCAN_RUN) --out $(SCAN_SELFTEST)/long --top scan_shift_rsq_bank_tb --chains 2 \
	    --report $(SCAN_SELFTEST)/long.rpt:0:2 --expect-fail 'FAIL: stitched length is' \
	    $(SCAN_CELLS) $(SCAN_MODELS) $(SCAN_BANK_NETLIST) $(SCAN_CHECK) tb/scan/scan_shift_rsq_bank_tb.sv \
	    && failed=$$((failed + 1)); \
	$(SCAN_RUN) --out $(SCAN_SELFTEST)/limit --top scan_shift_rsq_bank_tb --chains 2 \
	    --report $(SCAN_BANK_REPORT):0:2 --plusarg +max_length=$$((length - 1)) --expect-fail 'FAIL: over' \
	    $(SCAN_CELLS) $(SCAN_MODELS) $(SCAN_BANK_NETLIST) $(SCAN_CHECK) tb/scan/scan_shift_rsq_bank_tb.sv \
	    && failed=$$((failed + 1)); \
	printf 'scan-shift-selftest: %d of 4 bad inputs failed as expected\n' $$failed; \
	test $$failed -eq 4
