# ============================================================================
# power.mk : power per workload, its shares, IR drop across levels
# ============================================================================

include tools/tools.mk
include rtl/sources.mk

.PHONY: power-shares power-slow power-table ir-share power-cases power-top-views

# Each run takes the thread count of tools.mk, so runs go one at a time.
.NOTPARALLEL:

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

POWER_BUILD ?= build/power

# Final layouts. An empty POWER_TOP_SPEF makes a trial on a placed top, with
# parasitics estimated from its placement: the shares are then printed but
# the check fails.
POWER_TOP_DB       ?= build/dcache/6_final.odb
POWER_TOP_SPEF     ?= build/dcache/6_final.spef
POWER_BANK_NETLIST ?= build/dcache_bank/6_final.v
POWER_BANK_SPEF    ?= build/dcache_bank/6_final.spef
POWER_BANK_LIB     ?= build/dcache_bank/dcache_bank_typ.lib

POWER_TOP       := dcache
POWER_BANK      := dcache_bank
POWER_INSTANCES := u_bank0 u_bank1 u_bank2 u_bank3

# Typical corner, where the power figures are taken
POWER_KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_SRAM_LIBS := $(POWER_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
                   $(POWER_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
POWER_CELL_LIBS := $(POWER_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_LIBS      := $(POWER_CELL_LIBS) $(POWER_SRAM_LIBS)
POWER_RC_SCRIPT := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
POWER_SDC       := constraints/dcache/dcache.sdc

# Slow corner (1.08 V, 125 C), for the full-load figure alone
POWER_SLOW_SRAM_LIBS := $(POWER_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                        $(POWER_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
POWER_SLOW_CELL_LIBS := $(POWER_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# ----------------------------------------------------------------------------
# Workloads and window
# ----------------------------------------------------------------------------

# The window opens where the bench starts its own measurement, after reset,
# the tag clearing and the warm-up, and spans this many clk_core cycles. A
# quarter of the bench's 8,000 full-load cycles keeps that dump near 340 MB.
POWER_WORKLOADS := full_load quarter_load idle
POWER_CYCLES    ?= 2000
POWER_PERIOD    := 8.573

# Limits from "Vestryn-DC Data Cache: Specification", section 1, as shares
# of full-load power
POWER_IDLE_LIMIT    := 15
POWER_QUARTER_LIMIT := 40

POWER_BENCH := tb/dcache_tb_pkg.sv tb/cache_model.sv tb/memory_model.sv \
               tb/ahb_master.sv tb/jtag_driver.sv tb/dcache_tb.sv
POWER_TOP_NETLIST := $(POWER_BUILD)/top/$(POWER_TOP).v
POWER_TOP_SPEF_READ = $(if $(POWER_TOP_SPEF),$(POWER_BUILD)/top/$(POWER_TOP).spef,$(POWER_BUILD)/top/estimated.spef)

# ----------------------------------------------------------------------------
# Top netlist and parasitics
# ----------------------------------------------------------------------------

power-top-views:
	@mkdir -p $(POWER_BUILD)/top
	@rm -f $(POWER_TOP_NETLIST) $(POWER_BUILD)/top/estimated.spef
	@POWER_TOP=$(POWER_TOP) POWER_TOP_DB=$(POWER_TOP_DB) \
	POWER_TOP_VIEW_LIBS="$(POWER_LIBS) $(POWER_BANK_LIB)" \
	POWER_TOP_VIEW_NETLIST=$(POWER_TOP_NETLIST) \
	POWER_TOP_VIEW_SPEF=$(if $(POWER_TOP_SPEF),none,$(POWER_BUILD)/top/estimated.spef) \
	POWER_RC_SCRIPT=$(POWER_RC_SCRIPT) \
	$(call PNR_CMD,checks/power_views.tcl,$(POWER_BUILD)/top/views.log) > /dev/null 2>&1; \
	status=$$?; grep '^POWER' $(POWER_BUILD)/top/views.log; \
	test $$status -eq 0 && test -s $(POWER_TOP_NETLIST) || \
		{ grep -q '^POWER FAIL' $(POWER_BUILD)/top/views.log || \
		  { echo "POWER FAIL: the top views session ended in an error"; tail -3 $(POWER_BUILD)/top/views.log; }; exit 1; }
	@# Slashes inside names, as in the netlist; the header keeps its divider
	@if [ -n "$(POWER_TOP_SPEF)" ]; then \
		test -s $(POWER_TOP_SPEF) || { echo "POWER FAIL: $(POWER_TOP_SPEF) is missing"; exit 1; }; \
		sed '/^\*DIVIDER/!s#/#__#g' $(POWER_TOP_SPEF) > $(POWER_BUILD)/top/$(POWER_TOP).spef; \
	fi

# ----------------------------------------------------------------------------
# One workload: window, netlist simulation and power
# ----------------------------------------------------------------------------

# $(call power_file_list,files,list)
define power_file_list
	@for file in $(1); do echo $$file; done > $(2)
endef

# Power session on one workload's run: writes PREFIX.txt and PREFIX.log.
# The corner is the typical one unless its cell libraries and name are given.
# $(call power_session,workload,simulation log,SRAM libraries,prefix[,cell libraries,corner])
define power_session
	read from to end < $(POWER_BUILD)/$(1)/window; \
	rm -f $(4).txt; \
	POWER_WORKLOAD=$(1) POWER_TOP=$(POWER_TOP) POWER_BANK=$(POWER_BANK) \
	POWER_BANK_INSTANCES="$(POWER_INSTANCES)" POWER_CORNER=$(if $(6),$(6),typical) \
	POWER_LIBS="$(if $(5),$(5),$(POWER_CELL_LIBS)) $(3)" POWER_SRAM_LIBS="$(3)" \
	POWER_BANK_NETLIST=$(POWER_BANK_NETLIST) POWER_BANK_SPEF=$(POWER_BANK_SPEF) \
	POWER_TOP_NETLIST=$(POWER_TOP_NETLIST) POWER_TOP_SPEF=$(POWER_TOP_SPEF_READ) \
	POWER_TOP_PARASITICS=$(if $(POWER_TOP_SPEF),extracted,estimated) \
	POWER_SDC=$(POWER_SDC) POWER_MODE=func \
	POWER_SIM_LOG=$(2) POWER_SIM_STATUS=$(POWER_BUILD)/$(1)/sim.status \
	POWER_RTL_LOG=$(POWER_BUILD)/$(1)/rtl.log POWER_CYCLES=$(POWER_CYCLES) \
	POWER_VCD=$(POWER_BUILD)/$(1)/activity.vcd POWER_SCOPE=power_tb/bench/dut \
	POWER_FROM_NS=$$from POWER_TO_NS=$$to POWER_RESULT=$(4).txt \
	$(call PNR_CMD,checks/power.tcl,$(4).log) > /dev/null 2>&1 || true
endef

# The RTL run gives the bench's window. The netlist run dumps the activity
# over the first POWER_CYCLES cycles of it and must then pass the bench.
power-run-%: power-top-views
	@rm -rf $(POWER_BUILD)/$*; mkdir -p $(POWER_BUILD)/$*
	$(call power_file_list,$(RTL_ALL) $(KIT_SRAM_MODELS) $(KIT_CELL_MODELS) $(POWER_BENCH),$(POWER_BUILD)/$*/rtl.f)
	$(call power_file_list,$(KIT_SRAM_MODELS) $(KIT_CELL_MODELS) $(POWER_BANK_NETLIST) $(POWER_TOP_NETLIST) \
		$(POWER_BENCH) checks/power_tb.sv,$(POWER_BUILD)/$*/netlist.f)
	@$(call CHECK_SIM_CMD,$(POWER_BUILD)/$*/rtl.f,dcache_tb,+test=$*) > $(POWER_BUILD)/$*/rtl.log 2>&1 || \
		{ echo "POWER FAIL: the RTL run of $* failed"; tail -3 $(POWER_BUILD)/$*/rtl.log; exit 1; }
	@start=$$(awk '$$1 == "FIGURE" && $$2 == "window_start_ns" { print $$3 }' $(POWER_BUILD)/$*/rtl.log); \
	end=$$(awk '$$1 == "FIGURE" && $$2 == "window_end_ns" { print $$3 }' $(POWER_BUILD)/$*/rtl.log); \
	test -n "$$start" -a -n "$$end" || { echo "POWER FAIL: the RTL run of $* gives no window"; exit 1; }; \
	to=$$(awk -v start=$$start -v cycles=$(POWER_CYCLES) -v period=$(POWER_PERIOD) \
		'BEGIN { printf "%.3f", start + cycles * period }'); \
	awk -v to=$$to -v end=$$end 'BEGIN { exit !(to <= end) }' || \
		{ echo "POWER FAIL: $(POWER_CYCLES) cycles from $$start ns pass the bench's window end at $$end ns"; exit 1; }; \
	echo "$$start $$to $$end" > $(POWER_BUILD)/$*/window; \
	echo "POWER $*: window $$start to $$to ns, inside the bench's $$start to $$end ns"
	@read from to end < $(POWER_BUILD)/$*/window; \
	$(call NETLIST_SIM_CMD,$(POWER_BUILD)/$*/netlist.f,power_tb,+test=$* +power_from_ns=$$from +power_to_ns=$$to \
		+power_vcd=$(POWER_BUILD)/$*/activity.vcd) > $(POWER_BUILD)/$*/sim.log 2>&1; \
	echo $$? > $(POWER_BUILD)/$*/sim.status
	@$(call power_session,$*,$(POWER_BUILD)/$*/sim.log,$(POWER_SRAM_LIBS),$(POWER_BUILD)/$*/power)
	@$(call power_result,$*,$(POWER_BUILD)/$*/power)

# $(call power_result,workload,prefix)
define power_result
	grep '^POWER' $(2).log; \
	test -s $(2).txt && ! grep -q '^POWER FAIL' $(2).log || \
		{ grep -q '^POWER FAIL' $(2).log || \
		  { echo "POWER FAIL: the power session of $(1) ended in an error"; tail -3 $(2).log; }; exit 1; }
endef

# ----------------------------------------------------------------------------
# Shares
# ----------------------------------------------------------------------------

power-shares: $(addprefix power-run-,$(POWER_WORKLOADS))
	@tclsh checks/power_shares.tcl $(POWER_IDLE_LIMIT) $(POWER_QUARTER_LIMIT) \
		$(foreach workload,$(POWER_WORKLOADS),$(POWER_BUILD)/$(workload)/power.txt)

# ----------------------------------------------------------------------------
# Slow corner and the table of figures
# ----------------------------------------------------------------------------

# The full-load activity again, with the slow corner's cell and SRAM
# Liberty. Both levels keep their one extraction of the final layout.
power-slow: power-run-full_load
	@$(call power_session,full_load,$(POWER_BUILD)/full_load/sim.log,$(POWER_SLOW_SRAM_LIBS),$(POWER_BUILD)/full_load/power_slow,$(POWER_SLOW_CELL_LIBS),slow)
	@$(call power_result,full_load,$(POWER_BUILD)/full_load/power_slow)

# POWER_RUN names the run in every row of the table.
POWER_RUN ?= $(notdir $(POWER_BUILD))

# The table is written whatever the shares give, and the target then
# fails as the share check does.
power-table: $(addprefix power-run-,$(POWER_WORKLOADS)) power-slow
	@tclsh checks/power_table.tcl $(POWER_RUN) $(POWER_IDLE_LIMIT) $(POWER_QUARTER_LIMIT) \
		$(foreach workload,$(POWER_WORKLOADS),$(POWER_BUILD)/$(workload)/power.txt) \
		$(POWER_BUILD)/full_load/power_slow.txt > $(POWER_BUILD)/table.rst; \
	status=$$?; cat $(POWER_BUILD)/table.rst; test $$status -eq 0
	@tclsh checks/power_shares.tcl $(POWER_IDLE_LIMIT) $(POWER_QUARTER_LIMIT) \
		$(foreach workload,$(POWER_WORKLOADS),$(POWER_BUILD)/$(workload)/power.txt)

# ----------------------------------------------------------------------------
# IR drop across levels
# ----------------------------------------------------------------------------

# The specification's 2% per rail at 1.25 times full-load power is 1.6% at
# the full-load power that the sign-off reports use ("Vestryn-DC Data Cache:
# Specification", section 10.5). Each level's own share is judged by the
# sign-off command, and the sum of the two levels' drops here.
IR_LIMIT       := 1.6
IR_TOP_NAME    ?= $(POWER_TOP)
IR_BANK_NAME   ?= $(POWER_BANK)
IR_TOP_REPORT  ?= build/signoff/$(IR_TOP_NAME)/report.json
IR_BANK_REPORT ?= build/signoff/$(IR_BANK_NAME)/report.json

# Each report must carry its configuration's name, so that the levels'
# reports are not swapped or taken from another release.
ir-share:
	@tclsh checks/ir_share.tcl $(IR_LIMIT) $(IR_TOP_NAME) $(IR_TOP_REPORT) $(IR_BANK_NAME) $(IR_BANK_REPORT)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each case in tests/cases must be rejected with its script's own failure
# line. The power session cases reuse the idle run, the fastest of the three.
POWER_CASES := $(POWER_BUILD)/cases

power-cases: power-run-idle power-run-full_load
	@rm -rf $(POWER_CASES); mkdir -p $(POWER_CASES)
	@tclsh tests/cases/power_sram_no_clock_energy.tcl $(word 1,$(POWER_SRAM_LIBS)) \
		$(POWER_CASES)/$(notdir $(word 1,$(POWER_SRAM_LIBS))) > /dev/null || exit 1
	@$(call power_session,idle,$(POWER_BUILD)/idle/sim.log,$(POWER_CASES)/$(notdir $(word 1,$(POWER_SRAM_LIBS))) \
		$(word 2,$(POWER_SRAM_LIBS)),$(POWER_CASES)/power_sram_no_clock_energy)
	@tclsh tests/cases/power_sram_counts_dropped.tcl $(POWER_BUILD)/idle/sim.log $(POWER_CASES)/sim_dropped.log > /dev/null || exit 1
	@$(call power_session,idle,$(POWER_CASES)/sim_dropped.log,$(POWER_SRAM_LIBS),$(POWER_CASES)/power_sram_counts_dropped)
	@for case in power_sram_no_clock_energy power_sram_counts_dropped; do \
		test -s $(POWER_CASES)/$$case.txt && { echo "tests/cases/$$case.tcl: the check passed a bad input"; exit 1; }; \
		grep -q '^POWER FAIL' $(POWER_CASES)/$$case.log || { echo "tests/cases/$$case.tcl: the check did not run"; exit 1; }; \
		echo "tests/cases/$$case.tcl: rejected"; grep '^POWER FAIL' $(POWER_CASES)/$$case.log; \
	done
	@for case in tests/cases/power_shares_*/; do \
		tclsh checks/power_shares.tcl $(POWER_IDLE_LIMIT) $(POWER_QUARTER_LIMIT) \
			$(foreach workload,$(POWER_WORKLOADS),$${case}$(workload).txt) > $(POWER_CASES)/shares.log 2>&1 && \
			{ echo "$$case: the check passed a bad input"; exit 1; }; \
		grep -q '^FAIL: power shares' $(POWER_CASES)/shares.log || { echo "$$case: the check did not run"; exit 1; }; \
		echo "$$case: rejected"; grep '^FAIL' $(POWER_CASES)/shares.log; \
	done
	@# A bank's cells raised by 1 mW in a copy of the full-load result, so its
	@# levels no longer add up to its total
	@awk '$$1 == "level_part_mw" && $$2 == "u_bank0" { $$4 = sprintf("%.4f", $$4 + 1.0) } { print }' \
		$(POWER_BUILD)/full_load/power.txt > $(POWER_CASES)/power_table_level_raised.txt
	@tclsh checks/power_table.tcl case $(POWER_IDLE_LIMIT) $(POWER_QUARTER_LIMIT) \
		$(POWER_CASES)/power_table_level_raised.txt > $(POWER_CASES)/table.log 2>&1 && \
		{ echo "power_table_level_raised: the check passed a bad input"; exit 1; }; \
	grep -q '^FAIL: power table' $(POWER_CASES)/table.log || { echo "power_table_level_raised: the check did not run"; exit 1; }; \
	echo "power_table_level_raised: rejected"; grep '^FAIL' $(POWER_CASES)/table.log
	@for case in tests/cases/ir_*/; do \
		tclsh checks/ir_share.tcl $(IR_LIMIT) $(POWER_TOP) $${case}$(POWER_TOP).json \
			$(POWER_BANK) $${case}$(POWER_BANK).json > $(POWER_CASES)/ir.log 2>&1 && \
			{ echo "$$case: the check passed a bad input"; exit 1; }; \
		grep -q '^FAIL: IR share' $(POWER_CASES)/ir.log || { echo "$$case: the check did not run"; exit 1; }; \
		echo "$$case: rejected"; grep '^FAIL' $(POWER_CASES)/ir.log; \
	done
