# Tool command lines

FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7
THREADS := 4

# Tool versions, hashed into every stage stamp
TOOL_VERSIONS = $(shell { gatesyn --version; laypnr -version; poppy --version; eqcheck --version; } 2>&1 | tr '\n' ' ')

# Synthesis
# The grade synthesizes the patched copy of release 1.1 from inside the copy,
# as the ECO does, so every other path is given from the project root.
SYNTH_DIR := $(FLOW_DIR)/syn
SYNTH_NETLIST := $(SYNTH_DIR)/jaleo_me.v
SYNTH_SCRIPTS := tools/synth.tcl
ifneq ($(filter 1.2 1.3 1.4,$(RELEASE)),)
SYNTH = env -C $(BUILD)/eco1/src JME_PLATFORM=$(PLATFORM) JME_FILELIST=rtl/files.f JME_SDC=$(CURDIR)/$(FUNC_SDC) \
  JME_OUT=$(CURDIR)/$(SYNTH_DIR) JME_THREADS=$(THREADS) gatesyn $(CURDIR)/tools/synth.tcl
else
SYNTH = env JME_PLATFORM=$(PLATFORM) JME_FILELIST=rtl/files.f JME_SDC=constraints/func.sdc \
  JME_OUT=$(SYNTH_DIR) JME_THREADS=$(THREADS) gatesyn tools/synth.tcl
endif

# Place and route
# Each layout script reads its inputs and writes its outputs through the
# JME_ variables, and takes its thread count from setup.tcl.
PNR_DIR := $(FLOW_DIR)/pnr
PNR_ENV = JME_PLATFORM=$(PLATFORM) JME_SDC=$(FUNC_SDC) JME_OUT=$(PNR_DIR) $(FLOW_SETTINGS_ENV)
PNR = laypnr -exit -no_splash -threads $(THREADS)

FLOORPLAN = env $(PNR_ENV) JME_NETLIST=$(SYNTH_NETLIST) $(PNR) flow/floorplan.tcl
BASE = env $(PNR_ENV) JME_DB=$(PNR_DIR)/1_floorplan.odb JME_SPARE_PLAN=$(SPARE_PLAN) $(PNR) flow/base.tcl
PLACE = env $(PNR_ENV) JME_DB=$(PLACE_DB) $(PNR) flow/place.tcl

# Clock tree and routing run on more threads, which JME_THREADS passes to the
# scripts after setup.tcl.
ROUTE_THREADS := 8
PNR_ROUTE = laypnr -exit -no_splash -threads $(ROUTE_THREADS)
PORTS = env $(PNR_ENV) JME_DB=$(PNR_DIR)/2_place.odb $(PNR) flow/port_buffers.tcl
CTS = env $(PNR_ENV) JME_DB=$(CTS_DB) JME_THREADS=$(ROUTE_THREADS) $(PNR_ROUTE) flow/cts.tcl
ROUTE = env $(PNR_ENV) JME_DB=$(PNR_DIR)/3_cts.odb JME_THREADS=$(ROUTE_THREADS) $(PNR_ROUTE) flow/route.tcl
TIMING_ECO = env $(PNR_ENV) JME_DB=$(PNR_DIR)/4_route.odb JME_THREADS=$(ROUTE_THREADS) $(PNR_ROUTE) flow/timing_eco.tcl
VT_ECO = env $(PNR_ENV) JME_DB=$(PNR_DIR)/4_eco.odb JME_SPEF=$(PNR_DIR)/4_eco.spef \
  JME_CLOCK_SWAPS=$(PNR_DIR)/5_clock_swaps.txt JME_THREADS=$(ROUTE_THREADS) $(PNR_ROUTE) flow/vt_eco.tcl
ECO_EXTRACT = env JME_PLATFORM=$(PLATFORM) JME_DEF=$(PNR_DIR)/4_eco.def JME_SPEF=$(PNR_DIR)/4_eco.spef \
  openroad -no_splash -threads $(THREADS) -exit flow/extract.tcl
CONGESTION = env $(PNR_ENV) JME_DB=$(PNR_DIR)/3_cts.odb JME_THREADS=$(ROUTE_THREADS) $(PNR_ROUTE) flow/congestion.tcl
CONGESTION_FINAL = env JME_PLATFORM=$(PLATFORM) JME_SDC=$(FUNC_SDC) JME_THREADS=$(ROUTE_THREADS) $(PNR_ROUTE) flow/congestion_final.tcl
CLOCK_MATCH = env $(PNR_ENV) JME_DB=$(MATCH_DB) JME_THREADS=$(ROUTE_THREADS) $(PNR_ROUTE) flow/clock_match.tcl
FINAL = env $(PNR_ENV) JME_DB=$(ROUTED_DB) JME_CLOCK_SWAPS=$(PNR_DIR)/5_clock_swaps.txt JME_THREADS=$(ROUTE_THREADS) $(PNR_ROUTE) flow/final.tcl

# Hand-off views
# The parasitics are extracted by OpenROAD from the final DEF, as the
# sign-off's timing extracts them. The stand-alone constraints and the timing
# views come from laypnr sessions on the final database, one corner a session
# for the timing models.
VIEWS_DIR := $(RELEASE_DIR)/views
HANDOFF_SPEF := $(VIEWS_DIR)/jaleo_me.spef
EXTRACT = env JME_PLATFORM=$(PLATFORM) JME_DEF=$(FINAL_DIR)/6_final.def JME_SPEF=$(HANDOFF_SPEF) \
  openroad -no_splash -threads $(THREADS) -exit flow/extract.tcl
HANDOFF_SDC_ENV = JME_PLATFORM=$(PLATFORM) JME_DB=$(FINAL_DIR)/6_final.odb JME_SPEF=$(HANDOFF_SPEF) JME_OUT=$(VIEWS_DIR)
HANDOFF_SDC_FUNC = env $(HANDOFF_SDC_ENV) JME_SDC=$(FUNC_SDC) JME_HANDOFF_SDC=$(VIEWS_DIR)/jaleo_me_func.sdc \
  $(PNR) flow/handoff_sdc.tcl
HANDOFF_SDC_SHIFT = env $(HANDOFF_SDC_ENV) JME_SDC=constraints/shift.sdc JME_HANDOFF_SDC=$(VIEWS_DIR)/jaleo_me_shift.sdc \
  $(PNR) flow/handoff_sdc.tcl
VIEWS_ENV = JME_PLATFORM=$(PLATFORM) JME_DB=$(FINAL_DIR)/6_final.odb JME_SPEF=$(HANDOFF_SPEF) \
  JME_SDC=$(VIEWS_DIR)/model_func.sdc JME_OUT=$(VIEWS_DIR)
VIEWS_SS = env $(VIEWS_ENV) JME_CORNER=ss $(PNR) flow/views.tcl
VIEWS_FF = env $(VIEWS_ENV) JME_CORNER=ff $(PNR) flow/views.tcl

# Read-back of the hand-off views in OpenSTA, the timer that the sign-off runs
# inside OpenROAD. Each session takes its inputs from JME_ variables that the
# Makefile sets.
TIMER = sta -no_splash -exit -threads 2
HANDOFF_FLAT = $(TIMER) flow/handoff_flat.tcl
HANDOFF_MODEL = $(TIMER) flow/handoff_model.tcl

# Layout figures, one corner a session
LAYOUT_DIR := $(RELEASE_DIR)/layout
LAYOUT_ENV = JME_PLATFORM=$(PLATFORM) JME_DB=$(FINAL_DIR)/6_final.odb JME_FLOORPLAN=$(START_DEF) \
  JME_MODE_SDC="$(FUNC_SDC) constraints/shift.sdc"
LAYOUT_SS = env $(LAYOUT_ENV) JME_SDC=$(FUNC_SDC) JME_OUT=$(LAYOUT_DIR) JME_CORNER=ss $(PNR) flow/report_layout.tcl
LAYOUT_FF = env $(LAYOUT_ENV) JME_SDC=$(FUNC_SDC) JME_OUT=$(LAYOUT_DIR) JME_CORNER=ff $(PNR) flow/report_layout.tcl
LAYOUT_SHIFT = env $(LAYOUT_ENV) JME_SDC=constraints/shift.sdc JME_OUT=$(LAYOUT_DIR)/shift JME_CORNER=ss $(PNR) flow/report_layout.tcl
LAYOUT_EXCEPTION_FF = env $(LAYOUT_ENV) JME_SDC=tests/cases/loop_false_path.sdc JME_OUT=$(LAYOUT_DIR)/exception \
  JME_CORNER=ff $(PNR) flow/report_layout.tcl

# Clock trees and crossings on the sign-off's parasitics, one corner a session
CLOCK_REPORT_SS = env $(LAYOUT_ENV) JME_SDC=$(FUNC_SDC) JME_OUT=$(LAYOUT_DIR) JME_CORNER=ss \
  JME_SPEF=$(BUILD)/signoff/$(SIGNOFF_NAME)/parasitics/SS.spef $(PNR) flow/clock_report.tcl
CLOCK_REPORT_FF = env $(LAYOUT_ENV) JME_SDC=$(FUNC_SDC) JME_OUT=$(LAYOUT_DIR) JME_CORNER=ff \
  JME_SPEF=$(BUILD)/signoff/$(SIGNOFF_NAME)/parasitics/FF.spef $(PNR) flow/clock_report.tcl

# Simulation
SIM_DIR := $(BUILD)/bench
BENCH = tools/bench.sh

# Scan shift and reset simulations
SCAN_DIR := $(RELEASE_DIR)/scan
RESET_DIR := $(RELEASE_DIR)/reset
RESET_SIM = env JME_RTL_ROOT=$(RTL_ROOT) tools/reset_sim.sh

# Equivalence
EQUIV_DIR := $(FLOW_DIR)/equiv
EQUIV_SCRIPTS := tools/equiv.sh
FLOW_REL = $(patsubst $(BUILD)/%,%,$(FLOW_DIR))
ifneq ($(filter 1.2 1.3 1.4,$(RELEASE)),)
EQUIV = tools/equiv.sh $(PLATFORM) $(THREADS) $(FLOW_REL)/syn/jaleo_me.v $(FLOW_REL)/equiv $(BUILD)/eco1/src $(FLOW_REL)/syn/stages
else
EQUIV = tools/equiv.sh $(PLATFORM) $(THREADS) syn/jaleo_me.v equiv
endif
EQUIV_FINAL = tools/equiv.sh $(PLATFORM) $(THREADS) $(patsubst $(BUILD)/%,%,$(FINAL_DIR))/6_final.v \
  $(patsubst $(BUILD)/%,%,$(RELEASE_DIR)/equiv_final) $(RTL_ROOT) $(if $(filter 1.0,$(RELEASE)),syn/stages,$(if $(filter 1.2 1.3,$(RELEASE)),$(FLOW_REL)/syn/stages,$(if $(filter 1.4,$(RELEASE)),r14/hints,eco1/syn/stages)))

# Patched copy of the release 1.1 ECO
# Synthesis runs inside the copy, so the relative paths of its rtl/files.f
# name the patched RTL. Every other path is given from the project root.
ECO_DIR := $(BUILD)/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/syn
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/jaleo_me.v
ECO_SIM_DIR := $(ECO_DIR)/bench
ECO_SYNTH = env -C $(ECO_SRC) JME_PLATFORM=$(PLATFORM) JME_FILELIST=rtl/files.f \
  JME_SDC=$(CURDIR)/constraints/func.sdc JME_OUT=$(CURDIR)/$(ECO_SYNTH_DIR) JME_THREADS=$(THREADS) \
  gatesyn $(CURDIR)/tools/synth.tcl
ECO_EQUIV = tools/equiv.sh $(PLATFORM) $(THREADS) eco1/syn/jaleo_me.v eco1/equiv $(ECO_SRC) eco1/syn/stages

# Release 1.1 ECO on the final layout
# The stage reads route18's final database, the sign-off's parasitics of it
# and the edits of the netlist comparison.
ECO_PNR_DIR := $(ECO_DIR)/pnr
RELEASE_SPEF := $(BUILD)/views/jaleo_me.spef
ECO_LAYOUT = env JME_PLATFORM=$(PLATFORM) JME_SDC=constraints/func.sdc JME_OUT=$(ECO_PNR_DIR) \
  JME_DB=$(ROUTE18_DIR)/6_final.odb JME_SPEF=$(RELEASE_SPEF) JME_EDITS=$(ECO_PNR_DIR)/edits.tsv \
  JME_CHAINS=$(ROUTE18_DIR)/scan_chains.txt JME_THREADS=$(ROUTE_THREADS) $(PNR_ROUTE) flow/eco.tcl

# Trial metal-only ECO on release 1.3's spares, outside CI
# The stage rewires spare cells of release 1.3's final database by the
# committed edit list and routes the touched nets again. The bad trial runs
# the same stage with one spare moved, for the frozen check to reject. The
# trial's RTL is synthesized only for the hints of the proof, in which the
# spare flop stands for its RTL register.
TRIAL_DIR := $(BUILD)/r13_trial
TRIAL_SRC := $(TRIAL_DIR)/src
TRIAL_PNR_DIR := $(TRIAL_DIR)/pnr
TRIAL_BAD_DIR := $(BUILD)/r13_trial_bad/pnr
TRIAL_BASE_DIR := $(BUILD)/r13/pnr
TRIAL_EDITS := tests/cases/trial_eco_edits.tsv
TRIAL_BAD_SPARE := spare_c01_invx2_2
TRIAL_ECO_ENV = JME_PLATFORM=$(PLATFORM) JME_SDC=constraints/func_1500.sdc JME_SETTINGS=flow/release_1_3.tcl \
  JME_DB=$(TRIAL_BASE_DIR)/6_final.odb JME_EDITS=$(TRIAL_EDITS) JME_THREADS=$(THREADS)
TRIAL_ECO = env $(TRIAL_ECO_ENV) JME_OUT=$(TRIAL_PNR_DIR) $(PNR) flow/metal_eco.tcl
TRIAL_ECO_BAD = env $(TRIAL_ECO_ENV) JME_OUT=$(TRIAL_BAD_DIR) JME_MOVE_SPARE=$(TRIAL_BAD_SPARE) $(PNR) flow/metal_eco.tcl
TRIAL_SYNTH_DIR := $(TRIAL_DIR)/syn
TRIAL_HINTS := $(TRIAL_DIR)/hints
TRIAL_SYNTH = env -C $(TRIAL_SRC) JME_PLATFORM=$(PLATFORM) JME_FILELIST=rtl/files.f \
  JME_SDC=$(CURDIR)/constraints/func_1500.sdc JME_OUT=$(CURDIR)/$(TRIAL_SYNTH_DIR) JME_THREADS=$(THREADS) \
  gatesyn $(CURDIR)/tools/synth.tcl
TRIAL_EQUIV = tools/equiv.sh $(PLATFORM) $(THREADS) r13_trial/pnr/6_final.v r13_trial/equiv_final $(TRIAL_SRC) r13_trial/hints

# Release 1.4: metal-only fix on release 1.3's spares
# The stage rewires spare cells of release 1.3's final database by the
# committed edit list and routes the touched nets again. The patched RTL is
# synthesized for the sign-off's equivalence and for the hints of the final
# proof, in which the spare flop stands for its RTL register.
ECO2_DIR := $(BUILD)/r14
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PNR_DIR := $(ECO2_DIR)/pnr
ECO2_BASE_DIR := $(BUILD)/r13/pnr
ECO2_EDITS := eco/eco2_edits.tsv
ECO2_LAYOUT = env JME_PLATFORM=$(PLATFORM) JME_SDC=constraints/func_1500.sdc JME_SETTINGS=flow/release_1_3.tcl \
  JME_DB=$(ECO2_BASE_DIR)/6_final.odb JME_EDITS=$(ECO2_EDITS) JME_THREADS=$(THREADS) JME_OUT=$(ECO2_PNR_DIR) \
  $(PNR) flow/metal_eco.tcl
ECO2_SYNTH_DIR := $(ECO2_DIR)/syn
ECO2_HINTS := $(ECO2_DIR)/hints
ECO2_SYNTH = env -C $(ECO2_SRC) JME_PLATFORM=$(PLATFORM) JME_FILELIST=rtl/files.f \
  JME_SDC=$(CURDIR)/constraints/func_1500.sdc JME_OUT=$(CURDIR)/$(ECO2_SYNTH_DIR) JME_THREADS=$(THREADS) \
  gatesyn $(CURDIR)/tools/synth.tcl
ECO2_EQUIV = tools/equiv.sh $(PLATFORM) $(THREADS) r14/syn/jaleo_me.v r14/equiv $(ECO2_SRC) r14/syn/stages
