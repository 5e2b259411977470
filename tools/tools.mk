# Team tools and their common options

# Synthesis
SYNTH         := gatesyn
SYNTH_THREADS := 4
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_RUN      = $(SYNTH) $(SYNTH_SCRIPT)

# Warnings that stop the synthesis step: an SDC line that failed or matched nothing,
# flops that no clock reaches, ports without a delay, and a clock-gating exception that names
# no register
SYNTH_LOG_STOP := \[SDC-002\]|\[SDC-003\]|\[SDC-006\]|\[SEQ-012\]

# Each pattern of the synthesis script's clock-gating exceptions against a netlist
SYNTH_EXCEPT_CHECK = python3 tools/check_gating_except.py $(SYNTH_SCRIPT)

# Equivalence
EQUIV         := eqcheck
EQUIV_THREADS := 4
EQUIV_WALL_S  := 3600
EQUIV_REF      = $(SYNTH) ref --threads $(EQUIV_THREADS)
EQUIV_RUN      = $(EQUIV) --config

# Layout
LAYOUT         := laypnr
LAYOUT_THREADS := 4
LAYOUT_RUN      = $(LAYOUT) -no_init -no_splash -exit -threads $(LAYOUT_THREADS)

# Simulation
SIM       := poppy
SIM_RUN    = $(SIM) sim
VERILATOR := verilator
VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4

# Kit views that every tool reads
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Equivalence of a netlist with the RTL: folder, netlist, synthesis stages, scan or no-scan, sources
EQUIV_CHECK = EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) tools/equiv.sh

# Static timing for constraint checks
STA := sta -no_init -no_splash -exit

# Netlist simulation in four states from a file list: $(call SIM_NETLIST,FILES.f,TOP)
SIM_NETLIST = $(SIM_RUN) --threads 4 -f $(1) --top $(2)

# Equivalence of a unit's RTL after a power change with its RTL before: folder, top, before, after, files
UNIT_EQUIV = EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) tools/unit_equiv.sh
