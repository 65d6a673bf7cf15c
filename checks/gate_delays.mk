# ============================================================================
# gate_delays.mk : final netlists simulated with SDF and timing checks
# ============================================================================

include tools/tools.mk
include rtl/sources.mk

.PHONY: gate-delays gate-delays-sdf gate-delays-cases

# Each run takes the thread count of tools.mk, so runs go one at a time.
.NOTPARALLEL:

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

GATE_BUILD    ?= build/gate_delays
GATE_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
GATE_KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# The routed netlists and layouts of both levels, and the bank's timing
# views, which the top's timer needs for the bank's pins
GATE_BANK_NETLIST ?= build/dcache_bank/6_final.v
GATE_BANK_DEF     ?= build/dcache_bank/6_final.def
GATE_TOP_NETLIST  ?= build/dcache/6_final.v
GATE_TOP_DEF      ?= build/dcache/6_final.def
GATE_BANK_VIEWS   ?= build/dcache_bank/final

# Parasitics as the sign-off command extracted them. The flow's own
# extraction, equal to sign-off's to 0.1 ps, can be named instead:
# GATE_BANK_SPEF_slow=build/dcache_bank/extract/6_final_slow.spef
GATE_BANK_SPEF_DIR ?= build/signoff/dcache_bank/parasitics
GATE_TOP_SPEF_DIR  ?= build/signoff/dcache/parasitics

# Corners: cell and SRAM views, and the SDF value that each run takes
GATE_CORNERS ?= slow fast

GATE_CORNER_slow := slow_1p08V_125C
GATE_CORNER_fast := fast_1p32V_m40C
GATE_SRAM_slow   := slow_1p08V_125C
GATE_SRAM_fast   := fast_1p32V_m55C
GATE_MTM_slow    := max
GATE_MTM_fast    := min

GATE_BANK_SPEF_slow ?= $(GATE_BANK_SPEF_DIR)/$(GATE_CORNER_slow).spef
GATE_BANK_SPEF_fast ?= $(GATE_BANK_SPEF_DIR)/$(GATE_CORNER_fast).spef
GATE_TOP_SPEF_slow  ?= $(GATE_TOP_SPEF_DIR)/$(GATE_CORNER_slow).spef
GATE_TOP_SPEF_fast  ?= $(GATE_TOP_SPEF_DIR)/$(GATE_CORNER_fast).spef

# The tag SRAM's views are in the kit alone.
GATE_TAG  := RM_IHPSG13_2P_256x32_c2_bm_bist
GATE_DATA := RM_IHPSG13_1P_512x64_c2_bm_bist

GATE_BANK_LEFS := $(GATE_PLATFORM)/lef/sg13g2_tech.lef \
                  $(GATE_PLATFORM)/lef/sg13g2_stdcell.lef \
                  $(GATE_KIT)/sg13g2_sram/lef/$(GATE_TAG).lef \
                  $(GATE_PLATFORM)/lef/$(GATE_DATA).lef
GATE_TOP_LEFS  := $(GATE_PLATFORM)/lef/sg13g2_tech.lef \
                  $(GATE_PLATFORM)/lef/sg13g2_stdcell.lef \
                  $(GATE_BANK_VIEWS)/dcache_bank.lef

gate_cell_lib  = $(GATE_PLATFORM)/lib/sg13g2_stdcell_$(GATE_CORNER_$(1)).lib
gate_bank_libs = $(call gate_cell_lib,$(1)) \
                 $(GATE_KIT)/sg13g2_sram/lib/$(GATE_TAG)_$(GATE_SRAM_$(1)).lib \
                 $(GATE_PLATFORM)/lib/$(GATE_DATA)_$(GATE_SRAM_$(1)).lib
gate_top_libs  = $(call gate_cell_lib,$(1)) $(GATE_BANK_VIEWS)/dcache_bank_$(1).lib

# The kit's models with their specify blocks: the SRAMs' timing paths and
# checks stand only where FUNCTIONAL is not defined.
GATE_MODELS := $(KIT_SRAM_MODELS) $(KIT_CELL_MODELS)

GATE_TRAFFIC_BENCH := tb/dcache_tb_pkg.sv tb/cache_model.sv tb/memory_model.sv \
                      tb/ahb_master.sv tb/jtag_driver.sv tb/dcache_tb.sv
GATE_MBIST_BENCH   := $(GATE_TRAFFIC_BENCH) tb/bank_bist_probe.sv checks/mbist_final_tb.sv

GATE_BANKS := u_bank0 u_bank1 u_bank2 u_bank3

# Where the SDF files are written and read
GATE_SDF_DIR ?= $(GATE_BUILD)/sdf

# ----------------------------------------------------------------------------
# SDF
# ----------------------------------------------------------------------------

# Written afresh on every call from whatever the variables name: a few
# seconds for the bank and under a minute for the top.
# $(call gate_sdf,level,corner,lefs,libs,def,spef,dropped cells)
define gate_sdf
	@mkdir -p $(GATE_SDF_DIR)
	@for file in $(3) $(4) $(5) $(6); do \
		test -s $$file || { echo "GATE FAIL: no input $$file"; exit 1; }; \
	done
	@NUM_THREADS=$(THREADS) SDF_LEFS="$(3)" SDF_LIBS="$(4)" SDF_DEF=$(5) SDF_SPEF=$(6) \
	SDF_DROP_CELLS="$(7)" SDF_OUT=$(GATE_SDF_DIR)/$(1)_$(2).sdf \
	$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit checks/gate_delays_sdf.tcl \
		> $(GATE_SDF_DIR)/$(1)_$(2).log 2>&1 || { tail -20 $(GATE_SDF_DIR)/$(1)_$(2).log; exit 1; }
	@grep -q '^SDF .* cells written' $(GATE_SDF_DIR)/$(1)_$(2).log || \
		{ echo "GATE FAIL: $(1) $(2) SDF not written"; exit 1; }
	@{ echo "$(1) $(2): $(6)"; sha256sum $(5) $(6); } > $(GATE_SDF_DIR)/$(1)_$(2).inputs
	@echo "$(1) $(2): $$(grep '^SDF ' $(GATE_SDF_DIR)/$(1)_$(2).log | cut -d: -f2-)"
	@echo "$(1) $(2): $$(grep -E '^Found [0-9]+ (unannotated|partially)' $(GATE_SDF_DIR)/$(1)_$(2).log | tr '\n' ' ')"
endef

gate-delays-sdf: $(foreach corner,$(GATE_CORNERS),gate-sdf-dcache_bank-$(corner) gate-sdf-dcache-$(corner))

$(foreach corner,$(GATE_CORNERS),$(eval \
gate-sdf-dcache_bank-$(corner): ; $$(call gate_sdf,dcache_bank,$(corner),$(GATE_BANK_LEFS),$(call gate_bank_libs,$(corner)),$(GATE_BANK_DEF),$(GATE_BANK_SPEF_$(corner)),)))
$(foreach corner,$(GATE_CORNERS),$(eval \
gate-sdf-dcache-$(corner): ; $$(call gate_sdf,dcache,$(corner),$(GATE_TOP_LEFS),$(call gate_top_libs,$(corner)),$(GATE_TOP_DEF),$(GATE_TOP_SPEF_$(corner)),dcache_bank)))

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# SDF arguments: the bank alone, or the top with the bank's file at each of
# its four instances. $(call gate_bank_sdf,corner,scope)
gate_bank_sdf = $(call DELAY_SIM_SDF,$(GATE_MTM_$(1)),$(2),$(GATE_SDF_DIR)/dcache_bank_$(1).sdf)
gate_top_sdf  = $(call DELAY_SIM_SDF,$(GATE_MTM_$(1)),$(2),$(GATE_SDF_DIR)/dcache_$(1).sdf) \
                $(foreach bank,$(GATE_BANKS),$(call gate_bank_sdf,$(1),$(2).$(bank)))

# Flops on the chains: every flop of the bank netlist, and at the top four
# banks' worth and the top's own outside the TAP
gate_flops     = $$(grep -cE '^\s*sg13g2_s?df' $(GATE_BANK_NETLIST))
gate_top_flops = $$(( 4 * $(gate_flops) + $$(grep -E '^\s*sg13g2_s?df' $(GATE_TOP_NETLIST) | grep -vc 'u_tap\.') ))

# The runs: name, files, top, SDF scope, level and plusargs
GATE_RUNS := traffic_random traffic_ahb mbist scan_bank scan_top

gate_files_traffic_random = $(GATE_MODELS) $(GATE_BANK_NETLIST) $(GATE_TOP_NETLIST) $(GATE_TRAFFIC_BENCH) checks/gate_delays_tb.sv
gate_files_traffic_ahb    = $(gate_files_traffic_random)
gate_files_mbist          = $(GATE_MODELS) $(GATE_BANK_NETLIST) $(GATE_TOP_NETLIST) $(GATE_MBIST_BENCH)
gate_files_scan_bank      = $(GATE_MODELS) $(GATE_BANK_NETLIST) checks/scan_shift_tb.sv
gate_files_scan_top       = $(GATE_MODELS) $(GATE_BANK_NETLIST) $(GATE_TOP_NETLIST) checks/scan_shift_tb.sv

gate_top_traffic_random = gate_delays_tb
gate_top_traffic_ahb    = gate_delays_tb
gate_top_mbist          = mbist_final_tb
gate_top_scan_bank      = scan_shift_tb
gate_top_scan_top       = scan_shift_tb

gate_sdf_traffic_random = $(call gate_top_sdf,$(1),gate_delays_tb.bench.dut)
gate_sdf_traffic_ahb    = $(call gate_top_sdf,$(1),gate_delays_tb.bench.dut)
gate_sdf_mbist          = $(call gate_top_sdf,$(1),mbist_final_tb.bench.dut)
gate_sdf_scan_bank      = $(call gate_bank_sdf,$(1),scan_shift_tb.dut)
gate_sdf_scan_top       = $(call gate_top_sdf,$(1),scan_shift_tb.dut)

gate_args_traffic_random = +test=random +seed=1
gate_args_traffic_ahb    = +test=ahb
gate_args_mbist          = +test=mbist
gate_args_scan_bank      = +flops=$(gate_flops)
gate_args_scan_top       = +define+SCAN_TOP +flops=$(gate_top_flops)

# Pass line of each bench
gate_pass_traffic_random = BENCH PASS
gate_pass_traffic_ahb    = BENCH PASS
gate_pass_mbist          = BENCH PASS
gate_pass_scan_bank      = SCAN PASS
gate_pass_scan_top       = SCAN PASS

# A run passes when the simulator ends with status 0, the bench prints its
# pass line and no failure, every cell, path, wire and check of each SDF is
# applied with no parse error or skipped construct, and no timing check is
# violated. $(call gate_run,run,corner)
define gate_run
	@rm -rf $(GATE_BUILD)/$(1)_$(2); mkdir -p $(GATE_BUILD)/$(1)_$(2)
	@for file in $(gate_files_$(1)); do echo $$file; done > $(GATE_BUILD)/$(1)_$(2)/files.f
	@start=$$(date +%s); \
	$(call DELAY_SIM_CMD,$(GATE_BUILD)/$(1)_$(2)/files.f,$(gate_top_$(1)),$(call gate_sdf_$(1),$(2)),$(GATE_BUILD)/$(1)_$(2)/violations.tsv,$(gate_args_$(1))) \
		> $(GATE_BUILD)/$(1)_$(2)/sim.log 2>&1; \
	echo "$$? $$(( $$(date +%s) - start ))" > $(GATE_BUILD)/$(1)_$(2)/status
	@$(call DELAY_SIM_RECORD,$(GATE_BUILD)/$(1)_$(2)/sim.log,$(GATE_BUILD)/$(1)_$(2)/violations.tsv) \
		> $(GATE_BUILD)/$(1)_$(2)/record.txt; \
	record=$$?; read status seconds < $(GATE_BUILD)/$(1)_$(2)/status; \
	log=$(GATE_BUILD)/$(1)_$(2)/sim.log; verdict=PASS; \
	echo "GATE $(1) $(2): exit status $$status, wall time $$seconds s"; \
	grep -E '^(MBIST runs|TRAFFIC|INFO [0-9]+ requests|SCAN: [0-9]+ flops)' $$log | sed 's/^/  /'; \
	sed 's/^/  /' $(GATE_BUILD)/$(1)_$(2)/record.txt | head -40; \
	test $$record -eq 0 || verdict=FAIL; \
	test $$status -eq 0 || verdict=FAIL; \
	grep -qx '$(gate_pass_$(1))' $$log || { echo "  no pass line"; verdict=FAIL; }; \
	! grep -qE 'BENCH FAIL|SCAN FAIL|TRAFFIC FAIL' $$log || verdict=FAIL; \
	awk '$$1 == "sdf" && ($$6 != $$7 || $$9 != $$10 || $$12 != $$13 || $$15 != 0 || $$17 != $$18 || $$20 != 0 || $$22 != 0) \
		{ print "  not all of " $$2 " was applied"; bad = 1 } \
		$$1 == "violations" && $$2 != 0 { bad = 1 } END { exit bad }' $(GATE_BUILD)/$(1)_$(2)/record.txt || verdict=FAIL; \
	echo "GATE $$verdict: $(1) at the $(2) corner"; \
	test $$verdict = PASS
endef

gate-delays: gate-delays-sdf
	@status=0; \
	$(foreach corner,$(GATE_CORNERS),$(foreach run,$(GATE_RUNS),\
	  $(MAKE) -s -f checks/gate_delays.mk gate-run-$(run)-$(corner) || status=1; )) \
	$(MAKE) -s -f checks/gate_delays.mk gate-traffic-ports || status=1; \
	exit $$status

$(foreach corner,$(GATE_CORNERS),$(foreach run,$(GATE_RUNS),$(eval \
gate-run-$(run)-$(corner): ; $$(call gate_run,$(run),$(corner)))))

# Every engine port, memory channel and the AHB port must carry transfers
# in the traffic runs of each corner.
gate-traffic-ports:
	@status=0; \
	for corner in $(GATE_CORNERS); do \
		cat $(GATE_BUILD)/traffic_*_$$corner/sim.log 2>/dev/null | awk -v corner=$$corner ' \
			/^TRAFFIC port / { seen[$$3] += $$4 } \
			END { n = 0; for (p in seen) { n++; if (seen[p] == 0) { print "GATE FAIL: no transfer on " p " at the " corner " corner"; bad = 1 } } \
			      if (n == 0) { print "GATE FAIL: no traffic counts at the " corner " corner"; bad = 1 } \
			      if (!bad) print "GATE PASS: transfers on all " n " ports at the " corner " corner"; exit bad }' || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each case writes a bad copy of the bank's slow SDF, and the bank's scan
# run on it must fail with a violation at the instance that the case names.
GATE_CASES  := $(GATE_BUILD)/cases
GATE_MARGIN := 0.04

gate-delays-cases: gate-sdf-dcache_bank-slow
	@mkdir -p $(GATE_CASES)
	@for case in tests/cases/gate_delays_*.tcl; do \
		name=$$(basename $$case .tcl); \
		rm -rf $(GATE_CASES)/$$name; mkdir -p $(GATE_CASES)/$$name/sdf; \
		CASE_LEFS="$(GATE_BANK_LEFS)" CASE_LIBS="$(call gate_bank_libs,slow)" CASE_NETLIST=$(GATE_BANK_NETLIST) \
		CASE_SDF_TIMED=$(GATE_SDF_DIR)/dcache_bank_slow.sdf.raw CASE_SDF=$(GATE_SDF_DIR)/dcache_bank_slow.sdf \
		CASE_OUT=$(GATE_CASES)/$$name/sdf/dcache_bank_slow.sdf CASE_MARGIN=$(GATE_MARGIN) \
		$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $$case > $(GATE_CASES)/$$name/case.log 2>&1 || \
			{ tail -5 $(GATE_CASES)/$$name/case.log; exit 1; }; \
		grep '^CASE ' $(GATE_CASES)/$$name/case.log || { echo "$$case: no bad copy written"; exit 1; }; \
		instance=$$(sed -n 's/^CASE \([^:]*\):.*/\1/p' $(GATE_CASES)/$$name/case.log); \
		$(MAKE) -s -f checks/gate_delays.mk gate-run-scan_bank-slow GATE_BUILD=$(GATE_CASES)/$$name \
			GATE_SDF_DIR=$(GATE_CASES)/$$name/sdf > $(GATE_CASES)/$$name/run.log 2>&1 && \
			{ echo "$$case: the check passed a bad SDF"; exit 1; }; \
		grep -q '^GATE FAIL' $(GATE_CASES)/$$name/run.log || { echo "$$case: the check did not run"; exit 1; }; \
		grep -qF ".$$instance " $(GATE_CASES)/$$name/scan_bank_slow/record.txt || \
			{ echo "$$case: no violation at $$instance"; exit 1; }; \
		echo "$$case: rejected"; \
		grep '^GATE' $(GATE_CASES)/$$name/run.log; \
		grep -m 4 '^violation' $(GATE_CASES)/$$name/scan_bank_slow/record.txt | sed 's/^/  /'; \
	done
