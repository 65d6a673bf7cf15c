# ============================================================================
# mbist_final.mk : memory BIST runs of the bench on the final netlists
# ============================================================================

include tools/tools.mk
include rtl/sources.mk

.PHONY: mbist-final

# Each run takes the thread count of tools.mk, so runs go one at a time.
.NOTPARALLEL:

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The routed top, whose four banks are cells, and the routed bank that
# fills them
MBIST_BUILD        ?= build/mbist_final
MBIST_TOP_NETLIST  ?= build/dcache/6_final.v
MBIST_BANK_NETLIST ?= build/dcache_bank/6_final.v

# The plain March run, and the run that plants a data and an address fault
# in each SRAM in turn
MBIST_TESTS := mbist bist_faults

MBIST_BENCH := tb/dcache_tb_pkg.sv tb/cache_model.sv tb/memory_model.sv \
               tb/ahb_master.sv tb/jtag_driver.sv tb/dcache_tb.sv \
               tb/bank_bist_probe.sv checks/mbist_final_tb.sv

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

mbist-final: $(addprefix mbist-final-,$(MBIST_TESTS))

# A run passes on exit status 0 with the bench's pass line and the flags of
# its March runs printed.
mbist-final-%:
	@mkdir -p $(MBIST_BUILD)/$*
	@for file in $(MBIST_TOP_NETLIST) $(MBIST_BANK_NETLIST); do \
		test -s $$file || { echo "MBIST FAIL: no netlist $$file"; exit 1; }; \
	done
	@for file in $(KIT_SRAM_MODELS) $(KIT_CELL_MODELS) $(MBIST_BANK_NETLIST) $(MBIST_TOP_NETLIST) \
		$(MBIST_BENCH); do echo $$file; done > $(MBIST_BUILD)/$*/files.f
	@sha256sum $(MBIST_TOP_NETLIST) $(MBIST_BANK_NETLIST) > $(MBIST_BUILD)/$*/netlists.sha256
	@start=$$(date +%s); \
	$(call NETLIST_SIM_CMD,$(MBIST_BUILD)/$*/files.f,mbist_final_tb,+test=$*) > $(MBIST_BUILD)/$*/sim.log 2>&1; \
	status=$$?; \
	echo "MBIST $*: exit status $$status, wall time $$(( $$(date +%s) - start )) s"; \
	grep -E '^(MBIST|BENCH|INFO BIST|INFO [0-9]+ BIST)' $(MBIST_BUILD)/$*/sim.log; \
	test $$status -eq 0 && grep -qx 'BENCH PASS' $(MBIST_BUILD)/$*/sim.log && \
		! grep -q 'BENCH FAIL' $(MBIST_BUILD)/$*/sim.log && grep -q '^MBIST runs [1-9]' $(MBIST_BUILD)/$*/sim.log || \
		{ echo "MBIST FAIL: $* on the final netlists"; tail -5 $(MBIST_BUILD)/$*/sim.log; exit 1; }
	@echo "MBIST PASS: $* on the final netlists"
