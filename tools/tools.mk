# tool commands, included by the Makefile

THREADS ?= 8

# synthesis; on ASAP7 the longer search, which also builds at medium and keeps the better, since the
# medium build of release 1.4 came out 0.3% larger and took the placed utilization past 54%
SYNTH_EFFORT_asap7 := high
SYNTH_EFFORT_ihp := medium
SYNTH_EFFORT = $(SYNTH_EFFORT_$(KIT))
SYNTH = gatesyn tools/synth.tcl
SYNTH_VERSION = gatesyn --version
SYNTH_SUMMARY = grep -E 'FLOW-040|clock gates kept' $(1)

# place and route, on OpenROAD scripts
# the layout repeats exactly only at one thread count, so it is fixed
LAYOUT_THREADS := 4
LAYOUT = laypnr -exit -no_splash -threads $(LAYOUT_THREADS) -log $(1)
LAYOUT_VERSION = laypnr -version

# repair on the extracted routes, a command of the layout tool's own
export ROUTED_REPAIR_SCRIPT := tools/routed_repair.tcl

# messages by which the layout tool drops a constraint that names nothing
LAYOUT_UNMATCHED = grep -E 'STA-0349|STA-0471|STA-0473|STA-3294' $(1)

# pictures, from the DEF
VIEW = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) -log $(1)

# gate-level results of synthesis for the equivalence check
SYNTH_STAGES = $(1)/stages

export SYNTH_EFFORT THREADS

# four-state simulation of RTL with cell models, no timing: seed, top
SIM4 = poppy sim -nospecify --threads 1 --seed $(1) --top $(2)
