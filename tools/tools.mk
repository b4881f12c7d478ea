# Tool commands

# Synthesis
SYNTHESIS_SCRIPT := tools/synthesis.tcl

# $(call synthesize,NAME VALUE ...) with the names top, files, sdc, netlist, reports, and optionally
# parameters, flavours, resets, blackboxes, views and effort, as tools/synthesis.tcl reads them
synthesize = gatesyn $(SYNTHESIS_SCRIPT) threads $(THREADS) $(1)

# Place and route
LAYOUT = laypnr -exit -no_init -threads $(THREADS)
export FLOW_HOOKS := $(CURDIR)/tools/hooks

# Equivalence with the RTL
# $(call equivalence_check,TOP,FOLDER,NETLIST,STAGES,SOURCES,PARAMETERS,CLOCKS,REMOVED_PORTS[,FLAVOURS])
equivalence_check = tools/equivalence.sh $(1) $(2) $(3) $(4) "$(6)" "$(7)" "$(8)" "$(or $(9),LVT)" $(5)

# Simulation in the own checks
# The checks fill in {files}, a file list, and {top}, and append their plusargs. Every run reads the kit's
# cell models, so their specify blocks are switched off.
SIMULATE = poppy sim --threads $(THREADS) --seed 1 -nospecify -f {files} --top {top}
