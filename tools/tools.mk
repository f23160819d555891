# -----------------------------------------------------------------------------
# tools.mk
# Tool commands for synthesis, layout, simulation and equivalence
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Programs
# -----------------------------------------------------------------------------
SYNTH         := gatesyn
PNR           := laypnr
SIM           := poppy
EQUIV         := eqcheck
FLOW_THREADS  ?= 8

SYNTH_VERSION := $(shell $(SYNTH) --version 2>&1 | head -1)
PNR_VERSION   := $(shell $(PNR) -version 2>&1 | head -1)
EQUIV_VERSION := $(shell $(EQUIV) --version 2>&1 | head -1)
SIM_VERSION   := $(shell $(SIM) --version 2>&1 | head -1)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# $(call synthesize,TOP,NETLIST,REPORT_DIR,SDC,SOURCES[,BLACK_BOXES,BOX_LIBERTY])
SYNTH_SCRIPT  := $(ROOT)/tools/synth.tcl
synthesize     = SYNTH_BOXES="$(6)" SYNTH_BOX_LIBS="$(7)" \
                 $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) $(FLOW_THREADS) $(5)

# An SDC line that synthesis could not run is only a warning in its log.
SYNTH_SDC_FAULT := \[SDC-[0-9]+\]

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
# $(call layout,SCRIPT)
layout         = $(PNR) -exit $(1)

# Extraction that keeps parasitics of a layout with routing faults
PNR_EXTRACT_HOOK := $(ROOT)/tools/extract.tcl

# Repairs of a routed layout for the ECO stage
PNR_ECO_HOOK     := $(ROOT)/tools/eco.tcl

# Layer ranges that the routers keep nets to
PNR_ROUTE_HOOK   := $(ROOT)/tools/route.tcl

# The timer only warns of constraint names that match nothing.
PNR_UNMATCHED := \[WARNING STA-[0-9]+\] .*(not found|does nothing|matches nothing)

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------
# $(call equivalence,TOP,WORK_DIR,NETLIST,STAGES_DIR,CLOCK,SCAN_ENABLE,SCAN_OUT,LIBS,SOURCES)
EQUIV_SCRIPT  := $(ROOT)/tools/equiv.sh
equivalence    = $(EQUIV_SCRIPT) $(1) $(2) $(3) $(4) $(5) $(6) $(7) $(8) -- $(9)

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
# $(call simulate,FILE_LIST,TOP,SEED)
simulate       = $(SIM) sim -f $(1) --top $(2) --seed $(3)

# -----------------------------------------------------------------------------
# Netlist simulation
# -----------------------------------------------------------------------------
# Scan shift of placed and routed netlists, two states from a random start
SCAN_SIM_BUILD := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                  --x-initial unique --x-assign unique -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"
SCAN_SIM_RUN   := +verilator+rand+reset+2
