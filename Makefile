# ============================================================================
# Makefile : build, check and sign-off targets of the data cache
# ============================================================================

include tools/tools.mk
include rtl/sources.mk

.PHONY: all lint bench mutants place-bank place-top synth-top pictures \
        equiv-bank early floorplan-check check-cases checks model ci clean \
        signoff signoff-bank signoff-top signoff-checks signoff-power \
        signoff-levels signoff-mbist gate-delays layout-bank layout-top handoff

all: place-bank place-top

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

RTL := $(RTL_ALL)

# ----------------------------------------------------------------------------
# Function: lint, bench and mutants through the sign-off command
# ----------------------------------------------------------------------------

# Kit models read in place: SRAM behaviour and the clock-gate cell
KIT_SIM := -DFUNCTIONAL $(KIT_SRAM_MODELS) $(addprefix -v ,$(KIT_CELL_MODELS))

lint:
	verilator --lint-only -Wall -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module dcache rtl/lint.vlt $(RTL) $(KIT_SIM)

bench:
	signoff lock
	signoff run signoff/dcache.toml --only lock,design,bench
	signoff run signoff/dcache_bank.toml --only lock,design,bench

# Each level's mutants in a folder of their own, so the bench results stay
mutants:
	signoff run signoff/dcache.toml --only mutants -j 8 --out build/signoff/dcache_mutants
	signoff run signoff/dcache_bank.toml --only mutants -j 8 --out build/signoff/dcache_bank_mutants

# ----------------------------------------------------------------------------
# Layout through placement
# ----------------------------------------------------------------------------

place-bank:
	$(MAKE) -f flow/bank.mk place abstract views picture

# The early checks take the placed bank's views.
synth-top: place-bank
	$(MAKE) -f flow/top.mk synth BANK_VIEWS=build/dcache_bank

place-top: place-bank
	$(MAKE) -f flow/top.mk place picture

pictures: place-bank place-top

floorplan-check: place-bank
	$(MAKE) -f flow/bank.mk check check-cases

# ----------------------------------------------------------------------------
# Equivalence of the placed bank with its RTL
# ----------------------------------------------------------------------------

equiv-bank: place-bank
	$(MAKE) -f flow/bank.mk equiv

# ----------------------------------------------------------------------------
# Early sign-off: constraints and taps of each level before routing
# ----------------------------------------------------------------------------

early: place-bank synth-top
	signoff run signoff/dcache_bank.toml --early build/dcache_bank/3_place.def
	signoff run signoff/dcache.toml --early build/dcache/synth.v -D bank_views=build/dcache_bank

# ----------------------------------------------------------------------------
# The project's own checks: clock-gating share, reset, scan shift
# ----------------------------------------------------------------------------

checks: place-bank place-top
	$(MAKE) -f checks/checks.mk gating xprop scan-shift checks-cases

# ----------------------------------------------------------------------------
# Sign-off: every level from a clean checkout to GDS, the sign-off command
# and the project's own scripts on the routed design (outside CI)
# ----------------------------------------------------------------------------

# Both levels are laid out from the sources, and each is signed off with
# the project's checks. Each step is a target of its own and make runs on
# past a failed one, so that one call lists every failure.
# SIGNOFF_OPTIONS=--record writes each level's figures to runs/signoff.csv,
# for a run that is to be committed.
SIGNOFF_OPTIONS ?=

# The bank's run comes first, since the top's check of its levels reads it,
# and the top's steps run whatever its verdict.
signoff:
	$(MAKE) -k signoff-bank; bank=$$?; \
	$(MAKE) -k signoff-top signoff-checks signoff-power signoff-levels signoff-mbist gate-delays handoff; top=$$?; \
	test $$bank -eq 0 -a $$top -eq 0

layout-bank:
	$(MAKE) -f flow/bank.mk routed

# Releases 2.1 and 2.2 change release 2.0's layouts in metal (flow/base.mk), so
# the top's final database is the change's and the top is not routed anew.
layout-top: layout-bank
	$(MAKE) -f flow/top.mk synth final gds netlist routed-picture

signoff-bank: layout-bank
	signoff run signoff/dcache_bank.toml $(SIGNOFF_OPTIONS)

# The top's check of its levels reads the bank's run, which make signoff
# runs first. Called alone, the target takes the bank's run as it stands.
signoff-top: layout-top
	signoff run signoff/dcache.toml $(SIGNOFF_OPTIONS)

signoff-checks: layout-top
	$(MAKE) -f flow/bank.mk metal-held-cases spare-cases tag-loop
	$(MAKE) -f flow/top.mk revision revision-cases spares
	$(MAKE) -f checks/checks.mk gating xprop probe-bench scan-shift scan-shift-top checks-cases \
		CHECKS_BANK_NETLIST=build/dcache_bank/6_final.v CHECKS_TOP_DB=build/dcache/6_final.odb \
		CHECKS_TOP_NETLIST=build/dcache/6_final.v

signoff-power: layout-top signoff-top
	$(MAKE) -f checks/power.mk power-shares ir-share power-cases power-table power-slow \
		POWER_BANK_LIB=build/dcache_bank/final/dcache_bank_typ.lib

signoff-levels: signoff-top
	$(MAKE) -f checks/levels.mk flat-timing clock-levels tm2-spacing levels-cases \
		LEVELS_BANK_VIEWS=build/dcache_bank/final LEVELS_BANK_LEF=build/dcache_bank/final/dcache_bank.lef

# March C- and the planted SRAM faults on the routed netlists
signoff-mbist: layout-top
	$(MAKE) -f checks/mbist_final.mk mbist-final

# The routed netlists of both levels with SDF from their sign-off
# parasitics at the slow and fast corners, and the planted bad SDF. The
# parasitics are the sign-off runs' (signoff-bank, signoff-top) unless
# GATE_BANK_SPEF_DIR and GATE_TOP_SPEF_DIR name others.
gate-delays: layout-top
	$(MAKE) -k -f checks/gate_delays.mk gate-delays gate-delays-cases

# ----------------------------------------------------------------------------
# Hand-off views for chip integration
# ----------------------------------------------------------------------------

# The memory pin order, and the outline and pins against release 1.0's,
# are checked on the routed top first, so that no hand-off leaves with its
# pins out of place. The views go
# to HANDOFF (build/handoff by default).
handoff: layout-top
	$(MAKE) -f checks/handoff.mk pin-order pin-order-cases pin-outline pin-outline-cases
	$(MAKE) -f flow/top.mk mask-changes-cases handoff

# ----------------------------------------------------------------------------
# Protocol and throughput models (outside CI)
# ----------------------------------------------------------------------------

model:
	$(MAKE) -f model/model.mk model throughput

# Each project check rejects its bad inputs in tests/cases
check-cases: place-bank
	$(MAKE) -f flow/bank.mk check-cases equiv-cases spare-cases

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: bench mutants place-bank equiv-bank early floorplan-check

clean:
	rm -rf build/*
