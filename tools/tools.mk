# ============================================================================
# tools.mk : commands of the synthesis, layout and verification tools
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

SYNTH    ?= gatesyn
PNR      ?= laypnr
SIM      ?= poppy
EQUIV    ?= eqcheck
OPENROAD ?= openroad
KLAYOUT  ?= klayout

# Every tool run is held to this many threads.
THREADS  ?= 4

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

# Synthesis of one level. The script takes its inputs from SYNTH_TOP,
# SYNTH_SOURCES, SYNTH_BLACKBOXES, SYNTH_SDC, SYNTH_LIBS, SYNTH_LEFS,
# SYNTH_NETLIST and SYNTH_REPORTS in the environment.
SYNTH_SCRIPT := tools/synth.tcl

# Lines of the synthesis log that summarise the result
SYNTH_SUMMARY := 'FLOW-040|PROOF-001'
SYNTH_CMD     = SYNTH_THREADS=$(THREADS) $(SYNTH) $(SYNTH_SCRIPT)

# Layout session on one stage script: $(call PNR_CMD,script,log)
PNR_CMD = $(PNR) -no_init -no_splash -threads $(THREADS) -exit -log $(2) $(1)

# Layout picture. The layout tool draws none, so OpenROAD's GUI does,
# without a window: $(call PICTURE_CMD,script,log)
PICTURE_CMD = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(THREADS) -gui -exit -log $(2) $(1)

# Simulation: $(call SIM_CMD,file list,top,seed,extra words)
SIM_CMD = $(SIM) sim -f $(1) --top $(2) --seed $(3) $(4)

# Four-state simulation of a project check, with the kit's SRAM models in
# their functional form: $(call CHECK_SIM_CMD,file list,top,plusargs)
CHECK_SIM_CMD   = $(SIM) sim -f $(1) --top $(2) --seed 1 --threads $(THREADS) +define+FUNCTIONAL $(3)

# The same on a netlist, with the timing paths of the kit's cell models
# off: $(call NETLIST_SIM_CMD,file list,top,plusargs)
NETLIST_SIM_CMD = $(SIM) sim -f $(1) --top $(2) --seed 1 --threads $(THREADS) +define+FUNCTIONAL -nospecify $(3)

# The same with delays: the kit's models with their specify blocks and
# timing checks, each SDF at its scope, the wires up to a block's ports
# included, and every violation written to a report without an unknown on
# the flop. A run stops once the report holds DELAY_SIM_LIMIT rows.
# $(call DELAY_SIM_CMD,file list,top,SDF arguments,report,plusargs)
DELAY_SIM_LIMIT ?= 1000
DELAY_SIM_CMD   = $(SIM) sim -f $(1) --top $(2) --seed 1 --threads $(THREADS) -sdf_port_wires $(3) \
                  -tchk_report $(4) -tchk_report_limit $(DELAY_SIM_LIMIT) $(5)

# One SDF at one scope, with its minimum or maximum values:
# $(call DELAY_SIM_SDF,min|max,scope,file)
DELAY_SIM_SDF = -sdf $(1):$(2)=$(3)

# The annotation counts and violations of such a run, as plain lines:
# $(call DELAY_SIM_RECORD,log,report)
DELAY_SIM_RECORD = tclsh tools/delay_sim_record.tcl $(1) $(2)

# Equivalence of a netlist with its RTL. The script takes its inputs from
# EQUIV_TOP, EQUIV_SOURCES, EQUIV_LIBS, EQUIV_NETLIST, EQUIV_REMOVED_PORTS,
# EQUIV_HINTS and EQUIV_FOLDER in the environment, and exits 0 only on a
# proof. The checker takes its thread count from the job file alone.
EQUIV_SCRIPT := tools/equiv.sh
EQUIV_JOB    := tools/equiv_bank.yaml
EQUIV_WALL   ?= 240
EQUIV_CMD     = SYNTH=$(SYNTH) EQUIV=$(EQUIV) EQUIV_JOB=$(EQUIV_JOB) \
                EQUIV_THREADS=$(THREADS) EQUIV_WALL=$(EQUIV_WALL) $(EQUIV_SCRIPT)

# Hook of the ECO's layout stage that has the routed bank take on the ECO
# netlist. It reads eco_netlist and sets eco_update_count.
ECO_UPDATE_HOOK := tools/eco_update.tcl
