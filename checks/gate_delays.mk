# ============================================================================
# gate_delays.mk : final netlists simulated with SDF and timing checks
# ============================================================================

include tools/tools.mk
include rtl/sources.mk
include checks/flops.mk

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
GATE_TOP_SDC      ?= constraints/dcache/dcache.sdc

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
# $(call gate_sdf,level,corner,lefs,libs,def,spef,dropped cells,arrival sdc,arrival clocks)
define gate_sdf
	@mkdir -p $(GATE_SDF_DIR)
	@for file in $(3) $(4) $(5) $(6); do \
		test -s $$file || { echo "GATE FAIL: no input $$file"; exit 1; }; \
	done
	@NUM_THREADS=$(THREADS) SDF_LEFS="$(3)" SDF_LIBS="$(4)" SDF_DEF=$(5) SDF_SPEF=$(6) \
	SDF_DROP_CELLS="$(7)" SDF_ARRIVAL_SDC="$(8)" SDF_ARRIVAL_CLOCKS="$(9)" SDF_OUT=$(GATE_SDF_DIR)/$(1)_$(2).sdf \
	$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit checks/gate_delays_sdf.tcl \
		> $(GATE_SDF_DIR)/$(1)_$(2).log 2>&1 || { tail -20 $(GATE_SDF_DIR)/$(1)_$(2).log; exit 1; }
	@grep -q '^SDF .* cells written' $(GATE_SDF_DIR)/$(1)_$(2).log || \
		{ echo "GATE FAIL: $(1) $(2) SDF not written"; exit 1; }
	@{ echo "$(1) $(2): $(6)"; sha256sum $(5) $(6); } > $(GATE_SDF_DIR)/$(1)_$(2).inputs
	@echo "$(1) $(2): $$(grep '^SDF ' $(GATE_SDF_DIR)/$(1)_$(2).log | cut -d: -f2-)"
	@echo "$(1) $(2): $$(grep -E '^(Drivers without|Found [0-9]+ partially)' $(GATE_SDF_DIR)/$(1)_$(2).log | tr '\n' ' ')"
endef

gate-delays-sdf: $(foreach corner,$(GATE_CORNERS),gate-sdf-dcache_bank-$(corner) gate-sdf-dcache-$(corner))

$(foreach corner,$(GATE_CORNERS),$(eval \
gate-sdf-dcache_bank-$(corner): ; $$(call gate_sdf,dcache_bank,$(corner),$(GATE_BANK_LEFS),$(call gate_bank_libs,$(corner)),$(GATE_BANK_DEF),$(GATE_BANK_SPEF_$(corner)),)))
$(foreach corner,$(GATE_CORNERS),$(eval \
gate-sdf-dcache-$(corner): gate-sdf-dcache_bank-$(corner) ; $$(call gate_top_level,$(corner))))

# $(call gate_top_level,corner)
define gate_top_level
$(call gate_sdf,dcache,$(1),$(GATE_TOP_LEFS),$(call gate_top_libs,$(1)),$(GATE_TOP_DEF),$(GATE_TOP_SPEF_$(1)),dcache_bank,$(GATE_TOP_SDC),clk_core hclk tck)
	@grep '^Mean clock arrival' $(GATE_SDF_DIR)/dcache_$(1).log | sed 's/^/dcache $(1): /'
$(call gate_blocks,$(1))
endef

# The top's wires into each bank, folded into that bank's own copy:
# $(call gate_blocks,corner)
define gate_blocks
	@tclsh checks/gate_delays_blocks.tcl $(GATE_SDF_DIR)/dcache_$(1).sdf $(GATE_SDF_DIR)/dcache_bank_$(1).sdf \
		$(GATE_SDF_DIR)/dcache_$(1)_blocks $(GATE_BANKS) > $(GATE_SDF_DIR)/dcache_$(1)_blocks.log 2>&1; \
	status=$$?; sed 's/^blocks: /dcache $(1): /' $(GATE_SDF_DIR)/dcache_$(1)_blocks.log; test $$status -eq 0
endef

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# SDF arguments: the bank alone, or the top with the bank's file at each of
# its four instances. $(call gate_bank_sdf,corner,scope)
gate_bank_sdf = $(call DELAY_SIM_SDF,$(GATE_MTM_$(1)),$(2),$(GATE_SDF_DIR)/dcache_bank_$(1).sdf)
gate_top_sdf  = $(call DELAY_SIM_SDF,$(GATE_MTM_$(1)),$(2),$(GATE_SDF_DIR)/dcache_$(1)_blocks.sdf) \
                $(foreach bank,$(GATE_BANKS),$(call DELAY_SIM_SDF,$(GATE_MTM_$(1)),$(2).$(bank),$(GATE_SDF_DIR)/dcache_$(1)_blocks_$(bank).sdf))

# Flops on the chains, counted as the scan shift check counts them
gate_flops     = $(call scan_flops,$(GATE_BANK_NETLIST))
gate_top_flops = $(call scan_top_flops,$(GATE_TOP_NETLIST),$(GATE_BANK_NETLIST))

# The top's shift is bounded to 3,000 bits: its longest chains hold 2,728
# flops (chains 8 to 10 of the routed top), and a shift through all 19,764
# took 13 minutes with delays. A longer chain fails the run.
GATE_SCAN_SHIFT_TOP ?= 3000

# The runs: name, files, top, SDF scope, level and plusargs
GATE_RUNS := traffic_random traffic_directed traffic_ahb mbist scan_bank scan_top

gate_files_traffic_random   = $(GATE_MODELS) $(GATE_BANK_NETLIST) $(GATE_TOP_NETLIST) $(GATE_TRAFFIC_BENCH) checks/gate_delays_tb.sv
gate_files_traffic_directed = $(gate_files_traffic_random)
gate_files_traffic_ahb      = $(gate_files_traffic_random)
gate_files_mbist            = $(GATE_MODELS) $(GATE_BANK_NETLIST) $(GATE_TOP_NETLIST) $(GATE_MBIST_BENCH) checks/gate_delays_tb.sv
gate_files_scan_bank        = $(GATE_MODELS) $(GATE_BANK_NETLIST) checks/scan_shift_tb.sv
gate_files_scan_top         = $(GATE_MODELS) $(GATE_BANK_NETLIST) $(GATE_TOP_NETLIST) checks/scan_shift_tb.sv

gate_top_traffic_random   = gate_delays_tb
gate_top_traffic_directed = gate_delays_tb
gate_top_traffic_ahb      = gate_delays_tb
gate_top_mbist            = gate_delays_tb
gate_top_scan_bank        = scan_shift_tb
gate_top_scan_top         = scan_shift_tb

gate_sdf_traffic_random   = $(call gate_top_sdf,$(1),gate_delays_tb.bench.dut)
gate_sdf_traffic_directed = $(call gate_top_sdf,$(1),gate_delays_tb.bench.dut)
gate_sdf_traffic_ahb      = $(call gate_top_sdf,$(1),gate_delays_tb.bench.dut)
gate_sdf_mbist            = $(call gate_top_sdf,$(1),gate_delays_tb.run.bench.dut)
gate_sdf_scan_bank        = $(call gate_bank_sdf,$(1),scan_shift_tb.dut)
gate_sdf_scan_top         = $(call gate_top_sdf,$(1),scan_shift_tb.dut)

# Each clock's lead is its mean arrival at the top's registers, from the
# SDF step. The scan testbench samples half a 40 ns period after its edge
# and takes no lead. $(call gate_leads,corner)
gate_lead  = $$(awk '$$1 == "$(2)" { print $$2 }' $(GATE_SDF_DIR)/dcache_$(1).sdf.arrival)
gate_leads = +core_lead_ns=$(call gate_lead,$(1),clk_core) +ahb_lead_ns=$(call gate_lead,$(1),hclk) \
             +tap_lead_ns=$(call gate_lead,$(1),tck)

# A core reset reaches the ports through the reset tree: at the slow corner
# of release 2.0 the last port output went low 4.96 ns after rst_core_n fell
# (run gate_delays_2). The bench judges the ports in reset from one clk_core
# period after the fall, and the wrapper fails a run in which any of them
# stays high that long.
GATE_RESET_SETTLE_NS := 8.573
gate_reset_args = $(call gate_leads,$(1)) +core_reset_settle_ns=$(GATE_RESET_SETTLE_NS)

gate_args_traffic_random   = +test=random +seed=1 $(call gate_reset_args,$(1))
gate_args_traffic_directed = +test=directed $(call gate_reset_args,$(1))
gate_args_traffic_ahb      = +test=ahb $(call gate_reset_args,$(1))
gate_args_mbist            = +define+GATE_MBIST +test=mbist $(call gate_reset_args,$(1))
gate_args_scan_bank        = +flops=$(gate_flops)
gate_args_scan_top         = +define+SCAN_TOP +flops=$(gate_top_flops) +shift=$(GATE_SCAN_SHIFT_TOP)

# The first stage of each synchroniser samples data from another clock, so
# its setup and hold checks fire by design (20 at the AHB side's
# acknowledgement in the slow ahb run of release 2.0). They are counted
# apart and not judged; the crossings themselves are the sign-off command's.
#
# Resets: runs of the bench wrapper judge violations from the release of
# the last power-on reset, because until then registers start unknown and
# the first edges of the gated clocks carry unknown values, on which the
# kit models' checks fire. They also leave out the time while any reset is
# low, because its assertion is asynchronous and clears registers between
# clock edges. The checks at each release (recovery, removal) and after it
# count. Violations left out are listed and counted apart. The scan
# testbench holds its resets and is judged throughout.
gate_reset_traffic_random   = yes
gate_reset_traffic_directed = yes
gate_reset_traffic_ahb      = yes
gate_reset_mbist            = yes
gate_reset_scan_bank        = no
gate_reset_scan_top         = no

# Pass line of each bench
gate_pass_traffic_random   = BENCH PASS
gate_pass_traffic_directed = BENCH PASS
gate_pass_traffic_ahb      = BENCH PASS
gate_pass_mbist            = BENCH PASS
gate_pass_scan_bank        = SCAN PASS
gate_pass_scan_top         = SCAN PASS

# A run passes when the simulator ends with status 0, the bench prints its
# pass line and no failure, every cell, path, wire and check of each SDF is
# applied with no parse error or skipped construct (checks/gate_delays_annotation.tcl
# says which port wires under half a time step may stay out), and no timing
# check is violated. $(call gate_run,run,corner)
define gate_run
	@rm -rf $(GATE_BUILD)/$(1)_$(2); mkdir -p $(GATE_BUILD)/$(1)_$(2)
	@for file in $(gate_files_$(1)); do echo $$file; done > $(GATE_BUILD)/$(1)_$(2)/files.f
	@start=$$(date +%s); \
	$(call DELAY_SIM_CMD,$(GATE_BUILD)/$(1)_$(2)/files.f,$(gate_top_$(1)),$(call gate_sdf_$(1),$(2)),$(GATE_BUILD)/$(1)_$(2)/violations.tsv,$(call gate_args_$(1),$(2))) \
		> $(GATE_BUILD)/$(1)_$(2)/sim.log 2>&1; \
	echo "$$? $$(( $$(date +%s) - start ))" > $(GATE_BUILD)/$(1)_$(2)/status
	@$(call DELAY_SIM_RECORD,$(GATE_BUILD)/$(1)_$(2)/sim.log,$(GATE_BUILD)/$(1)_$(2)/violations.tsv) \
		> $(GATE_BUILD)/$(1)_$(2)/record.txt; \
	record=$$?; read status seconds < $(GATE_BUILD)/$(1)_$(2)/status; \
	log=$(GATE_BUILD)/$(1)_$(2)/sim.log; verdict=PASS; \
	echo "GATE $(1) $(2): exit status $$status, wall time $$seconds s"; \
	grep -E '^(MBIST runs|MBIST run [0-9]+:|TRAFFIC (clock|resets)|INFO [0-9]+ requests|SCAN: [0-9]+ flops)' $$log | \
		sed 's/^/  /'; \
	sed 's/^/  /' $(GATE_BUILD)/$(1)_$(2)/record.txt | head -40; \
	test $$record -eq 0 || verdict=FAIL; \
	test $$status -eq 0 || verdict=FAIL; \
	grep -qx '$(gate_pass_$(1))' $$log || { echo "  no pass line"; grep -m 3 -E '^ERROR|FAIL' $$log | sed 's/^/  /'; verdict=FAIL; }; \
	! grep -qE 'BENCH FAIL|SCAN FAIL|TRAFFIC FAIL' $$log || verdict=FAIL; \
	release=0; \
	if test $(gate_reset_$(1)) = yes; then \
		release=$$(sed -n 's/^TRAFFIC resets released at \([0-9.]*\) ns$$/\1/p' $$log | head -1); \
		test -n "$$release" || { echo "  no reset release"; verdict=FAIL; release=0; }; \
	fi; \
	test $$record -ne 0 || tclsh checks/gate_delays_annotation.tcl $(GATE_BUILD)/$(1)_$(2)/record.txt $(GATE_MTM_$(2)) || \
		verdict=FAIL; \
	awk -v release=$$release \
		'FILENAME == ARGV[1] { if ($$1 == "TRAFFIC" && $$2 == "reset") { low[pulses] = $$6; high[pulses] = $$8; pulses++ } next } \
		$$1 == "violation" && $$3 ~ /_sync\.stage1_q\$$/ && $$5 ~ /^\$$(setup|hold|setuphold)$$/ { crossing++; next } \
		$$1 == "violation" { during = $$2 < release; \
		                     for (i = 0; i < pulses; i++) if ($$2 >= low[i] && $$2 < high[i]) during = 1; \
		                     if (during) early++; else late++ } \
		END { printf "  violations outside resets: %d, in the power-on reset (to %.3f ns) or a later pulse: %d\n", \
		             late, release, early; \
		      printf "  data checks at synchroniser first stages, not judged: %d\n", crossing; \
		      if (late) bad = 1; exit bad }' \
		$$log $(GATE_BUILD)/$(1)_$(2)/record.txt || verdict=FAIL; \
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
# run on it must fail: with a violation at the instance that the case names,
# or, where the case names a fault (a CASE_FAULT line), with that fault in
# the run's verdict.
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
		fault=$$(sed -n 's/^CASE_FAULT //p' $(GATE_CASES)/$$name/case.log); \
		if test -n "$$fault"; then \
			grep -F "not all of" $(GATE_CASES)/$$name/run.log | grep -qF "$$fault" || \
				{ echo "$$case: no fault '$$fault' in the verdict"; exit 1; }; \
		else \
			grep -qF ".$$instance " $(GATE_CASES)/$$name/scan_bank_slow/record.txt || \
				{ echo "$$case: no violation at $$instance"; exit 1; }; \
		fi; \
		echo "$$case: rejected"; \
		grep '^GATE' $(GATE_CASES)/$$name/run.log; \
		grep -F "not all of" $(GATE_CASES)/$$name/run.log; \
		grep -m 4 '^violation' $(GATE_CASES)/$$name/scan_bank_slow/record.txt | sed 's/^/  /'; \
	done
