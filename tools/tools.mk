# Tool command lines

FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7
THREADS := 4

# Tool versions, hashed into every stage stamp
TOOL_VERSIONS = $(shell { gatesyn --version; laypnr -version; poppy --version; eqcheck --version; } 2>&1 | tr '\n' ' ')

# Synthesis
SYNTH_DIR := $(BUILD)/syn
SYNTH_NETLIST := $(SYNTH_DIR)/jaleo_me.v
SYNTH_SCRIPTS := tools/synth.tcl
SYNTH = env JME_PLATFORM=$(PLATFORM) JME_FILELIST=rtl/files.f JME_SDC=constraints/func.sdc \
  JME_OUT=$(SYNTH_DIR) JME_THREADS=$(THREADS) gatesyn tools/synth.tcl

# Place and route
# Each layout script reads its inputs and writes its outputs through the
# JME_ variables, and takes its thread count from setup.tcl.
PNR_DIR := $(BUILD)/pnr
PNR_ENV = JME_PLATFORM=$(PLATFORM) JME_SDC=constraints/func.sdc JME_OUT=$(PNR_DIR)
PNR = laypnr -exit -no_splash -threads $(THREADS)

FLOORPLAN = env $(PNR_ENV) JME_NETLIST=$(SYNTH_NETLIST) $(PNR) flow/floorplan.tcl
PLACE = env $(PNR_ENV) JME_DB=$(PNR_DIR)/1_floorplan.odb $(PNR) flow/place.tcl

# Simulation
SIM_DIR := $(BUILD)/bench
BENCH = tools/bench.sh

# Equivalence
EQUIV_DIR := $(BUILD)/equiv
EQUIV_SCRIPTS := tools/equiv.sh
EQUIV = tools/equiv.sh $(PLATFORM) $(THREADS)
