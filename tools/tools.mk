# ------------------------------------------------------------------------------
# tools.mk                  commands of synthesis, router, simulator, checker
# ------------------------------------------------------------------------------
# Thread counts are pinned, so that runs repeat and share the machine.
SYNTHESIS_THREADS   := 4
ROUTER_THREADS      := 4
SIMULATOR_THREADS   := 1
EQUIVALENCE_THREADS := 4

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# SYNTHESIS takes out= top= sdc= macros= resets= words and the RTL files.
# SYNTHESIS_LINT takes top= macros= out= words and the RTL files.
# LINK_REFUSED takes top= module= macros= log= words and the RTL files.
SYNTHESIS      := gatesyn tools/synth.tcl threads=$(SYNTHESIS_THREADS)
SYNTHESIS_LINT := tools/lint.sh threads=$(SYNTHESIS_THREADS)
LINK_REFUSED   := tools/link_refused.sh

# ------------------------------------------------------------------------------
# Router
# ------------------------------------------------------------------------------
# ROUTER_RUN takes one Tcl script in OpenROAD's commands.
ROUTER_RUN := laypnr -threads $(ROUTER_THREADS) -no_init -no_splash -exit

# The router's own options of the ECO stage's repair. No routed cell moves,
# and hold repair mends only the ends under the margin: without
# -hold_missed_only it pads ends that meet it narrowly too, 1,535 cells for 23
# ends in a trial of the clock-order chains.
ROUTER_ECO_HOLD  := -skip_cell_moves -hold_missed_only
ROUTER_ECO_SETUP := -skip_cell_moves
export ROUTER_ECO_HOLD ROUTER_ECO_SETUP

# ------------------------------------------------------------------------------
# Simulator
# ------------------------------------------------------------------------------
# SIMULATOR takes -f FILELIST, --top NAME, --seed N and plusargs.
SIMULATOR := poppy sim --threads $(SIMULATOR_THREADS)

# ------------------------------------------------------------------------------
# Equivalence checker
# ------------------------------------------------------------------------------
# EQUIVALENCE takes out= netlist= top= stages= macros= budget= clocks= hold=
# removed= words and the RTL files.
EQUIVALENCE := tools/equiv.sh threads=$(EQUIVALENCE_THREADS)

# EQUIVALENCE_NETLISTS takes out= golden= netlist= top= macros= budget=
# clocks= words.
EQUIVALENCE_NETLISTS := tools/equiv_netlists.sh threads=$(EQUIVALENCE_THREADS)

# ------------------------------------------------------------------------------
# Simulator on a netlist
# ------------------------------------------------------------------------------
# SIMULATOR_GATES takes the words of SIMULATOR. The cells run from their
# functional models with every specify block left out, so flops start at X.
SIMULATOR_GATES := $(SIMULATOR) -nospecify

# EQUIVALENCE_RTL takes out= golden= candidate= top= macros= budget= clocks=
# resets= cycles= hold= words, and proves one RTL equal to another from reset.
EQUIVALENCE_RTL := tools/equiv_rtl.sh threads=$(EQUIVALENCE_THREADS)
