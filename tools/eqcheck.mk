# ============================================================================
# eqcheck.mk : equivalence of a flow netlist against the RTL
# ============================================================================

# $(EQUIV_CHECK) LEVEL LEVEL_DIR NETLIST proves the netlist equal to the RTL
# with the scan enable held low and the scan outputs left out.
EQUIV_CHECK  = THREADS=$(THREADS) bash tools/equiv.sh
