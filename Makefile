# jaleo_me build

BUILD := build
STAGE := scripts/stage.sh

# Release whose layout the hand-off, the own checks and the sign-off read
# Release 1.1 is the ECO on route18, release 1.0 route18 itself, which the
# ECO starts from and which make still rebuilds from the same files.
RELEASE ?= 1.1
ifeq ($(RELEASE),1.0)
  RELEASE_DIR := $(BUILD)
  FINAL_TARGET := final
  GDS_TARGET := gds
  SIGNOFF_CONFIG := signoff/jaleo_me.toml
  SIGNOFF_NAME := jaleo_me
  FINAL_RTL_INPUTS = rtl/files.f $(RTL_FILES)
  RTL_ROOT := .
else ifeq ($(RELEASE),1.1)
  RELEASE_DIR := $(BUILD)/eco1
  FINAL_TARGET := eco-layout
  GDS_TARGET := eco-gds
  SIGNOFF_CONFIG := signoff/jaleo_me_eco1.toml
  SIGNOFF_NAME := jaleo_me_eco1
  FINAL_RTL_INPUTS = $(ECO_SRC)/rtl/files.f $(ECO_RTL_FILES)
  RTL_ROOT := $(BUILD)/eco1/src
else ifeq ($(RELEASE),1.2)
  RELEASE_DIR := $(BUILD)/g1500
  FINAL_TARGET := final
  GDS_TARGET := gds
  SIGNOFF_CONFIG := signoff/jaleo_me_1500.toml
  SIGNOFF_NAME := jaleo_me_1500
  FINAL_RTL_INPUTS = $(ECO_SRC)/rtl/files.f $(ECO_RTL_FILES)
  RTL_ROOT := $(BUILD)/eco1/src
else ifeq ($(RELEASE),1.3)
  RELEASE_DIR := $(BUILD)/r13
  FINAL_TARGET := final
  GDS_TARGET := gds
  SIGNOFF_CONFIG := signoff/jaleo_me_1500_r3.toml
  SIGNOFF_NAME := jaleo_me_1500_r3
  FINAL_RTL_INPUTS = $(ECO_SRC)/rtl/files.f $(ECO_RTL_FILES)
  RTL_ROOT := $(BUILD)/eco1/src
else ifeq ($(RELEASE),1.4)
  RELEASE_DIR := $(BUILD)/r14
  FINAL_TARGET := eco2-layout
  GDS_TARGET := eco2-gds
  SIGNOFF_CONFIG := signoff/jaleo_me_1500_eco2.toml
  SIGNOFF_NAME := jaleo_me_1500_eco2
  FINAL_RTL_INPUTS = $(ECO2_SRC)/rtl/files.f $(ECO2_RTL_FILES)
  RTL_ROOT := $(BUILD)/r14/src
else
  $(error RELEASE is 1.0, 1.1, 1.2, 1.3 or 1.4)
endif
FINAL_DIR := $(RELEASE_DIR)/pnr

# Flow of each release
# Releases 1.0 and 1.1 share route18's flow in build/. Release 1.2, the 1,500
# MHz grade, runs the same scripts on the patched copy of release 1.1 in a
# folder of its own, with its own constraints and the layout settings of
# flow/grade_1500.tcl. Release 1.3 runs them with the settings of
# flow/release_1_3.tcl in build/r13, and adds the base stage between the
# floorplan and placement. Release 1.4 is a metal-only fix on release 1.3's
# final layout, so its flow variables are release 1.3's.
ROUTE18_DIR := $(BUILD)/pnr
GRADE_RELEASES := 1.2 1.3
ifeq ($(RELEASE),1.2)
  FLOW_DIR := $(BUILD)/g1500
  FUNC_SDC := constraints/func_1500.sdc
  FLOW_SETTINGS := flow/grade_1500.tcl
  FLOW_SETTINGS_ENV := JME_SETTINGS=$(FLOW_SETTINGS)
  SYNTH_RTL_INPUTS = $(ECO_SRC)/rtl/files.f $(ECO_RTL_FILES)
  ROUTED_TARGET := timing-eco
  ROUTED_DB = $(PNR_DIR)/4_eco.odb
  LOOP_REPORT_DOC := doc/loop_report_1500.rst
  PICTURE_DOC := doc/layout_1500.png
else ifneq ($(filter 1.3 1.4,$(RELEASE)),)
  R13_DIR ?= $(BUILD)/r13
  FLOW_DIR := $(R13_DIR)
  FUNC_SDC := constraints/func_1500.sdc
  FLOW_SETTINGS ?= flow/release_1_3.tcl
  FLOW_SETTINGS_ENV := JME_SETTINGS=$(FLOW_SETTINGS)
  SYNTH_RTL_INPUTS = $(ECO_SRC)/rtl/files.f $(ECO_RTL_FILES)
  ROUTED_TARGET := vt-eco
  ROUTED_DB = $(PNR_DIR)/4_vt.odb
  MATCH_TARGET := timing-eco
  MATCH_DB = $(PNR_DIR)/4_eco.odb
  LOOP_REPORT_DOC := doc/loop_report_1_$(if $(filter 1.4,$(RELEASE)),4,3).rst
  PICTURE_DOC := doc/layout_1_3.png
  START_DEF = $(PNR_DIR)/1_base.def
  PLACE_DB = $(PNR_DIR)/1_base.odb
  CTS_DB = $(PNR_DIR)/2_ports.odb
else
  FLOW_DIR := $(BUILD)
  FUNC_SDC := constraints/func.sdc
  FLOW_SETTINGS :=
  FLOW_SETTINGS_ENV :=
  SYNTH_RTL_INPUTS = rtl/files.f $(RTL_FILES)
  ROUTED_TARGET := route
  ROUTED_DB = $(PNR_DIR)/4_route.odb
  LOOP_REPORT_DOC := doc/loop_report.rst
  PICTURE_DOC := doc/layout.png
endif

# Layout that the clock match reads: the routed layout, or for release 1.3
# the first timing ECO's, whose clock swaps the setup ECO takes in
MATCH_TARGET ?= $(ROUTED_TARGET)
MATCH_DB ?= $(ROUTED_DB)

# Database and DEF that placement starts from
START_DEF ?= $(PNR_DIR)/1_floorplan.def
PLACE_DB ?= $(PNR_DIR)/1_floorplan.odb
CTS_DB ?= $(PNR_DIR)/2_place.odb
SPARE_PLAN := flow/spares_plan.tcl

include tools/tools.mk

RTL_FILES = $(shell cat rtl/files.f)
FLOORPLAN_SCRIPTS := flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl
PLACE_SCRIPTS := flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl
CTS_SCRIPTS := flow/setup.tcl flow/cts.tcl
ROUTE_SCRIPTS := flow/setup.tcl flow/route.tcl
CLOCK_MATCH_SCRIPTS := flow/setup.tcl flow/clock_match.tcl
FINAL_SCRIPTS := flow/setup.tcl flow/final.tcl
VIEWS_SCRIPTS := flow/setup.tcl flow/views.tcl
LAYOUT_SCRIPTS := flow/setup.tcl flow/report_layout.tcl
LAYOUT_INPUTS = $(FINAL_DIR)/6_final.odb $(START_DEF) $(FUNC_SDC) constraints/shift.sdc $(LAYOUT_SCRIPTS)

.PHONY: all synth floorplan base place ports cts congestion route timing-eco eco-spef vt-eco clock-match final gds views handoff picture doc-picture bench bench-verilator bench-four-state equiv equiv-final \
  check-floorplan check-floorplan-fails report-layout check-layout check-layout-fails \
  check-layout-exception-fails clock-report scan-sim scan-sim-fails reset-sim reset-sim-fails check-constraints reduce-sim \
  ci signoff-ci signoff clean build-folder

all: place

# Build folder
# build/ may be a link to a cache folder; recreate the folder it points to if
# it is missing, else make a plain folder.
build-folder:
	@if [ -L $(BUILD) ] && [ ! -e $(BUILD) ]; then mkdir -p "$$(readlink $(BUILD))"; fi
	@mkdir -p $(BUILD)

# Synthesis
synth: build-folder $(if $(filter $(GRADE_RELEASES) 1.4,$(RELEASE)),eco-src)
	@$(STAGE) synth $(SYNTH_DIR)/synth.stamp \
	  "$(SYNTH_RTL_INPUTS) $(FUNC_SDC) $(SYNTH_SCRIPTS)" \
	  "$(SYNTH_NETLIST)" "$(TOOL_VERSIONS)" -- $(SYNTH)

# Floorplan, scan swap and power grid
floorplan: synth
	@$(STAGE) floorplan $(PNR_DIR)/1_floorplan.stamp \
	  "$(SYNTH_NETLIST) $(FUNC_SDC) $(FLOW_SETTINGS) $(FLOORPLAN_SCRIPTS)" \
	  "$(PNR_DIR)/1_floorplan.odb $(PNR_DIR)/1_floorplan.def" "$(TOOL_VERSIONS)" -- $(FLOORPLAN)

# Release 1.3: rail stacks, spare cells and placement limits
base: floorplan
	@$(STAGE) base $(PNR_DIR)/1_base.stamp \
	  "$(PNR_DIR)/1_floorplan.odb $(FUNC_SDC) $(FLOW_SETTINGS) $(SPARE_PLAN) flow/setup.tcl flow/base.tcl" \
	  "$(PNR_DIR)/1_base.odb $(PNR_DIR)/1_base.def" "$(TOOL_VERSIONS)" -- $(BASE)
	@grep '^base: \|^utilisation: ' $(PNR_DIR)/1_base.log

# Placement and scan stitching
place: $(if $(filter 1.3 1.4,$(RELEASE)),base,floorplan)
	@$(STAGE) place $(PNR_DIR)/2_place.stamp \
	  "$(PLACE_DB) $(FUNC_SDC) $(FLOW_SETTINGS) $(PLACE_SCRIPTS)" \
	  "$(PNR_DIR)/2_place.odb $(PNR_DIR)/2_place.def" "$(TOOL_VERSIONS)" -- $(PLACE)

# Release 1.3: port buffers that placement's repair removed, and port nets kept
ports: place
	@$(STAGE) ports $(PNR_DIR)/2_ports.stamp \
	  "$(PNR_DIR)/2_place.odb $(FUNC_SDC) $(FLOW_SETTINGS) flow/setup.tcl flow/port_buffers.tcl" \
	  "$(PNR_DIR)/2_ports.odb $(PNR_DIR)/2_ports.def" "$(TOOL_VERSIONS)" -- $(PORTS)
	@grep '^port buffers: ' $(PNR_DIR)/2_ports.log

# Clock trees, hold repair and SRAM clock taps
cts: $(if $(filter 1.3 1.4,$(RELEASE)),ports,place)
	@$(STAGE) cts $(PNR_DIR)/3_cts.stamp \
	  "$(CTS_DB) $(FUNC_SDC) $(FLOW_SETTINGS) $(CTS_SCRIPTS)" \
	  "$(PNR_DIR)/3_cts.odb $(PNR_DIR)/3_cts.def" "$(TOOL_VERSIONS)" -- $(CTS)

# Global and detailed routing, antennas and fill
route: cts
	@$(STAGE) route $(PNR_DIR)/4_route.stamp \
	  "$(PNR_DIR)/3_cts.odb $(FUNC_SDC) $(FLOW_SETTINGS) $(ROUTE_SCRIPTS)" \
	  "$(PNR_DIR)/4_route.odb $(PNR_DIR)/4_route.def" "$(TOOL_VERSIONS)" -- $(ROUTE)

# Congestion map at global route, to judge a placement before routing
congestion: cts
	@$(STAGE) congestion $(PNR_DIR)/congestion.stamp \
	  "$(PNR_DIR)/3_cts.odb $(FUNC_SDC) $(FLOW_SETTINGS) flow/setup.tcl flow/congestion.tcl" \
	  "$(PNR_DIR)/congestion.rpt" "$(TOOL_VERSIONS)" -- $(CONGESTION)
	python3 scripts/congestion_map.py --def $(PNR_DIR)/3_cts.def --congestion $(PNR_DIR)/congestion.rpt \
	  --lef $(PLATFORM)/lef/fakeram_256x128.lef --lef $(PLATFORM)/lef/fakeram7_64x256.lef \
	  --png $(PNR_DIR)/congestion.png

# Timing ECO of the grade on the extracted routes
timing-eco: route
	@$(STAGE) timing-eco $(PNR_DIR)/4_eco.stamp \
	  "$(PNR_DIR)/4_route.odb $(FUNC_SDC) $(FLOW_SETTINGS) flow/setup.tcl flow/timing_eco.tcl" \
	  "$(PNR_DIR)/4_eco.odb $(PNR_DIR)/4_eco.def" "$(TOOL_VERSIONS)" -- $(TIMING_ECO)

# Release 1.3: setup ECO by threshold-voltage swaps alone
# The sign-off reads the input paths of the south edge up to 20 ps worse than
# the flow's extraction (run signoff16 and r13x), so the first ECO's layout is
# extracted as the sign-off extracts it, and setup is repaired to a wide
# margin on those parasitics, with the clock match's swaps in place and no
# cell moved or resized, which keeps the placement and every wire.
eco-spef: timing-eco
	@$(STAGE) eco-spef $(PNR_DIR)/4_eco_spef.stamp \
	  "$(PNR_DIR)/4_eco.def flow/extract.tcl" "$(PNR_DIR)/4_eco.spef" "$$(openroad -version)" -- $(ECO_EXTRACT)

vt-eco: eco-spef clock-match
	@$(STAGE) vt-eco $(PNR_DIR)/4_vt.stamp \
	  "$(PNR_DIR)/4_eco.odb $(PNR_DIR)/4_eco.spef $(PNR_DIR)/5_clock_swaps.txt $(FUNC_SDC) $(FLOW_SETTINGS) flow/setup.tcl flow/vt_eco.tcl" \
	  "$(PNR_DIR)/4_vt.odb $(PNR_DIR)/4_vt.def $(PNR_DIR)/4_vt_swaps.txt" "$(TOOL_VERSIONS)" -- $(VT_ECO)
	@grep '^vt eco: ' $(PNR_DIR)/4_vt.log

# Match the reg_clk tree to the clk tree on the extracted routes
clock-match: $(MATCH_TARGET)
	@$(STAGE) clock-match $(PNR_DIR)/5_clock.stamp \
	  "$(MATCH_DB) $(FUNC_SDC) $(FLOW_SETTINGS) $(CLOCK_MATCH_SCRIPTS)" \
	  "$(PNR_DIR)/5_clock_swaps.txt $(PNR_DIR)/5_clock.rpt" "$(TOOL_VERSIONS)" -- $(CLOCK_MATCH)

# Fill, final layout, netlist and constraints
final: $(if $(filter 1.3 1.4,$(RELEASE)),vt-eco,clock-match)
	@$(STAGE) final $(PNR_DIR)/6_final.stamp \
	  "$(ROUTED_DB) $(PNR_DIR)/5_clock_swaps.txt $(FUNC_SDC) $(FLOW_SETTINGS) $(FINAL_SCRIPTS)" \
	  "$(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.v $(PNR_DIR)/jaleo_me_func.sdc" \
	  "$(TOOL_VERSIONS)" -- $(FINAL)

# GDS merge of the final layout with the cell layouts
gds: final
	@$(STAGE) gds $(PNR_DIR)/6_final_gds.stamp \
	  "$(PNR_DIR)/6_final.def scripts/gds_merge.py" "$(PNR_DIR)/6_final.gds" "$$(klayout -v)" -- \
	  klayout -zz -r scripts/gds_merge.py -rd platform=$(PLATFORM) \
	  -rd def=$(PNR_DIR)/6_final.def -rd out=$(PNR_DIR)/6_final.gds

# Hand-off views
# The parasitics are the sign-off's extraction of the final DEF. The
# constraints of each mode are written stand-alone, with the reference
# registers of the port budgets filled in. The timing models are written in a
# session of each corner, from the functional constraints without the port
# driving cell, and the abstract and the netlists from the slow session.
.PHONY: spef handoff-sdc handoff-release handoff-check handoff-check-release handoff-check-fails doc-pin-table doc-loop-report
HANDOFF_DIR := $(RELEASE_DIR)/handoff
HANDOFF_CHECK_DIR := $(RELEASE_DIR)/handoff_check
HELPER_SDC := /opt/signoff/sdc.tcl
RUN ?=
SIGNOFF_DIR ?=
SIGNOFF_RUN ?=

spef: $(FINAL_TARGET)
	@$(STAGE) spef $(VIEWS_DIR)/extract.stamp \
	  "$(FINAL_DIR)/6_final.def flow/extract.tcl" "$(HANDOFF_SPEF)" "$$(openroad -version)" -- $(EXTRACT)

handoff-sdc: spef
	@$(STAGE) sdc-func $(VIEWS_DIR)/sdc_func.stamp \
	  "$(FINAL_DIR)/6_final.odb $(HANDOFF_SPEF) $(FUNC_SDC) $(FLOW_SETTINGS) $(HELPER_SDC) flow/setup.tcl flow/handoff_sdc.tcl" \
	  "$(VIEWS_DIR)/jaleo_me_func.sdc" "$(TOOL_VERSIONS)" -- $(HANDOFF_SDC_FUNC)
	@$(STAGE) sdc-shift $(VIEWS_DIR)/sdc_shift.stamp \
	  "$(FINAL_DIR)/6_final.odb $(HANDOFF_SPEF) constraints/shift.sdc $(HELPER_SDC) flow/setup.tcl flow/handoff_sdc.tcl" \
	  "$(VIEWS_DIR)/jaleo_me_shift.sdc" "$(TOOL_VERSIONS)" -- $(HANDOFF_SDC_SHIFT)

views: handoff-sdc
	@grep -v '^set_driving_cell' $(VIEWS_DIR)/jaleo_me_func.sdc > $(VIEWS_DIR)/model_func.sdc
	@$(STAGE) views-ss $(VIEWS_DIR)/views_ss.stamp \
	  "$(FINAL_DIR)/6_final.odb $(HANDOFF_SPEF) $(VIEWS_DIR)/model_func.sdc flow/setup.tcl flow/views.tcl" \
	  "$(VIEWS_DIR)/jaleo_me_ss.lib $(VIEWS_DIR)/jaleo_me_ss.json $(VIEWS_DIR)/jaleo_me_abstract.lef \
	  $(VIEWS_DIR)/jaleo_me.v $(VIEWS_DIR)/jaleo_me_sim.v" "$(TOOL_VERSIONS)" -- $(VIEWS_SS)
	@$(STAGE) views-ff $(VIEWS_DIR)/views_ff.stamp \
	  "$(FINAL_DIR)/6_final.odb $(HANDOFF_SPEF) $(VIEWS_DIR)/model_func.sdc flow/setup.tcl flow/views.tcl" \
	  "$(VIEWS_DIR)/jaleo_me_ff.lib $(VIEWS_DIR)/jaleo_me_ff.json" "$(TOOL_VERSIONS)" -- $(VIEWS_FF)
	@mkdir -p $(VIEWS_DIR)/finished
	python3 scripts/finish_views.py lef --abstract $(VIEWS_DIR)/jaleo_me_abstract.lef \
	  --tech-lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef --output $(VIEWS_DIR)/finished/jaleo_me.lef
	@for corner in ss ff; do \
	  python3 scripts/finish_views.py liberty --model $(VIEWS_DIR)/jaleo_me_$$corner.lib \
	    --facts $(VIEWS_DIR)/jaleo_me_$$corner.json --constraints $(VIEWS_DIR)/model_func.sdc \
	    --output $(VIEWS_DIR)/finished/jaleo_me_$$corner.lib || exit 1; \
	done

# Hand-off views in one folder, linked to the built files
# The kit has one set of extraction rules, so the parasitics of SS, TT and
# FF are one file under three names. handoff-release builds the views of the
# release that RELEASE names, and handoff those of release 1.1 and of
# release 1.4 when RELEASE is not given.
handoff-release: $(GDS_TARGET) views
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)
	@ln $(FINAL_DIR)/6_final.gds $(HANDOFF_DIR)/jaleo_me.gds
	@for file in jaleo_me.lef jaleo_me_ss.lib jaleo_me_ff.lib; do \
	  ln $(VIEWS_DIR)/finished/$$file $(HANDOFF_DIR)/$$file; \
	done
	@for file in jaleo_me.v jaleo_me_sim.v jaleo_me_func.sdc jaleo_me_shift.sdc; do \
	  ln $(VIEWS_DIR)/$$file $(HANDOFF_DIR)/$$file; \
	done
	@for corner in ss tt ff; do \
	  ln $(HANDOFF_SPEF) $(HANDOFF_DIR)/jaleo_me_$$corner.spef; \
	done
	@cd $(HANDOFF_DIR) && sha256sum jaleo_me* > SHA256SUMS
	@echo "handoff: views in $(HANDOFF_DIR)"; ls -l $(HANDOFF_DIR)

# Read-back of the hand-off views
# The pins of the LEF and the GDS are compared with the final DEF. The timer
# reads the routed netlist with its parasitics and the constraints of each
# mode at SS and FF, and then the timing model alone, and the timing of
# every port of the model and the flat functional mode is compared. Two
# sessions of two threads run at a time.
HANDOFF_TIMING_INPUTS = $(HANDOFF_DIR)/SHA256SUMS flow/handoff_flat.tcl scripts/icg_liberty.py
HANDOFF_MODEL_INPUTS = $(HANDOFF_DIR)/SHA256SUMS flow/handoff_model.tcl
handoff-check-release: handoff-release
	@mkdir -p $(HANDOFF_CHECK_DIR)
	python3 scripts/check_pins.py --def $(FINAL_DIR)/6_final.def --lef $(HANDOFF_DIR)/jaleo_me.lef \
	  --gds $(HANDOFF_DIR)/jaleo_me.gds --technology $(PLATFORM)/KLayout/asap7.lyt
	@python3 scripts/icg_liberty.py --lib-dir $(PLATFORM)/lib/NLDM --out $(HANDOFF_CHECK_DIR)/liberty
	@for mode in func shift; do \
	  pids=""; \
	  for corner in ss ff; do \
	    name=$$( [ $$mode = func ] && echo flat_$$corner || echo $${mode}_$$corner ); \
	    $(STAGE) $$name $(HANDOFF_CHECK_DIR)/$$name.stamp "$(HANDOFF_TIMING_INPUTS)" \
	      "$(HANDOFF_CHECK_DIR)/$$name.json" "$$(sta -version)" -- \
	      env JME_PLATFORM=$(PLATFORM) JME_HANDOFF=$(HANDOFF_DIR) JME_SEQ_DIR=$(HANDOFF_CHECK_DIR)/liberty \
	      JME_MODE=$$mode JME_CORNER=$$corner \
	      JME_OUT=$(HANDOFF_CHECK_DIR) $(HANDOFF_FLAT) & pids="$$pids $$!"; \
	  done; \
	  failed=0; for pid in $$pids; do wait $$pid || failed=1; done; [ $$failed = 0 ] || exit 1; \
	done
	@for corner in ss ff; do \
	  $(STAGE) model-$$corner $(HANDOFF_CHECK_DIR)/model_$$corner.stamp "$(HANDOFF_MODEL_INPUTS)" \
	    "$(HANDOFF_CHECK_DIR)/model_$$corner.json" "$$(sta -version)" -- \
	    env JME_PLATFORM=$(PLATFORM) JME_LIBERTY=$(HANDOFF_DIR)/jaleo_me_$$corner.lib \
	    JME_SDC=$(HANDOFF_DIR)/jaleo_me_func.sdc JME_CORNER=$$corner JME_OUT=$(HANDOFF_CHECK_DIR) \
	    $(HANDOFF_MODEL) || exit 1; \
	done
	python3 scripts/check_port_timing.py --flat $(HANDOFF_CHECK_DIR)/flat_ss.json $(HANDOFF_CHECK_DIR)/flat_ff.json \
	  --model $(HANDOFF_CHECK_DIR)/model_ss.json $(HANDOFF_CHECK_DIR)/model_ff.json \
	  --shift $(HANDOFF_CHECK_DIR)/shift_ss.json $(HANDOFF_CHECK_DIR)/shift_ff.json \
	  --liberty $(HANDOFF_DIR)/jaleo_me_ss.lib $(HANDOFF_DIR)/jaleo_me_ff.lib

# Views and read-back of both current parts, or of the release named
ifeq ($(origin RELEASE),file)
handoff:
	@$(MAKE) --no-print-directory handoff-release RELEASE=1.1
	@$(MAKE) --no-print-directory eco-src RELEASE=1.1
	@$(MAKE) --no-print-directory handoff-release RELEASE=1.4

handoff-check:
	@$(MAKE) --no-print-directory handoff-check-release RELEASE=1.1
	@$(MAKE) --no-print-directory eco-src RELEASE=1.1
	@$(MAKE) --no-print-directory handoff-check-release RELEASE=1.4
else
handoff: handoff-release

handoff-check: handoff-check-release
endif

# Show that the read-back rejects a moved pin and a changed arc, and that the
# comparison of every port rejects a changed single-bit input and output, a
# model without a port's arcs, a port that neither session times and a listed
# port that both time
handoff-check-fails: handoff-check-release
	python3 tests/cases/handoff_cases.py --handoff $(HANDOFF_DIR) --check $(HANDOFF_CHECK_DIR) \
	  --def $(FINAL_DIR)/6_final.def --technology $(PLATFORM)/KLayout/asap7.lyt --abstract $(VIEWS_DIR)/jaleo_me_abstract.lef \
	  --out $(HANDOFF_CHECK_DIR)/cases \
	  --model-command "env JME_PLATFORM=$(PLATFORM) JME_SDC=$(HANDOFF_DIR)/jaleo_me_func.sdc $(HANDOFF_MODEL)"
	python3 tests/cases/handoff_port_cases.py --handoff $(HANDOFF_DIR) --check $(HANDOFF_CHECK_DIR) \
	  --out $(HANDOFF_CHECK_DIR)/port_cases \
	  --model-command "env JME_PLATFORM=$(PLATFORM) JME_SDC=$(HANDOFF_DIR)/jaleo_me_func.sdc $(HANDOFF_MODEL)"

# Pin table and loop report of the released layout, committed in doc/
# RUN names the layout run, and SIGNOFF_DIR and SIGNOFF_RUN a sign-off run of
# the same layout whose timing the loop report quotes.
doc-pin-table: $(FINAL_TARGET)
	python3 scripts/pin_table.py --def $(FINAL_DIR)/6_final.def --run $(RUN) --output doc/pin_table.rst

doc-loop-report: report-layout handoff-check-release
	python3 scripts/loop_report.py --ss $(LAYOUT_DIR)/layout_ss.json --ff $(LAYOUT_DIR)/layout_ff.json \
	  --shift $(LAYOUT_DIR)/shift/layout_ss.json \
	  --flat-ss $(HANDOFF_CHECK_DIR)/flat_ss.json --flat-ff $(HANDOFF_CHECK_DIR)/flat_ff.json \
	  $(if $(SIGNOFF_DIR),--signoff $(SIGNOFF_DIR) --signoff-run $(SIGNOFF_RUN)) --run $(RUN) --output $(LOOP_REPORT_DOC)

# Layout picture of the routed design
picture: $(FINAL_TARGET)
	@$(STAGE) picture $(FINAL_DIR)/6_final_picture.stamp \
	  "$(FINAL_DIR)/6_final.def flow/picture.tcl" "$(FINAL_DIR)/6_final.png" "" -- \
	  env QT_QPA_PLATFORM=offscreen JME_PLATFORM=$(PLATFORM) JME_DEF=$(FINAL_DIR)/6_final.def \
	  JME_PICTURE=$(FINAL_DIR)/6_final.png openroad -no_splash -exit flow/picture.tcl

# Small copy of the picture for the README, committed as doc/layout.png
doc-picture: picture
	convert $(FINAL_DIR)/6_final.png -resize 640x $(PICTURE_DOC)

# Testbench on the RTL
bench: build-folder
	@$(BENCH) both $(SIM_DIR)

bench-verilator: build-folder
	@$(BENCH) verilator $(SIM_DIR)

bench-four-state: build-folder
	@$(BENCH) four-state $(SIM_DIR)

# Synthesized netlist against the RTL
equiv: synth
	@$(STAGE) equiv $(EQUIV_DIR)/equiv.stamp \
	  "$(SYNTH_RTL_INPUTS) $(SYNTH_NETLIST) $(EQUIV_SCRIPTS)" \
	  "$(EQUIV_DIR)/report.json" "$(TOOL_VERSIONS)" -- $(EQUIV)

# Routed netlist against the RTL, with scan_en low
equiv-final: $(FINAL_TARGET)
	@$(STAGE) equiv-final $(RELEASE_DIR)/equiv_final/equiv.stamp \
	  "$(FINAL_RTL_INPUTS) $(FINAL_DIR)/6_final.v $(EQUIV_SCRIPTS)$(if $(filter 1.4,$(RELEASE)), $(ECO2_HINTS)/ladder.txt)" \
	  "$(RELEASE_DIR)/equiv_final/report.json" "$(TOOL_VERSIONS)" -- $(EQUIV_FINAL)

# Floorplan and scan targets of the placed design
# The ECO release is checked on its final layout, whose cells route18's
# placement holds.
check-floorplan: place $(if $(filter 1.1,$(RELEASE)),eco-layout)
	python3 scripts/check_floorplan.py --platform $(PLATFORM) \
	  --floorplan $(START_DEF) --placed $(if $(filter 1.1,$(RELEASE)),$(FINAL_DIR)/6_final.def,$(PNR_DIR)/2_place.def)

# Show that the floorplan check rejects a bad floorplan
check-floorplan-fails:
	@echo "check-floorplan-fails: the floorplan check must reject tests/cases/bad_floorplan.def"
	@if python3 scripts/check_floorplan.py --platform $(PLATFORM) \
	    --floorplan tests/cases/bad_floorplan.def --placed tests/cases/bad_floorplan.def; then \
	  echo "check-floorplan-fails: the bad floorplan passed"; exit 1; \
	else \
	  echo "check-floorplan-fails: rejected as expected"; \
	fi

# Layout figures and loop report at SS and FF, and the shift mode's exceptions
report-layout: $(FINAL_TARGET)
	@$(STAGE) layout-ss $(LAYOUT_DIR)/layout_ss.stamp "$(LAYOUT_INPUTS)" \
	  "$(LAYOUT_DIR)/layout_ss.json" "$(TOOL_VERSIONS)" -- $(LAYOUT_SS)
	@$(STAGE) layout-ff $(LAYOUT_DIR)/layout_ff.stamp "$(LAYOUT_INPUTS)" \
	  "$(LAYOUT_DIR)/layout_ff.json" "$(TOOL_VERSIONS)" -- $(LAYOUT_FF)
	@$(STAGE) layout-shift $(LAYOUT_DIR)/shift/layout_ss.stamp "$(LAYOUT_INPUTS)" \
	  "$(LAYOUT_DIR)/shift/layout_ss.json" "$(TOOL_VERSIONS)" -- $(LAYOUT_SHIFT)

# Layout targets and the loop report
check-layout: report-layout
	python3 scripts/check_layout.py --ss $(LAYOUT_DIR)/layout_ss.json --ff $(LAYOUT_DIR)/layout_ff.json \
	  --shift $(LAYOUT_DIR)/shift/layout_ss.json --loop-report $(LAYOUT_DIR)/loop_report.txt

# Show that the layout check rejects bad figures
check-layout-fails:
	python3 tests/cases/layout_cases.py --out $(LAYOUT_DIR)/cases

# Show that the loop report finds an exception on a loop register
check-layout-exception-fails: report-layout
	@$(STAGE) layout-exception $(LAYOUT_DIR)/exception/layout_ff.stamp \
	  "$(LAYOUT_INPUTS) tests/cases/loop_false_path.sdc" "$(LAYOUT_DIR)/exception/layout_ff.json" \
	  "$(TOOL_VERSIONS)" -- $(LAYOUT_EXCEPTION_FF)
	@echo "check-layout-exception-fails: the layout check must reject a false path on best_key[0][2]"
	@if python3 scripts/check_layout.py --ss $(LAYOUT_DIR)/layout_ss.json \
	    --ff $(LAYOUT_DIR)/exception/layout_ff.json > $(LAYOUT_DIR)/exception/check.log; then \
	  echo "check-layout-exception-fails: the false path passed"; exit 1; \
	elif grep -F 'FAIL loop best_key[0][2] single cycle' $(LAYOUT_DIR)/exception/check.log; then \
	  echo "check-layout-exception-fails: rejected as expected"; \
	else \
	  cat $(LAYOUT_DIR)/exception/check.log; \
	  echo "check-layout-exception-fails: rejected, but not for the false path"; exit 1; \
	fi

# Clock trees and the paths between them on the sign-off's extraction
clock-report: $(FINAL_TARGET)
	@$(CLOCK_REPORT_SS)
	@$(CLOCK_REPORT_FF)
	@cat $(LAYOUT_DIR)/clock_ss.txt $(LAYOUT_DIR)/clock_ff.txt

# Scan shift through every chain of the final netlist
scan-sim: $(FINAL_TARGET)
	@echo "scan-sim: every chain of $(FINAL_DIR)/6_final.v"
	@scripts/scan_sim.sh $(FINAL_DIR)/6_final.v $(FINAL_DIR)/scan_chains.txt $(SCAN_DIR)/final $(THREADS)

# Show that the scan check rejects a chain out of order and a broken chain
scan-sim-fails: $(FINAL_TARGET)
	@echo "scan-sim-fails: two faulty copies of $(FINAL_DIR)/6_final.v must fail"
	@scripts/scan_sim_fails.sh $(FINAL_DIR)/6_final.v $(FINAL_DIR)/scan_chains.txt $(SCAN_DIR)/bad $(THREADS)

# Control outputs after reset, four-state, on the final netlist and the RTL
reset-sim: $(FINAL_TARGET)
	@failed=""; \
	echo "reset-sim: final netlist"; \
	$(RESET_SIM) $(RESET_DIR)/final $(THREADS) $(FINAL_DIR)/6_final.v || failed="$$failed netlist"; \
	echo "reset-sim: RTL"; \
	$(RESET_SIM) $(RESET_DIR)/rtl $(THREADS) || failed="$$failed rtl"; \
	if [ -n "$$failed" ]; then echo "reset-sim: FAILED:$$failed"; exit 1; fi; \
	echo "reset-sim: netlist and RTL pass"

# Show that the reset check rejects a netlist with an unknown control flop
reset-sim-fails: $(FINAL_TARGET)
	@echo "reset-sim-fails: a copy of $(FINAL_DIR)/6_final.v with one unknown control flop must fail"
	@scripts/reset_sim_fails.sh $(FINAL_DIR)/6_final.v $(RESET_DIR)/bad $(THREADS)

# Clock periods, uncertainties and derates of both modes
check-constraints:
	@tclsh scripts/check_constraints.tcl func constraints/func.sdc
	@tclsh scripts/check_constraints.tcl shift constraints/shift.sdc
	@tclsh scripts/check_constraints.tcl func constraints/func_1500.sdc

# Reduction on its own: saturated costs, masked lanes and equal keys
reduce-sim: build-folder
	@scripts/reduce_sim.sh $(BUILD)/reduce $(THREADS)

# Checks of every landing
# Every step runs even when an earlier one fails, so one log shows them all.
# The sign-off's checks of the sources of both releases start at once, beside
# the flow, and its layout checks of each routed design (macros, power grid,
# routing, the goals, and for the ECO its frozen layout) beside the own
# checks. The whole sign-off's timing audit takes about an hour, so CI times
# the routed designs with the flow's own extraction instead: the layout check
# fails on negative slack that signoff/pending does not list, and the early
# sign-off of the routed DEF on an unconstrained endpoint or a constraint that
# matches nothing. The early sign-offs of the placed designs run in the
# background too, since in the foreground they held the own checks back by
# about 18 minutes (run ci12), and so do the own checks of releases 1.0 and
# 1.1, beside release 1.3's flow, since they read only their own layouts.
# Release 1.3 runs its own flow after the ECO stage, and its
# sign-off checks the bench at the grade's period, its layout and its frozen
# pins against eco1e, with the spare check beside the own checks. Its RTL is
# the patched copy, whose mutants and coverage the ECO's source checks run.
# Release 1.2's flow is not run; its stages are compared with their committed
# digests instead.
CI_SOURCE_CHECKS := lock,design,bench,mutants,coverage
CI_LAYOUT_CHECKS := bench,placement,goals,macros,grid,routing
CI_ECO_LAYOUT_CHECKS := bench,frozen,placement,goals,macros,grid,routing
CI_GRADE_LAYOUT_CHECKS := lock,design,bench,frozen,placement,goals,macros,grid,routing
CI_RELEASE_CONFIG := signoff/jaleo_me.toml
CI_ECO_CONFIG := signoff/jaleo_me_eco1.toml
CI_R13_CONFIG := signoff/jaleo_me_1500_r3.toml
CI_R14_CONFIG := signoff/jaleo_me_1500_eco2.toml
CI_R14_SOURCE_CHECKS := design,bench,mutants,coverage
ci signoff-ci: build-folder
	@failed=""; background=""; start=$$(date +%s); \
	mkdir -p $(BUILD)/signoff; \
	echo "ci: sign-off of the release sources and testbench, in the background"; \
	signoff run $(CI_RELEASE_CONFIG) -j $(THREADS) --only $(CI_SOURCE_CHECKS) --out $(BUILD)/signoff/ci \
	  > $(BUILD)/signoff/ci.log 2>&1 & background="$$background $$!:ci"; \
	echo "ci: patched sources of the ECO"; \
	if $(MAKE) --no-print-directory eco-src; then \
	  echo "ci: sign-off of the ECO's sources and testbench, in the background"; \
	  signoff run $(CI_ECO_CONFIG) -j 3 --only $(CI_SOURCE_CHECKS) --out $(BUILD)/signoff/ci-eco \
	    > $(BUILD)/signoff/ci-eco.log 2>&1 & background="$$background $$!:ci-eco"; \
	else \
	  failed="$$failed eco-src"; \
	fi; \
	echo "ci: flow through detailed routing and fill"; \
	if $(MAKE) --no-print-directory final; then \
	  echo "ci: flow done after $$(( $$(date +%s) - start )) s"; \
	  echo "ci: sign-off layout checks of route18, in the background"; \
	  signoff run $(CI_RELEASE_CONFIG) -j $(THREADS) --only $(CI_LAYOUT_CHECKS) --out $(BUILD)/signoff/layout \
	    > $(BUILD)/signoff/layout.log 2>&1 & background="$$background $$!:layout"; \
	  echo "ci: early sign-off of route18, in the background"; \
	  signoff run $(CI_RELEASE_CONFIG) -j 3 --early $(PNR_DIR)/6_final.def --out $(BUILD)/signoff/early-final \
	    > $(BUILD)/signoff/early-final.log 2>&1 & background="$$background $$!:early-final"; \
	  echo "ci: early sign-off of route18's placed design, in the background"; \
	  signoff run $(CI_RELEASE_CONFIG) -j 3 --early $(PNR_DIR)/2_place.def --out $(BUILD)/signoff/early \
	    > $(BUILD)/signoff/early.log 2>&1 & background="$$background $$!:early"; \
	  echo "ci: ECO stage on route18"; \
	  if $(MAKE) --no-print-directory eco-layout; then \
	    echo "ci: ECO done after $$(( $$(date +%s) - start )) s"; \
	    echo "ci: sign-off layout checks of the ECO, in the background"; \
	    signoff run $(CI_ECO_CONFIG) -j $(THREADS) --only $(CI_ECO_LAYOUT_CHECKS) --out $(BUILD)/signoff/layout-eco \
	      > $(BUILD)/signoff/layout-eco.log 2>&1 & background="$$background $$!:layout-eco"; \
	    $(MAKE) --no-print-directory eco-gds > $(BUILD)/signoff/eco-gds.log 2>&1 & background="$$background $$!:eco-gds"; \
	  else \
	    failed="$$failed eco"; \
	  fi; \
	  echo "ci: own checks of releases 1.0 and 1.1, in the background"; \
	  ( missed=""; \
	    for release in 1.0 1.1; do \
	      checks="check-floorplan check-layout scan-sim reset-sim equiv-final"; \
	      [ $$release = 1.1 ] && checks="$$checks eco-pin-table"; \
	      for check in $$checks; do \
	        echo "ci: release $$release, $$check"; \
	        $(MAKE) --no-print-directory $$check RELEASE=$$release || missed="$$missed $$check-$$release"; \
	      done; \
	    done; \
	    if [ -n "$$missed" ]; then echo "ci: own checks of releases 1.0 and 1.1 FAILED:$$missed"; exit 1; fi; \
	    echo "ci: own checks of releases 1.0 and 1.1 passed" \
	  ) > $(BUILD)/signoff/own-1.0-1.1.log 2>&1 & background="$$background $$!:own-1.0-1.1"; \
	  echo "ci: release 1.3 flow through detailed routing and fill"; \
	  if $(MAKE) --no-print-directory grade-design && $(MAKE) --no-print-directory final RELEASE=1.3; then \
	    echo "ci: release 1.3 done after $$(( $$(date +%s) - start )) s"; \
	    $(MAKE) --no-print-directory r13-digest || failed="$$failed r13-digest"; \
	    echo "ci: early sign-off of release 1.3's placed design, in the background"; \
	    signoff run $(CI_R13_CONFIG) -j 3 --early $(BUILD)/r13/pnr/2_place.def --out $(BUILD)/signoff/early-r13-placed \
	      > $(BUILD)/signoff/early-r13-placed.log 2>&1 & background="$$background $$!:early-r13-placed"; \
	    echo "ci: own checks of release 1.3, in the background"; \
	    ( missed=""; \
	      for check in check-floorplan check-layout scan-sim reset-sim equiv-final equiv grade-pin-table grade-supply-pins check-spares; do \
	        echo "ci: release 1.3, $$check"; \
	        $(MAKE) --no-print-directory $$check RELEASE=1.3 || missed="$$missed $$check"; \
	      done; \
	      $(MAKE) --no-print-directory check-spares-fails || missed="$$missed spares-fails"; \
	      if [ -n "$$missed" ]; then echo "ci: own checks of release 1.3 FAILED:$$missed"; exit 1; fi; \
	      echo "ci: own checks of release 1.3 passed" \
	    ) > $(BUILD)/signoff/own-1.3.log 2>&1 & background="$$background $$!:own-1.3"; \
	    echo "ci: release 1.4 metal-only stage on release 1.3"; \
	    if $(MAKE) --no-print-directory eco2-design && $(MAKE) --no-print-directory eco2-layout; then \
	      echo "ci: release 1.4 done after $$(( $$(date +%s) - start )) s"; \
	      echo "ci: sign-off bench and layout checks of release 1.4, in the background"; \
	      signoff run $(CI_R14_CONFIG) -j $(THREADS) --only $(CI_GRADE_LAYOUT_CHECKS) --out $(BUILD)/signoff/layout-r14 \
	        > $(BUILD)/signoff/layout-r14.log 2>&1 & background="$$background $$!:layout-r14"; \
	      signoff run $(CI_R14_CONFIG) -j 3 --early $(BUILD)/r14/pnr/6_final.def --out $(BUILD)/signoff/early-r14 \
	        > $(BUILD)/signoff/early-r14.log 2>&1 & background="$$background $$!:early-r14"; \
	      echo "ci: sign-off of release 1.4's sources, in the background"; \
	      signoff run $(CI_R14_CONFIG) -j 3 --only $(CI_R14_SOURCE_CHECKS) --out $(BUILD)/signoff/ci-r14 \
	        > $(BUILD)/signoff/ci-r14.log 2>&1 & background="$$background $$!:ci-r14"; \
	      $(MAKE) --no-print-directory eco2-gds > $(BUILD)/signoff/r14-gds.log 2>&1 & background="$$background $$!:r14-gds"; \
	      for check in check-layout scan-sim reset-sim equiv-final grade-pin-table grade-supply-pins supply-shapes check-spares-1.4; do \
	        echo "ci: release 1.4, $$check"; \
	        $(MAKE) --no-print-directory $$check RELEASE=1.4 || failed="$$failed $$check-1.4"; \
	      done; \
	      $(MAKE) --no-print-directory eco2-equiv || failed="$$failed eco2-equiv"; \
	      $(MAKE) --no-print-directory supply-shapes-fails || failed="$$failed supply-shapes-fails"; \
	      $(MAKE) --no-print-directory check-spares-fails-1.4 || failed="$$failed spares-fails-1.4"; \
	    else \
	      failed="$$failed r14"; \
	    fi; \
	  else \
	    failed="$$failed r13"; \
	  fi; \
	else \
	  failed="$$failed flow"; \
	fi; \
	echo "ci: constraints and the reduction testbench"; \
	$(MAKE) --no-print-directory check-constraints || failed="$$failed constraints"; \
	$(MAKE) --no-print-directory reduce-sim || failed="$$failed reduce-sim"; \
	echo "ci: checks on bad inputs"; \
	$(MAKE) --no-print-directory check-floorplan-fails || failed="$$failed floorplan-fails"; \
	$(MAKE) --no-print-directory check-layout-fails || failed="$$failed layout-fails"; \
	$(MAKE) --no-print-directory grade-supply-pins-fails || failed="$$failed supply-pins-fails"; \
	$(MAKE) --no-print-directory grade-drop-fails || failed="$$failed drop-fails"; \
	$(MAKE) --no-print-directory pin-table-fails RELEASE=1.3 || failed="$$failed pin-table-fails"; \
	echo "ci: release 1.2's and release 1.3's stages against their committed digests"; \
	$(MAKE) --no-print-directory g3-stages || failed="$$failed g3-stages"; \
	$(MAKE) --no-print-directory g3-stages-fails || failed="$$failed g3-stages-fails"; \
	$(MAKE) --no-print-directory r13-stages || failed="$$failed r13-stages"; \
	$(MAKE) --no-print-directory r13-stages-fails || failed="$$failed r13-stages-fails"; \
	$(MAKE) --no-print-directory r13-digest-fails || failed="$$failed r13-digest-fails"; \
	echo "ci: equivalence of the synthesized netlists and their RTL"; \
	$(MAKE) --no-print-directory equiv || failed="$$failed equiv"; \
	$(MAKE) --no-print-directory eco-equiv || failed="$$failed eco-equiv"; \
	for entry in $$background; do \
	  pid=$${entry%%:*}; name=$${entry#*:}; \
	  echo "ci: waiting for $$name"; \
	  wait $$pid || failed="$$failed $$name"; \
	  [ -f $(BUILD)/signoff/$$name.log ] && tail -n 40 $(BUILD)/signoff/$$name.log; \
	done; \
	echo "ci: finished after $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "ci: FAILED:$$failed"; exit 1; fi; \
	echo "ci: every step passed"

# Whole sign-off and own checks, outside CI
# SIGNOFF_FLAGS passes --release or --record to the sign-off. The release 1.1
# ECO adds its equivalence proof and the pin table, which the frozen pins
# must leave as committed. The grade adds the same, its supply pins against
# eco1e's and its static drop against the chip's allowance. Release 1.4 adds
# its supply shapes against release 1.3's, the spare check with the spares
# that the fix used, and its fresh global route against release 1.3's.
# signoff-release signs off the release that RELEASE names. signoff signs
# off both current parts, release 1.1 and release 1.4, one after the other,
# because a whole run takes about 36 GB of the machine's 48.
SIGNOFF_THREADS := 6
SIGNOFF_FLAGS :=
RELEASE_CHECKS_1.0 :=
RELEASE_CHECKS_1.1 := equiv-final eco-pin-table
RELEASE_CHECKS_1.2 := equiv-final grade-pin-table grade-supply-pins grade-drop
RELEASE_CHECKS_1.3 := equiv-final grade-pin-table grade-supply-pins r13-drop check-spares
RELEASE_CHECKS_1.4 := equiv-final grade-pin-table grade-supply-pins supply-shapes r14-drop check-spares-1.4 r14-congestion
.PHONY: signoff-release signoff-1.1 signoff-1.2 signoff-1.3
signoff-release: handoff-release $(if $(filter $(GRADE_RELEASES),$(RELEASE)),grade-design) $(if $(filter 1.4,$(RELEASE)),eco2-design)
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	for check in clock-report handoff-check-release check-floorplan check-layout scan-sim reset-sim $(RELEASE_CHECKS_$(RELEASE)); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: release $(RELEASE) FAILED:$$failed"; exit 1; fi; \
	echo "signoff: release $(RELEASE), every own check passed; the verdict of the sign-off is its last line above"

signoff:
	@failed=""; \
	$(MAKE) --no-print-directory signoff-1.1 || failed="$$failed 1.1"; \
	$(MAKE) --no-print-directory signoff-1.4 || failed="$$failed 1.4"; \
	if [ -n "$$failed" ]; then echo "signoff: FAILED releases:$$failed"; exit 1; fi; \
	echo "signoff: releases 1.1 and 1.4, every own check passed; each sign-off's verdict is its last line above"

signoff-1.0:
	@$(MAKE) --no-print-directory signoff-release RELEASE=1.0

signoff-1.1:
	@$(MAKE) --no-print-directory signoff-release RELEASE=1.1

# The grade's frozen check and supply pin check start from eco1e's final DEF
signoff-1.2:
	@$(MAKE) --no-print-directory eco RELEASE=1.1
	@$(MAKE) --no-print-directory eco-src RELEASE=1.1
	@$(MAKE) --no-print-directory signoff-release RELEASE=1.2

# Release 1.3's frozen check and supply pin check start from eco1e's final DEF too
signoff-1.3:
	@$(MAKE) --no-print-directory eco RELEASE=1.1
	@$(MAKE) --no-print-directory eco-src RELEASE=1.1
	@$(MAKE) --no-print-directory signoff-release RELEASE=1.3

# Release 1.1 ECO: patched sources
# The release's RTL, model and testbench stay frozen. The ECO's changes to
# them are one patch, which eco-src applies to a copy in the build folder, and
# the ECO's synthesis, equivalence and bench read that copy.
.PHONY: eco-patch eco-src eco-fault eco-synth eco-equiv eco-bench
ECO_PATCH := eco/eco1.patch
ECO_SIGNOFF_CONFIG := signoff/jaleo_me_eco1.toml
ECO_COPY := rtl model tb macros design.json
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(shell cat $(ECO_SRC)/rtl/files.f 2>/dev/null))

# Refresh the patch from branch eco-src, outside CI
# ECO_TREE names a checkout whose working files are taken instead of the
# branch, new files that git does not track yet included.
ECO_BRANCH := eco-src
ECO_TREE :=
ECO_PATCH_PATHS := rtl model tb design.json
eco-patch:
	@mkdir -p eco
	@branch=$(if $(ECO_TREE),$$(git -C $(ECO_TREE) rev-parse --abbrev-ref HEAD),$(ECO_BRANCH)); \
	{ echo "Release 1.1 ECO, the CLEAR register: changes to the release's RTL, model and testbench."; \
	  echo "Generated by make eco-patch from branch $$branch. Apply it with patch -p1 to a copy of the tree."; \
	  echo; } > $(ECO_PATCH).new
	@git $(if $(ECO_TREE),-C $(ECO_TREE)) diff --no-color --no-ext-diff $$(git rev-parse HEAD) \
	  $(if $(ECO_TREE),,$(ECO_BRANCH)) -- $(ECO_PATCH_PATHS) >> $(ECO_PATCH).new
	@$(if $(ECO_TREE),for file in $$(git -C $(ECO_TREE) ls-files --others --exclude-standard -- $(ECO_PATCH_PATHS)); do \
	  git -C $(ECO_TREE) diff --no-color --no-ext-diff --no-index /dev/null $$file >> $(ECO_PATCH).new; \
	  [ $$? -le 1 ] || exit 1; \
	done)
	@if ! grep -q '^diff --git' $(ECO_PATCH).new; then \
	  echo "eco-patch: FAILED, no change under $(ECO_PATCH_PATHS)"; rm -f $(ECO_PATCH).new; exit 1; \
	fi
	@mv $(ECO_PATCH).new $(ECO_PATCH)
	@echo "eco-patch: $(ECO_PATCH) changes $$(grep -c '^diff --git' $(ECO_PATCH)) files"

# Copy the sources and apply the patch
eco-src: build-folder
	@$(STAGE) eco-src $(ECO_DIR)/src.stamp \
	  "$(ECO_PATCH) scripts/patched_copy.py design.json $(shell find rtl model tb macros -type f)" \
	  "$(ECO_DIR)/design.json $(ECO_SRC)/rtl/files.f" "" -- \
	  python3 scripts/patched_copy.py --patch $(ECO_PATCH) --copy $(ECO_COPY) --out $(ECO_DIR)

# Plant a fault of tests/faults in the patched copy, for the sign-off
# The patch runs inside the copy because patch refuses a path through a
# symbolic link, which build/ may be. The copy's stamp is removed, so the next
# eco-src rebuilds the copy rather than synthesizing the fault.
FAULT :=
eco-fault: eco-src
	@echo "eco-fault: planting $(FAULT) in $(ECO_SRC)"
	@rm -f $(ECO_DIR)/src.stamp
	@patch -p1 --batch --forward -d $(ECO_SRC) < $(FAULT)

# Synthesize the patched copy with the release's script and settings
eco-synth: eco-src
	@$(STAGE) eco-synth $(ECO_SYNTH_DIR)/synth.stamp \
	  "$(ECO_SRC)/rtl/files.f $(ECO_RTL_FILES) constraints/func.sdc $(SYNTH_SCRIPTS)" \
	  "$(ECO_SYNTH_NETLIST)" "$(TOOL_VERSIONS)" -- $(ECO_SYNTH)

# Prove the patched netlist equal to the patched RTL
eco-equiv: eco-synth
	@$(STAGE) eco-equiv $(ECO_DIR)/equiv/equiv.stamp \
	  "$(ECO_SRC)/rtl/files.f $(ECO_RTL_FILES) $(ECO_SYNTH_NETLIST) $(EQUIV_SCRIPTS)" \
	  "$(ECO_DIR)/equiv/report.json" "$(TOOL_VERSIONS)" -- $(ECO_EQUIV)

# Run the patched testbench on the patched RTL
eco-bench: eco-src
	@$(BENCH) both $(ECO_SIM_DIR) $(ECO_DIR)/design.json $(ECO_SIGNOFF_CONFIG)


# Release 1.1 ECO on the final layout
# The netlist comparison reads route18's final netlist and DEF and the patched
# netlist, and writes the edits. The ECO stage applies them to route18's final
# database with the sign-off's parasitics of it, places, joins clocks and scan
# chains, routes and repairs the touched nets, and refills. The routed
# netlist's registers are then compared with the patched netlist's on random
# values and, where their cones are narrow, on every value, ahead of the
# equivalence proof.
.PHONY: release-spef eco eco-diff eco-layout eco-gds eco-picture doc-eco-picture eco-pin-table eco-congestion signoff-1.0
ECO_DIFF_INPUTS = $(ROUTE18_DIR)/6_final.v $(ROUTE18_DIR)/6_final.def $(ECO_SYNTH_NETLIST) scripts/eco_diff.py
eco-diff: final eco-synth
	@$(STAGE) eco-diff $(ECO_PNR_DIR)/diff.stamp "$(ECO_DIFF_INPUTS)" \
	  "$(ECO_PNR_DIR)/patch.json $(ECO_PNR_DIR)/edits.tsv" "" -- \
	  python3 scripts/eco_diff.py --database $(ROUTE18_DIR)/6_final.v --placed $(ROUTE18_DIR)/6_final.def \
	  --new $(ECO_SYNTH_NETLIST) --liberty '$(PLATFORM)/lib/NLDM/asap7sc7p5t_*_SS_*' \
	  '$(PLATFORM)/lib/NLDM/fakeram*.lib' --output $(ECO_PNR_DIR)/patch.json --edits $(ECO_PNR_DIR)/edits.tsv
	@grep '"figures"' -A 6 $(ECO_PNR_DIR)/patch.json | tr -d '\n '; echo

ECO_LAYOUT_INPUTS = $(ROUTE18_DIR)/6_final.odb $(ROUTE18_DIR)/scan_chains.txt $(RELEASE_SPEF) $(ECO_PNR_DIR)/edits.tsv \
  constraints/func.sdc flow/setup.tcl flow/eco.tcl
release-spef: final
	@$(MAKE) --no-print-directory spef RELEASE=1.0

eco-layout: eco-diff release-spef
	@$(STAGE) eco-layout $(ECO_PNR_DIR)/6_final.stamp "$(ECO_LAYOUT_INPUTS)" \
	  "$(ECO_PNR_DIR)/6_final.odb $(ECO_PNR_DIR)/6_final.def $(ECO_PNR_DIR)/6_final.v $(ECO_PNR_DIR)/scan_chains.txt" \
	  "$(TOOL_VERSIONS)" -- $(ECO_LAYOUT)
	@grep '^eco: ' $(ECO_PNR_DIR)/6_final.log
	@$(STAGE) eco-compare $(ECO_PNR_DIR)/compare.stamp "$(ECO_PNR_DIR)/6_final.v $(ECO_SYNTH_NETLIST) scripts/eco_diff.py" \
	  "" "" -- python3 scripts/eco_diff.py --database $(ECO_PNR_DIR)/6_final.v --new $(ECO_SYNTH_NETLIST) \
	  --liberty '$(PLATFORM)/lib/NLDM/asap7sc7p5t_*_SS_*' '$(PLATFORM)/lib/NLDM/fakeram*.lib' --compare

eco-gds: eco-layout
	@$(STAGE) eco-gds $(ECO_PNR_DIR)/6_final_gds.stamp \
	  "$(ECO_PNR_DIR)/6_final.def scripts/gds_merge.py" "$(ECO_PNR_DIR)/6_final.gds" "$$(klayout -v)" -- \
	  klayout -zz -r scripts/gds_merge.py -rd platform=$(PLATFORM) \
	  -rd def=$(ECO_PNR_DIR)/6_final.def -rd out=$(ECO_PNR_DIR)/6_final.gds

# Whole ECO from a clean checkout through GDS
eco: eco-gds

# Pictures of the ECO layout with its added cells and touched nets highlighted,
# the whole die and the added cells' area; doc-eco-picture copies them to doc/
eco-picture: final eco-layout
	python3 scripts/eco_objects.py --before-def $(PNR_DIR)/6_final.def --after-def $(ECO_PNR_DIR)/6_final.def \
	  --cells-out $(ECO_PNR_DIR)/eco_cells.txt --nets-out $(ECO_PNR_DIR)/eco_nets.txt
	@$(STAGE) eco-picture $(ECO_PNR_DIR)/6_final_picture.stamp \
	  "$(ECO_PNR_DIR)/6_final.def $(ECO_PNR_DIR)/eco_cells.txt $(ECO_PNR_DIR)/eco_nets.txt flow/picture_eco.tcl" \
	  "$(ECO_PNR_DIR)/6_final.png $(ECO_PNR_DIR)/6_final_zoom.png" "$$(openroad -version)" -- \
	  env QT_QPA_PLATFORM=offscreen JME_PLATFORM=$(PLATFORM) JME_DEF=$(ECO_PNR_DIR)/6_final.def \
	  JME_ECO_CELLS=$(ECO_PNR_DIR)/eco_cells.txt JME_ECO_NETS=$(ECO_PNR_DIR)/eco_nets.txt \
	  JME_PICTURE=$(ECO_PNR_DIR)/6_final.png JME_PICTURE_ZOOM=$(ECO_PNR_DIR)/6_final_zoom.png \
	  openroad -gui -no_splash -exit flow/picture_eco.tcl

doc-eco-picture: eco-picture
	convert $(ECO_PNR_DIR)/6_final.png -resize 800x doc/layout_eco1.png
	convert $(ECO_PNR_DIR)/6_final_zoom.png -resize 640x doc/layout_eco1_zoom.png

# Global-route overflow of the ECO, in tracks
# Both final layouts are routed globally afresh by the same script, every net
# of each, at the routing stage's adjusted capacity, and the reports are
# compared edge by edge. The ECO's own route is incremental and measures no
# overflow in tracks; this stands in for it.
eco-congestion: final eco-layout
	@$(STAGE) congestion-final $(PNR_DIR)/congestion_final/congestion.stamp \
	  "$(PNR_DIR)/6_final.odb constraints/func.sdc flow/setup.tcl flow/congestion_final.tcl" \
	  "$(PNR_DIR)/congestion_final/congestion.rpt" "$(TOOL_VERSIONS)" -- \
	  env JME_DB=$(PNR_DIR)/6_final.odb JME_OUT=$(PNR_DIR)/congestion_final $(CONGESTION_FINAL)
	@$(STAGE) eco-congestion $(ECO_PNR_DIR)/congestion/congestion.stamp \
	  "$(ECO_PNR_DIR)/6_final.odb constraints/func.sdc flow/setup.tcl flow/congestion_final.tcl" \
	  "$(ECO_PNR_DIR)/congestion/congestion.rpt" "$(TOOL_VERSIONS)" -- \
	  env JME_DB=$(ECO_PNR_DIR)/6_final.odb JME_OUT=$(ECO_PNR_DIR)/congestion $(CONGESTION_FINAL)
	python3 scripts/congestion_diff.py --before $(PNR_DIR)/congestion_final/congestion.rpt \
	  --after $(ECO_PNR_DIR)/congestion/congestion.rpt --before-def $(PNR_DIR)/6_final.def \
	  --after-def $(ECO_PNR_DIR)/6_final.def --json $(ECO_PNR_DIR)/congestion/diff.json

# Pin table of the ECO layout, which must equal the committed one
eco-pin-table: eco-layout
	python3 scripts/pin_table.py --def $(ECO_PNR_DIR)/6_final.def --run route18 --output $(ECO_DIR)/pin_table.rst
	@if cmp -s $(ECO_DIR)/pin_table.rst doc/pin_table.rst; then \
	  echo "eco-pin-table: equal to doc/pin_table.rst"; \
	else \
	  diff doc/pin_table.rst $(ECO_DIR)/pin_table.rst | head -20; \
	  echo "eco-pin-table: FAILED, the ECO's pins differ from the committed table"; exit 1; \
	fi

# Own checks of the 1,500 MHz grade
# The grade must keep eco1e's supply pins and pin table, and its static drop
# must leave the chip's grid of release 1.1 its share of the 3% at the grade's
# current. The supply pin check reads eco1e's DEF as make eco leaves it, and
# fails when it is missing. Each fail target passes only when its check
# rejects every bad input.
.PHONY: grade-supply-pins grade-supply-pins-fails grade-drop grade-drop-fails grade-pin-table pin-table-fails
GRADE_CASES_DIR := $(RELEASE_DIR)/cases

grade-supply-pins: $(FINAL_TARGET)
	python3 scripts/check_supply_pins.py --reference $(ECO_PNR_DIR)/6_final.def --candidate $(FINAL_DIR)/6_final.def

grade-supply-pins-fails:
	python3 tests/cases/supply_pin_cases.py --def $(ECO_PNR_DIR)/6_final.def --out $(GRADE_CASES_DIR)/supply_pins

grade-drop:
	python3 scripts/check_drop.py --signoff $(BUILD)/signoff/$(SIGNOFF_NAME)

grade-drop-fails:
	python3 tests/cases/drop_cases.py --out $(GRADE_CASES_DIR)/drop

grade-pin-table: $(FINAL_TARGET)
	python3 scripts/pin_table.py --def $(FINAL_DIR)/6_final.def --run route18 --output $(RELEASE_DIR)/pin_table.rst
	@if cmp -s $(RELEASE_DIR)/pin_table.rst doc/pin_table.rst; then \
	  echo "grade-pin-table: equal to doc/pin_table.rst"; \
	else \
	  diff doc/pin_table.rst $(RELEASE_DIR)/pin_table.rst | head -20; \
	  echo "grade-pin-table: FAILED, the pins differ from the committed table"; exit 1; \
	fi

# Show that the pin table comparison rejects two swapped pins
pin-table-fails:
	python3 tests/cases/pin_table_cases.py --def $(FINAL_DIR)/6_final.def --table doc/pin_table.rst --run route18 \
	  --out $(GRADE_CASES_DIR)/pin_table

# Release 1.2: the 1,500 MHz grade through GDS
# The patched copy is made first, in a call of its own, so that the grade's
# synthesis stage reads the copy's file list when make parses it.
.PHONY: grade grade-congestion grade-final-congestion
grade:
	@$(MAKE) --no-print-directory eco-src RELEASE=1.1
	@$(MAKE) --no-print-directory gds RELEASE=1.2

# Global-route overflow of the grade against eco1e's, in tracks
# Both final layouts are routed globally afresh by the script that measured
# release 1.1, and the reports are compared.
grade-congestion:
	@$(MAKE) --no-print-directory eco-congestion RELEASE=1.1
	@$(MAKE) --no-print-directory grade-final-congestion RELEASE=1.2

grade-final-congestion: final
	@$(STAGE) congestion-final $(PNR_DIR)/congestion_final/congestion.stamp \
	  "$(PNR_DIR)/6_final.odb $(FUNC_SDC) $(FLOW_SETTINGS) flow/setup.tcl flow/congestion_final.tcl" \
	  "$(PNR_DIR)/congestion_final/congestion.rpt" "$(TOOL_VERSIONS)" -- \
	  env JME_DB=$(PNR_DIR)/6_final.odb JME_OUT=$(PNR_DIR)/congestion_final $(CONGESTION_FINAL)
	python3 scripts/congestion_diff.py --before $(ECO_PNR_DIR)/congestion/congestion.rpt \
	  --after $(PNR_DIR)/congestion_final/congestion.rpt --before-def $(ECO_PNR_DIR)/6_final.def \
	  --after-def $(PNR_DIR)/6_final.def --json $(PNR_DIR)/congestion_final/diff.json --names eco1e $(if $(filter 1.3,$(RELEASE)),r13,grade)

# Own checks of release 1.3
# The spare check holds the final layout's spares to flow/spares_plan.tcl,
# and the fresh global route of the final layout to no crowded gcell on a
# cluster. Its drop must stay within 90% of what the chip's grid leaves.
.PHONY: r13-congestion check-spares check-spares-fails spares-placed r13-drop
SPARE_LEFS = $(foreach lef,asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a \
  asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram7_64x256,--lef $(PLATFORM)/lef/$(lef).lef)
R13_CONGESTION := $(BUILD)/r13/pnr/congestion_final/congestion.rpt

r13-congestion:
	@$(MAKE) --no-print-directory eco-congestion RELEASE=1.1
	@$(MAKE) --no-print-directory grade-final-congestion RELEASE=1.3

check-spares: r13-congestion
	python3 scripts/check_spares.py --plan $(SPARE_PLAN) --def $(BUILD)/r13/pnr/6_final.def \
	  --start-def $(BUILD)/r13/pnr/1_base.def $(SPARE_LEFS) --congestion $(R13_CONGESTION) --json $(BUILD)/r13/spares.json

check-spares-fails:
	@$(MAKE) --no-print-directory final RELEASE=1.3
	python3 tests/cases/spare_cases.py --def $(BUILD)/r13/pnr/6_final.def --start-def $(BUILD)/r13/pnr/1_base.def \
	  --plan $(SPARE_PLAN) $(SPARE_LEFS) --out $(BUILD)/r13/spare_cases

# Base stage and placement in a folder of their own, with the spare check on
# the placed design, for the planted faults of the base stage
SPARES_PLACED_DIR := $(BUILD)/r13_spares
spares-placed:
	@$(MAKE) --no-print-directory place RELEASE=1.3 R13_DIR=$(SPARES_PLACED_DIR)
	python3 scripts/check_spares.py --plan $(SPARE_PLAN) --def $(SPARES_PLACED_DIR)/pnr/2_place.def \
	  --start-def $(SPARES_PLACED_DIR)/pnr/1_base.def $(SPARE_LEFS)

r13-drop:
	python3 scripts/check_drop.py --signoff $(BUILD)/signoff/jaleo_me_1500_r3 --share 0.9

# Picture of release 1.3 with its spare clusters highlighted; doc-r13-picture
# copies it to doc/
.PHONY: r13-picture doc-r13-picture
r13-picture:
	@$(MAKE) --no-print-directory final RELEASE=1.3
	@awk '/^COMPONENTS/{on=1} /^END COMPONENTS/{on=0} on && $$2 ~ /^spare_c/ {print $$2}' \
	  $(BUILD)/r13/pnr/6_final.def > $(BUILD)/r13/pnr/spare_cells.txt
	@: > $(BUILD)/r13/pnr/spare_nets.txt
	@$(STAGE) r13-picture $(BUILD)/r13/pnr/6_final_picture.stamp \
	  "$(BUILD)/r13/pnr/6_final.def $(BUILD)/r13/pnr/spare_cells.txt flow/picture_eco.tcl" \
	  "$(BUILD)/r13/pnr/6_final.png $(BUILD)/r13/pnr/6_final_zoom.png" "$$(openroad -version)" -- \
	  env QT_QPA_PLATFORM=offscreen JME_PLATFORM=$(PLATFORM) JME_DEF=$(BUILD)/r13/pnr/6_final.def \
	  JME_ECO_CELLS=$(BUILD)/r13/pnr/spare_cells.txt JME_ECO_NETS=$(BUILD)/r13/pnr/spare_nets.txt \
	  JME_PICTURE=$(BUILD)/r13/pnr/6_final.png JME_PICTURE_ZOOM=$(BUILD)/r13/pnr/6_final_zoom.png \
	  openroad -gui -no_splash -exit flow/picture_eco.tcl

doc-r13-picture: r13-picture
	convert $(BUILD)/r13/pnr/6_final.png -resize 800x doc/layout_1_3.png

# Release 1.2's stages against the committed list of their digests
# Release 1.3 adds its own stages and settings, and must leave every stage of
# release 1.2 as it was: each stage's committed inputs, settings and command
# are hashed as the stage stamps hash them, without running anything, and
# compared with tests/g3_stages.txt, which make g3-stages-list writes.
.PHONY: g3-stages g3-stages-list g3-stages-fails
G3_STAGE_LIST := tests/g3_stages.txt
G3_STAGE_FLAGS :=
g3-stages-list: build-folder
	@echo "# Digests of release 1.2's stages, generated by make g3-stages-list; make g3-stages compares them" \
	  > $(BUILD)/g3_stages.txt
	@env STAGE_LIST=$(CURDIR)/$(BUILD)/g3_stages.txt $(MAKE) --no-print-directory grade $(G3_STAGE_FLAGS) > /dev/null

g3-stages: g3-stages-list
	@if cmp -s $(BUILD)/g3_stages.txt $(G3_STAGE_LIST); then \
	  echo "g3-stages: $$(wc -l < $(G3_STAGE_LIST)) stages of release 1.2 equal to $(G3_STAGE_LIST)"; \
	else \
	  diff $(G3_STAGE_LIST) $(BUILD)/g3_stages.txt; \
	  echo "g3-stages: FAILED, a stage of release 1.2 differs from $(G3_STAGE_LIST)"; exit 1; \
	fi

# Show that the comparison rejects a changed setting of release 1.2
g3-stages-fails:
	@echo "g3-stages-fails: release 1.2 with tests/cases/g3_settings_case.tcl must fail"
	@if $(MAKE) --no-print-directory g3-stages G3_STAGE_FLAGS=FLOW_SETTINGS=tests/cases/g3_settings_case.tcl \
	    > $(BUILD)/g3_stages_case.log 2>&1; then \
	  echo "g3-stages-fails: the changed setting passed"; exit 1; \
	elif grep -q 'g3-stages: FAILED' $(BUILD)/g3_stages_case.log; then \
	  grep -c '^[<>]' $(BUILD)/g3_stages_case.log | sed 's/^/g3-stages-fails: rejected as expected, lines differing: /'; \
	else \
	  cat $(BUILD)/g3_stages_case.log; echo "g3-stages-fails: failed, but not on the comparison"; exit 1; \
	fi

clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) $(SIM_DIR) $(EQUIV_DIR) $(BUILD)/equiv_final $(LAYOUT_DIR) $(SCAN_DIR) $(RESET_DIR) $(BUILD)/reduce $(BUILD)/handoff $(BUILD)/signoff \
	  $(VIEWS_DIR) $(HANDOFF_CHECK_DIR) $(ECO_DIR) $(BUILD)/g1500 $(BUILD)/r13

# Release 1.2: design description of the 1,500 MHz grade
# The grade runs the patched copy's bench and power workload at its own
# periods, which the script takes from the grade's functional SDC, so the
# copy's description is rewritten with them and with that SDC.
.PHONY: grade-design
GRADE_DIR := $(BUILD)/g1500
GRADE_SDC := constraints/func_1500.sdc
grade-design: eco-src
	@$(STAGE) grade-design $(GRADE_DIR)/design.stamp \
	  "$(ECO_DIR)/design.json $(GRADE_SDC) scripts/grade_design.py" "$(GRADE_DIR)/design.json" "" -- \
	  python3 scripts/grade_design.py --design $(ECO_DIR)/design.json --sdc $(GRADE_SDC) --out $(GRADE_DIR)/design.json
	@grep '^grade-design: ' $(GRADE_DIR)/design.log

# Trial metal-only ECO on release 1.3, outside CI
# trial-src copies release 1.1's patched sources and applies the trial patch
# inside the copy, since patch refuses a path through the build link.
# trial-eco rewires spares of release 1.3's final layout, which make final
# RELEASE=1.3 builds and this target only reads, then writes the GDS, proves
# the netlist against the trial's RTL and runs the sign-off's frozen,
# routing, LVS and slack checks. trial-eco-fails passes only when the frozen
# check rejects the bad trial, which moves one spare.
# The proof's hints are the trial synthesis's stages, with each register of
# the edit list's register lines taken by its spare flop. Without them the
# checker finds no partner for the new register, whose spare keeps its name.
.PHONY: trial-src trial-synth trial-eco trial-eco-fails
TRIAL_PATCH := tests/cases/trial_eco.patch
TRIAL_CONFIG := signoff/jaleo_me_1500_r3_trial.toml
TRIAL_CHECKS := frozen,routing,lvs,slack
TRIAL_RTL_FILES = $(addprefix $(TRIAL_SRC)/,$(shell cat $(TRIAL_SRC)/rtl/files.f 2>/dev/null))
TRIAL_LAYOUT_INPUTS = $(TRIAL_BASE_DIR)/6_final.odb $(TRIAL_EDITS) constraints/func_1500.sdc flow/release_1_3.tcl \
  flow/setup.tcl flow/metal_eco.tcl

trial-src: eco-src
	@$(STAGE) trial-src $(TRIAL_DIR)/src.stamp "$(TRIAL_PATCH) $(ECO_DIR)/src.stamp" "$(TRIAL_SRC)/rtl/files.f" "" -- \
	  sh -c 'rm -rf $(TRIAL_SRC) && cp -r $(ECO_SRC) $(TRIAL_SRC) && patch -p1 --batch --forward -d $(TRIAL_SRC) < $(TRIAL_PATCH)'

trial-synth: trial-src
	@$(STAGE) trial-synth $(TRIAL_SYNTH_DIR)/synth.stamp \
	  "$(TRIAL_SRC)/rtl/files.f $(TRIAL_RTL_FILES) constraints/func_1500.sdc $(SYNTH_SCRIPTS)" \
	  "$(TRIAL_SYNTH_DIR)/jaleo_me.v $(TRIAL_SYNTH_DIR)/stages/ladder.txt" "$(TOOL_VERSIONS)" -- $(TRIAL_SYNTH)
	@rm -rf $(TRIAL_HINTS)
	@cp -r $(TRIAL_SYNTH_DIR)/stages $(TRIAL_HINTS)
	@awk -F'\t' -v OFS='\t' 'NR == FNR { if ($$1 == "register") spare[$$2] = $$3; next } \
	  ($$1 in spare) && $$2 == "kept" { $$3 = spare[$$1]; taken++ } { print } \
	  END { if (taken != length(spare)) { print "trial-synth: a register line matches no kept register" > "/dev/stderr"; exit 1 } }' \
	  $(TRIAL_EDITS) $(TRIAL_SYNTH_DIR)/stages/ladder.txt > $(TRIAL_HINTS)/ladder.txt
	@echo "trial-synth: hints in $(TRIAL_HINTS), registers on spares: $$(grep -c '^register' $(TRIAL_EDITS))"

trial-eco: trial-synth
	@$(STAGE) trial-layout $(TRIAL_PNR_DIR)/6_final.stamp "$(TRIAL_LAYOUT_INPUTS)" \
	  "$(TRIAL_PNR_DIR)/6_final.odb $(TRIAL_PNR_DIR)/6_final.def $(TRIAL_PNR_DIR)/6_final.v" "$(TOOL_VERSIONS)" -- $(TRIAL_ECO)
	@grep '^metal eco: ' $(TRIAL_PNR_DIR)/6_final.log
	@$(STAGE) trial-gds $(TRIAL_PNR_DIR)/6_final_gds.stamp \
	  "$(TRIAL_PNR_DIR)/6_final.def scripts/gds_merge.py" "$(TRIAL_PNR_DIR)/6_final.gds" "$$(klayout -v)" -- \
	  klayout -zz -r scripts/gds_merge.py -rd platform=$(PLATFORM) \
	  -rd def=$(TRIAL_PNR_DIR)/6_final.def -rd out=$(TRIAL_PNR_DIR)/6_final.gds
	@failed=""; mkdir -p $(BUILD)/signoff; \
	$(STAGE) trial-equiv $(TRIAL_DIR)/equiv_final/equiv.stamp \
	  "$(TRIAL_SRC)/rtl/files.f $(TRIAL_RTL_FILES) $(TRIAL_PNR_DIR)/6_final.v $(TRIAL_HINTS)/ladder.txt $(EQUIV_SCRIPTS)" \
	  "$(TRIAL_DIR)/equiv_final/report.json" "$(TOOL_VERSIONS)" -- $(TRIAL_EQUIV) || failed="$$failed equivalence"; \
	echo "trial-eco: sign-off checks $(TRIAL_CHECKS)"; \
	signoff run $(TRIAL_CONFIG) -j $(THREADS) --only $(TRIAL_CHECKS) --out $(BUILD)/signoff/trial \
	  > $(BUILD)/signoff/trial.log 2>&1 || failed="$$failed signoff"; \
	tail -n 20 $(BUILD)/signoff/trial.log; \
	if [ -n "$$failed" ]; then echo "trial-eco: FAILED:$$failed"; exit 1; fi; \
	echo "trial-eco: the netlist equals the trial's RTL, and $(TRIAL_CHECKS) passed"

trial-eco-fails:
	@echo "trial-eco-fails: the trial with $(TRIAL_BAD_SPARE) moved must fail the frozen check"
	@$(STAGE) trial-bad $(TRIAL_BAD_DIR)/6_final.stamp "$(TRIAL_LAYOUT_INPUTS)" "$(TRIAL_BAD_DIR)/6_final.def" \
	  "$(TOOL_VERSIONS)" -- $(TRIAL_ECO_BAD)
	@grep '^metal eco: bad trial' $(TRIAL_BAD_DIR)/6_final.log
	@mkdir -p $(BUILD)/signoff
	@if signoff run $(TRIAL_CONFIG) -D trial=r13_trial_bad -j $(THREADS) --only frozen --out $(BUILD)/signoff/trial-bad \
	    > $(BUILD)/signoff/trial-bad.log 2>&1; then \
	  tail -n 20 $(BUILD)/signoff/trial-bad.log; echo "trial-eco-fails: the moved spare passed"; exit 1; \
	elif grep -E 'FAIL +frozen' $(BUILD)/signoff/trial-bad.log && \
	    grep -E 'fail base_layers: .*$(TRIAL_BAD_SPARE)' $(BUILD)/signoff/trial-bad.log; then \
	  echo "trial-eco-fails: rejected as expected"; \
	else \
	  tail -n 20 $(BUILD)/signoff/trial-bad.log; echo "trial-eco-fails: failed, but not on the frozen check"; exit 1; \
	fi

# Release 1.4: the FILL_WAIT status bit as a metal-only fix on release 1.3
# The patch eco/eco2.patch changes release 1.1's patched RTL, model,
# testbench and design description. eco2-src copies the release sources and
# applies both patches in order. The layout stage rewires spares of release
# 1.3's final layout by the committed edit list, after its own make call has
# built release 1.3, which this stage only reads. The patched RTL is
# synthesized for the sign-off's equivalence and for the hints of the final
# proof, in which the spare flop named by the edit list's register line
# stands for its RTL register.
.PHONY: eco2-patch eco2-src eco2-design eco2-synth eco2-equiv eco2-layout eco2-gds eco2 eco2-bench \
  eco2-fault eco2-picture doc-eco2-picture r14-congestion r14-final-congestion r14-drop signoff-1.4
ECO2_PATCH := eco/eco2.patch
ECO2_CONFIG := signoff/jaleo_me_1500_eco2.toml
ECO2_RTL_FILES = $(addprefix $(ECO2_SRC)/,$(shell cat $(ECO2_SRC)/rtl/files.f 2>/dev/null))
ECO2_LAYOUT_INPUTS = $(ECO2_BASE_DIR)/6_final.odb $(ECO2_EDITS) constraints/func_1500.sdc flow/release_1_3.tcl \
  flow/setup.tcl flow/metal_eco.tcl

# Refresh the patch from a working copy of release 1.1's patched sources,
# outside CI; ECO2_TREE names the working copy. A file that the working copy
# deletes gets /dev/null as its new name, so that patch removes it.
ECO2_TREE :=
eco2-patch: eco-src
	@if [ -z "$(ECO2_TREE)" ]; then echo "eco2-patch: FAILED, ECO2_TREE names no working copy"; exit 1; fi
	@rm -rf $(ECO2_DIR)/patch_trees && mkdir -p $(ECO2_DIR)/patch_trees
	@ln -s $(CURDIR)/$(ECO_SRC) $(ECO2_DIR)/patch_trees/a && ln -s $(abspath $(ECO2_TREE)) $(ECO2_DIR)/patch_trees/b
	@{ echo "Release 1.4 ECO, the FILL_WAIT status bit: changes to release 1.1's patched RTL, model and testbench."; \
	  echo "Generated by make eco2-patch from a working copy. Apply it with patch -p1 after eco/eco1.patch."; \
	  echo; } > $(ECO2_PATCH).new
	@cd $(ECO2_DIR)/patch_trees && for path in design.json model rtl tb; do \
	  [ -d a/$$path ] || cmp -s a/$$path b/$$path || echo "diff -ruN a/$$path b/$$path" >> $(CURDIR)/$(ECO2_PATCH).new; \
	  diff -ruN a/$$path b/$$path > ../diff.txt; [ $$? -le 1 ] || exit 1; \
	  sed -i 's/^\(---\|+++\) \([^	]*\)	.*$$/\1 \2/' ../diff.txt; \
	  for gone in $$(cd a && find $$path -type f); do \
	    [ -e b/$$gone ] || sed -i "s|^+++ b/$$gone\$$|+++ /dev/null|" ../diff.txt; \
	  done; \
	  cat ../diff.txt >> $(CURDIR)/$(ECO2_PATCH).new; \
	done
	@mv $(ECO2_PATCH).new $(ECO2_PATCH)
	@echo "eco2-patch: $(ECO2_PATCH) changes $$(grep -c '^diff ' $(ECO2_PATCH)) files"

eco2-src: build-folder
	@$(STAGE) eco2-src $(ECO2_DIR)/src.stamp \
	  "$(ECO_PATCH) $(ECO2_PATCH) scripts/patched_copy.py design.json $(shell find rtl model tb macros -type f)" \
	  "$(ECO2_DIR)/design.json $(ECO2_SRC)/rtl/files.f" "" -- \
	  sh -c 'mkdir -p $(ECO2_DIR) && cat $(ECO_PATCH) $(ECO2_PATCH) > $(ECO2_DIR)/patches.patch && \
	  python3 scripts/patched_copy.py --patch $(ECO2_DIR)/patches.patch --copy $(ECO_COPY) --out $(ECO2_DIR)'

# Design description at the grade's periods, as the grade's is written
eco2-design: eco2-src
	@$(STAGE) eco2-design $(ECO2_DIR)/grade/design.stamp \
	  "$(ECO2_DIR)/design.json $(GRADE_SDC) scripts/grade_design.py" "$(ECO2_DIR)/grade/design.json" "" -- \
	  python3 scripts/grade_design.py --design $(ECO2_DIR)/design.json --sdc $(GRADE_SDC) --out $(ECO2_DIR)/grade/design.json
	@grep '^grade-design: ' $(ECO2_DIR)/grade/design.log

# Plant a fault of tests/faults in the patched copy, for the sign-off
eco2-fault: eco2-src
	@echo "eco2-fault: planting $(FAULT) in $(ECO2_SRC)"
	@rm -f $(ECO2_DIR)/src.stamp
	@patch -p1 --batch --forward -d $(ECO2_SRC) < $(FAULT)

eco2-bench: eco2-design
	@$(BENCH) both $(ECO2_DIR)/bench $(ECO2_DIR)/grade/design.json $(ECO2_CONFIG)

eco2-synth: eco2-src
	@$(STAGE) eco2-synth $(ECO2_SYNTH_DIR)/synth.stamp \
	  "$(ECO2_SRC)/rtl/files.f $(ECO2_RTL_FILES) constraints/func_1500.sdc $(SYNTH_SCRIPTS)" \
	  "$(ECO2_SYNTH_DIR)/jaleo_me.v $(ECO2_SYNTH_DIR)/stages/ladder.txt" "$(TOOL_VERSIONS)" -- $(ECO2_SYNTH)
	@$(STAGE) eco2-hints $(ECO2_DIR)/hints.stamp "$(ECO2_SYNTH_DIR)/stages/ladder.txt $(ECO2_EDITS)" \
	  "$(ECO2_HINTS)/ladder.txt" "" -- sh -c 'rm -rf $(ECO2_HINTS) && cp -r $(ECO2_SYNTH_DIR)/stages $(ECO2_HINTS) && \
	  awk -F"\t" -v OFS="\t" "NR == FNR { if (\$$1 == \"register\") spare[\$$2] = \$$3; next } \
	  (\$$1 in spare) && \$$2 == \"kept\" { \$$3 = spare[\$$1]; taken++ } { print } \
	  END { if (taken != length(spare)) { print \"eco2-hints: a register line matches no kept register\" > \"/dev/stderr\"; exit 1 } }" \
	  $(ECO2_EDITS) $(ECO2_SYNTH_DIR)/stages/ladder.txt > $(ECO2_HINTS)/ladder.txt.new && \
	  mv $(ECO2_HINTS)/ladder.txt.new $(ECO2_HINTS)/ladder.txt'
	@echo "eco2-synth: hints in $(ECO2_HINTS), registers on spares: $$(grep -c '^register' $(ECO2_EDITS))"

# Prove the patched netlist equal to the patched RTL
eco2-equiv: eco2-synth
	@$(STAGE) eco2-equiv $(ECO2_DIR)/equiv/equiv.stamp \
	  "$(ECO2_SRC)/rtl/files.f $(ECO2_RTL_FILES) $(ECO2_SYNTH_DIR)/jaleo_me.v $(EQUIV_SCRIPTS)" \
	  "$(ECO2_DIR)/equiv/report.json" "$(TOOL_VERSIONS)" -- $(ECO2_EQUIV)

eco2-layout: eco2-synth
	@$(MAKE) --no-print-directory final RELEASE=1.3
	@$(STAGE) eco2-layout $(ECO2_PNR_DIR)/6_final.stamp "$(ECO2_LAYOUT_INPUTS)" \
	  "$(ECO2_PNR_DIR)/6_final.odb $(ECO2_PNR_DIR)/6_final.def $(ECO2_PNR_DIR)/6_final.v" "$(TOOL_VERSIONS)" -- $(ECO2_LAYOUT)
	@grep '^metal eco: ' $(ECO2_PNR_DIR)/6_final.log
	@cmp -s $(ECO2_BASE_DIR)/scan_chains.txt $(ECO2_PNR_DIR)/scan_chains.txt || \
	  cp $(ECO2_BASE_DIR)/scan_chains.txt $(ECO2_PNR_DIR)/scan_chains.txt

eco2-gds: eco2-layout
	@$(STAGE) eco2-gds $(ECO2_PNR_DIR)/6_final_gds.stamp \
	  "$(ECO2_PNR_DIR)/6_final.def scripts/gds_merge.py" "$(ECO2_PNR_DIR)/6_final.gds" "$$(klayout -v)" -- \
	  klayout -zz -r scripts/gds_merge.py -rd platform=$(PLATFORM) \
	  -rd def=$(ECO2_PNR_DIR)/6_final.def -rd out=$(ECO2_PNR_DIR)/6_final.gds

# Whole release 1.4 from a clean checkout through GDS
eco2: eco2-gds

# Fresh global route of release 1.4 against release 1.3's, with no new
# crowded edge at a cluster that the fix used
r14-congestion:
	@$(MAKE) --no-print-directory r13-congestion
	@$(MAKE) --no-print-directory r14-final-congestion RELEASE=1.4
	python3 scripts/congestion_diff.py --before $(BUILD)/r13/pnr/congestion_final/congestion.rpt \
	  --after $(ECO2_PNR_DIR)/congestion_final/congestion.rpt --before-def $(BUILD)/r13/pnr/6_final.def \
	  --after-def $(ECO2_PNR_DIR)/6_final.def --json $(ECO2_PNR_DIR)/congestion_final/diff.json --names r13 r14

r14-final-congestion: eco2-layout
	@$(STAGE) congestion-final $(ECO2_PNR_DIR)/congestion_final/congestion.stamp \
	  "$(ECO2_PNR_DIR)/6_final.odb $(FUNC_SDC) $(FLOW_SETTINGS) flow/setup.tcl flow/congestion_final.tcl" \
	  "$(ECO2_PNR_DIR)/congestion_final/congestion.rpt" "$(TOOL_VERSIONS)" -- \
	  env JME_DB=$(ECO2_PNR_DIR)/6_final.odb JME_OUT=$(ECO2_PNR_DIR)/congestion_final $(CONGESTION_FINAL)

# Spare check of release 1.4, with the spares that the edit list uses held
# as used and every other spare tied as release 1.3 has it. The list's pins
# on existing nets are read from release 1.3's final DEF, where a later edit
# moves them. check-spares-fails-1.4 passes only when every bad layout is
# rejected for its own reason.
.PHONY: check-spares-1.4 check-spares-fails-1.4
check-spares-1.4:
	@$(MAKE) --no-print-directory r14-final-congestion RELEASE=1.4
	python3 scripts/check_spares.py --plan $(SPARE_PLAN) --def $(ECO2_PNR_DIR)/6_final.def \
	  --start-def $(BUILD)/r13/pnr/1_base.def $(SPARE_LEFS) --edits $(ECO2_EDITS) \
	  --before-def $(ECO2_BASE_DIR)/6_final.def --congestion $(ECO2_PNR_DIR)/congestion_final/congestion.rpt \
	  --json $(ECO2_DIR)/spares.json

check-spares-fails-1.4:
	@$(MAKE) --no-print-directory eco2-layout
	python3 tests/cases/spare_used_cases.py --def $(ECO2_PNR_DIR)/6_final.def --before-def $(ECO2_BASE_DIR)/6_final.def \
	  --start-def $(BUILD)/r13/pnr/1_base.def --plan $(SPARE_PLAN) $(SPARE_LEFS) --edits $(ECO2_EDITS) \
	  --out $(ECO2_DIR)/spare_cases

r14-drop:
	python3 scripts/check_drop.py --signoff $(BUILD)/signoff/jaleo_me_1500_eco2 --share 0.9

# Release 1.4's frozen check and supply pin check start from release 1.3's
# and eco1e's final DEFs
signoff-1.4:
	@$(MAKE) --no-print-directory eco RELEASE=1.1
	@$(MAKE) --no-print-directory eco-src RELEASE=1.1
	@$(MAKE) --no-print-directory signoff-release RELEASE=1.4

# Supply shapes of a metal-only release against release 1.3
# The frozen check holds V7 to M9 and the cells, but not the rails and rail
# stacks below, so supply-shapes holds every shape of VDD and VSS on M1 to M9
# and V1 to V8 to release 1.3's final DEF. supply-shapes-fails passes only
# when the check rejects a copy of that DEF with one rail stack removed,
# naming its six vias as missing.
.PHONY: supply-shapes supply-shapes-fails
SUPPLY_SHAPES_REFERENCE := $(BUILD)/r13/pnr/6_final.def
SUPPLY_SHAPE_CASES := $(BUILD)/supply_shape_cases

supply-shapes: $(FINAL_TARGET)
	python3 scripts/check_supply_shapes.py --reference $(SUPPLY_SHAPES_REFERENCE) --candidate $(FINAL_DIR)/6_final.def

supply-shapes-fails:
	@echo "supply-shapes-fails: release 1.3's final DEF with one rail stack removed must fail"
	@python3 tests/cases/supply_shape_cases.py --def $(SUPPLY_SHAPES_REFERENCE) --out $(SUPPLY_SHAPE_CASES) || \
	  { echo "supply-shapes-fails: FAILED, the bad input could not be written"; exit 1; }
	@if python3 scripts/check_supply_shapes.py --reference $(SUPPLY_SHAPES_REFERENCE) \
	    --candidate $(SUPPLY_SHAPE_CASES)/removed_stack.def > $(SUPPLY_SHAPE_CASES)/removed_stack.log 2>&1; then \
	  tail -n 3 $(SUPPLY_SHAPE_CASES)/removed_stack.log; echo "supply-shapes-fails: FAILED, the removed stack passed"; exit 1; \
	elif [ "$$(grep -cF -f $(SUPPLY_SHAPE_CASES)/expected.txt $(SUPPLY_SHAPE_CASES)/removed_stack.log)" = \
	    "$$(wc -l < $(SUPPLY_SHAPE_CASES)/expected.txt)" ]; then \
	  grep '^  missing ' $(SUPPLY_SHAPE_CASES)/removed_stack.log; \
	  echo "supply-shapes-fails: rejected as expected, the stack's vias named missing"; \
	else \
	  tail -n 30 $(SUPPLY_SHAPE_CASES)/removed_stack.log; \
	  echo "supply-shapes-fails: FAILED, the check failed but not with the lines of $(SUPPLY_SHAPE_CASES)/expected.txt"; exit 1; \
	fi

# Release 1.3 held by its final DEF digest and its stages' digests
# Release 1.4 starts from release 1.3's final layout and must leave it as it
# was taped out: r13-digest compares the final DEF with the committed digest,
# and r13-stages each stage's committed inputs, settings and command with
# tests/r13_stages.txt, which make r13-stages-list writes, as g3-stages does
# for release 1.2.
.PHONY: r13-digest r13-digest-fails r13-stages r13-stages-list r13-stages-fails
R13_DIGEST := tests/r13_final_def.txt
R13_STAGE_LIST := tests/r13_stages.txt
R13_STAGE_FLAGS :=

r13-digest:
	@$(MAKE) --no-print-directory final RELEASE=1.3
	@if grep -v '^#' $(R13_DIGEST) | sha256sum --check --quiet; then \
	  echo "r13-digest: $(BUILD)/r13/pnr/6_final.def equal to $(R13_DIGEST)"; \
	else \
	  echo "r13-digest: FAILED, release 1.3's final DEF differs from $(R13_DIGEST)"; exit 1; \
	fi

# Show that the digest comparison rejects a DEF with one line changed
r13-digest-fails:
	@mkdir -p $(BUILD)/r13_digest_case/build/r13/pnr
	@sed '1s/$$/ /' $(BUILD)/r13/pnr/6_final.def \
	  > $(BUILD)/r13_digest_case/build/r13/pnr/6_final.def
	@if (cd $(BUILD)/r13_digest_case && grep -v '^#' $(CURDIR)/$(R13_DIGEST) | sha256sum --check --quiet) 2>/dev/null; then \
	  echo "r13-digest-fails: the changed DEF passed"; exit 1; \
	else \
	  echo "r13-digest-fails: rejected as expected"; \
	fi

r13-stages-list: build-folder
	@echo "# Digests of release 1.3's stages, generated by make r13-stages-list; make r13-stages compares them" \
	  > $(BUILD)/r13_stages.txt
	@env STAGE_LIST=$(CURDIR)/$(BUILD)/r13_stages.txt $(MAKE) --no-print-directory final RELEASE=1.3 $(R13_STAGE_FLAGS) > /dev/null

r13-stages: r13-stages-list
	@if cmp -s $(BUILD)/r13_stages.txt $(R13_STAGE_LIST); then \
	  echo "r13-stages: $$(wc -l < $(R13_STAGE_LIST)) stages of release 1.3 equal to $(R13_STAGE_LIST)"; \
	else \
	  diff $(R13_STAGE_LIST) $(BUILD)/r13_stages.txt; \
	  echo "r13-stages: FAILED, a stage of release 1.3 differs from $(R13_STAGE_LIST)"; exit 1; \
	fi

# Show that the comparison rejects a changed setting of release 1.3
r13-stages-fails:
	@echo "r13-stages-fails: release 1.3 with tests/cases/g3_settings_case.tcl must fail"
	@if $(MAKE) --no-print-directory r13-stages R13_STAGE_FLAGS=FLOW_SETTINGS=tests/cases/g3_settings_case.tcl \
	    > $(BUILD)/r13_stages_case.log 2>&1; then \
	  echo "r13-stages-fails: the changed setting passed"; exit 1; \
	elif grep -q 'r13-stages: FAILED' $(BUILD)/r13_stages_case.log; then \
	  grep -c '^[<>]' $(BUILD)/r13_stages_case.log | sed 's/^/r13-stages-fails: rejected as expected, lines differing: /'; \
	else \
	  cat $(BUILD)/r13_stages_case.log; echo "r13-stages-fails: failed, but not on the comparison"; exit 1; \
	fi

# Pictures of release 1.4 with the spares that the fix used and the nets
# whose wires changed highlighted; doc-eco2-picture copies them to doc/
eco2-picture: eco2-layout
	python3 scripts/eco_objects.py --before-def $(ECO2_BASE_DIR)/6_final.def --after-def $(ECO2_PNR_DIR)/6_final.def \
	  --cells-out $(ECO2_PNR_DIR)/eco_added.txt --nets-out $(ECO2_PNR_DIR)/eco_nets.txt
	@if [ -s $(ECO2_PNR_DIR)/eco_added.txt ]; then echo "eco2-picture: FAILED, the fix added cells"; exit 1; fi
	@awk -F'\t' '$$1 == "connect" { print $$2 }' $(ECO2_EDITS) | sort -u > $(ECO2_PNR_DIR)/eco_cells.txt
	@echo "eco2-picture: $$(wc -l < $(ECO2_PNR_DIR)/eco_cells.txt) spares used, $$(wc -l < $(ECO2_PNR_DIR)/eco_nets.txt) nets changed"
	@$(STAGE) eco2-picture $(ECO2_PNR_DIR)/6_final_picture.stamp \
	  "$(ECO2_PNR_DIR)/6_final.def $(ECO2_PNR_DIR)/eco_cells.txt $(ECO2_PNR_DIR)/eco_nets.txt flow/picture_eco.tcl" \
	  "$(ECO2_PNR_DIR)/6_final.png $(ECO2_PNR_DIR)/6_final_zoom.png" "$$(openroad -version)" -- \
	  env QT_QPA_PLATFORM=offscreen JME_PLATFORM=$(PLATFORM) JME_DEF=$(ECO2_PNR_DIR)/6_final.def \
	  JME_ECO_CELLS=$(ECO2_PNR_DIR)/eco_cells.txt JME_ECO_NETS=$(ECO2_PNR_DIR)/eco_nets.txt \
	  JME_PICTURE=$(ECO2_PNR_DIR)/6_final.png JME_PICTURE_ZOOM=$(ECO2_PNR_DIR)/6_final_zoom.png \
	  openroad -gui -no_splash -exit flow/picture_eco.tcl

doc-eco2-picture: eco2-picture
	convert $(ECO2_PNR_DIR)/6_final.png -resize 800x doc/layout_1_4.png
	convert $(ECO2_PNR_DIR)/6_final_zoom.png -resize 640x doc/layout_1_4_zoom.png
