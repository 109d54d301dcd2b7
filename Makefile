# IRRAWADDY-RPU implementation: synthesis and layout through placement for
# rpu_lane and rpu_top. Every stage keeps a stamp with a hash of its inputs
# and command, and runs again only when that hash changes.

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
BUILD ?= build
PYTHON ?= python3

include tools/tools.mk

STAGE := scripts/stage.sh

# Kit
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF := $(PLATFORM_DIR)/lef

# LVT and SLVT cells of corner $(1) (SS, TT or FF), and the RVT sequential
# library for the clock gate that the RTL instantiates
cell_libs = $(foreach vt,LVT SLVT,\
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(KIT_LIB)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib

CELL_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef \
  $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef
SRAM_LEFS := $(KIT_LEF)/fakeram7_256x32.lef $(KIT_LEF)/fakeram_256x64.lef
SRAM_LIBS := $(KIT_LIB)/fakeram7_256x32.lib $(KIT_LIB)/fakeram_256x64.lib

# Cells that synthesis and repair leave alone: DFFHQx4 has no scan twin,
# fractional drives crowd the pins, scan flops and clock gates come from the
# scan swap and the RTL, and RVT serves the RTL's clock gate only.
DONT_USE := DFFHQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_* *_ASAP7_75t_R
# The kit's LVT delay buffers are taken back out of that list for the
# layout's hold repair alone: HB4xp67 gives about twice the delay of a BUFx2
# in 1.4 times its area, and they routed clean. Their RVT twins stay out,
# because they cost 7% more setup at SS for each ps of hold at FF, and the
# top's scan_in[38] path then missed its windowed setup by 0.6 ps.
HOLD_CELLS := $(foreach size,1 2 3 4,HB$(size)xp67_ASAP7_75t_L)

# Design
RTL ?= rtl/rpu_pkg.sv $(filter-out rtl/rpu_pkg.sv,$(sort $(wildcard rtl/*.sv)))

LANE := $(BUILD)/rpu_lane
TOP := $(BUILD)/rpu_top
LANE_VIEWS := $(LANE)/views
LANE_LIB_SS := $(LANE_VIEWS)/rpu_lane_ss.lib

# Inputs that every layout step reads
FLOW_COMMON := flow/common.tcl $(LAYOUT_HOOK) $(TIMING_HOOK)

# Environment of a layout step of level $(1), at corner $(2) (SS if not given)
layout_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
  SDC=constraints/$(1).sdc DONT_USE='$(DONT_USE)' HOLD_CELLS='$(HOLD_CELLS)' \
  LEFS='$(CELL_LEFS) $(if $(filter rpu_top,$(1)),$(SRAM_LEFS) $(LANE_VIEWS)/rpu_lane.lef)' \
  LIBS='$(call cell_libs,$(or $(2),SS)) $(if $(filter rpu_top,$(1)),$(SRAM_LIBS) $(LANE_LIB_SS))'

# Files beside the flow's own that a level's layout reads
LEVEL_INPUTS_rpu_lane :=
LEVEL_INPUTS_rpu_top := $(LANE_VIEWS)/rpu_lane.lef $(LANE_LIB_SS)

# Layout step $(2) of level $(1) after step $(3), with the extra inputs $(4)
define layout_step
$(1)-$(2): $(1)-$(3)
	@$(STAGE) $(BUILD)/$(1)/$(2).stamp $(BUILD)/$(1)/$(3).odb flow/$(2).tcl $(FLOW_COMMON) flow/$(1)/settings.tcl $$(wildcard flow/$(1)/$(2).tcl) constraints/$(1).sdc $$(LEVEL_INPUTS_$(1)) $(4) -- \
	  sh -c "$(call layout_env,$(1)) $(call pnr_run,flow/$(2).tcl,$(BUILD)/$(1)/logs/$(2).log)"
endef

.PHONY: all lane top lane-place top-place lane-route top-route lane-views images routed-images rpu_lane-gds rpu_top-gds ci-flow rpu_lane-checks rpu_top-checks \
  check-floorplan check-floorplan-bad check-flow-bad signoff-early

all: lane top

lane: rpu_lane-report lane-route
top: rpu_top-report top-route

# Synthesis
rpu_lane-synth:
	@mkdir -p $(LANE)/logs
	@$(STAGE) $(LANE)/synth.stamp $(RTL) constraints/rpu_lane.sdc tools/synth.tcl -- \
	  sh -c "SYNTH_TOP=rpu_lane SYNTH_OUT=$(LANE) SYNTH_SDC=constraints/rpu_lane.sdc \
	    SYNTH_RTL='$(RTL)' SYNTH_LIBS='$(call cell_libs,SS)' SYNTH_MACRO_LIBS='' \
	    SYNTH_BLACKBOXES='' DONT_USE='$(DONT_USE)' THREADS=$(THREADS) $(call synth_run,rpu_lane,$(LANE))"
	@$(PYTHON) scripts/cell_summary.py $(LANE)/synth_cells.txt

# The top reads the lane as a black box: by its Liberty view once the lane
# has one, else by the ports of its RTL.
rpu_top-synth:
	@mkdir -p $(TOP)/logs
	@lane_lib=$$(ls $(LANE_LIB_SS) 2>/dev/null); \
	$(STAGE) $(TOP)/synth.stamp $(RTL) constraints/rpu_top.sdc tools/synth.tcl $$lane_lib -- \
	  sh -c "SYNTH_TOP=rpu_top SYNTH_OUT=$(TOP) SYNTH_SDC=constraints/rpu_top.sdc \
	    SYNTH_RTL='$(RTL)' SYNTH_LIBS='$(call cell_libs,SS)' \
	    SYNTH_MACRO_LIBS='$(SRAM_LIBS) $$lane_lib' \
	    SYNTH_BLACKBOXES=rpu_lane DONT_USE='$(DONT_USE)' THREADS=$(THREADS) $(call synth_run,rpu_top,$(TOP))"
	@$(PYTHON) scripts/cell_summary.py $(TOP)/synth_cells.txt

# Layout
rpu_lane-floorplan: rpu_lane-synth
	@$(STAGE) $(LANE)/floorplan.stamp $(LANE)/synth.v flow/floorplan.tcl flow/rpu_lane/settings.tcl flow/rpu_lane/floorplan.tcl $(FLOW_COMMON) constraints/rpu_lane.sdc -- \
	  sh -c "$(call layout_env,rpu_lane) $(call pnr_run,flow/floorplan.tcl,$(LANE)/logs/floorplan.log)"

rpu_top-floorplan: lane-views rpu_top-synth
	@$(STAGE) $(TOP)/floorplan.stamp $(TOP)/synth.v flow/floorplan.tcl flow/rpu_top/settings.tcl flow/rpu_top/floorplan.tcl $(FLOW_COMMON) constraints/rpu_top.sdc $(LANE_VIEWS)/rpu_lane.lef $(LANE_LIB_SS) -- \
	  sh -c "$(call layout_env,rpu_top) $(call pnr_run,flow/floorplan.tcl,$(TOP)/logs/floorplan.log)"

$(foreach level,rpu_lane rpu_top,\
  $(eval $(call layout_step,$(level),pdn,floorplan,))\
  $(eval $(call layout_step,$(level),scan,pdn,))\
  $(eval $(call layout_step,$(level),gplace,scan,flow/stitch.tcl))\
  $(eval $(call layout_step,$(level),repair,gplace,))\
  $(eval $(call layout_step,$(level),place,repair,))\
  $(eval $(call layout_step,$(level),report,place,)))

# From the clock tree on, steps repair at the slow and fast corners together
LANE_LIB_FF := $(LANE_VIEWS)/rpu_lane_ff.lib
closing_env = $(call layout_env,$(1)) \
  LIBS_FAST='$(call cell_libs,FF) $(if $(filter rpu_top,$(1)),$(SRAM_LIBS) $(LANE_LIB_FF))' \
  $(if $(filter rpu_top,$(1)),ECO_START=trim)
LEVEL_CLOSING_INPUTS_rpu_lane :=
LEVEL_CLOSING_INPUTS_rpu_top := $(LANE_LIB_FF)

define closing_step
$(1)-$(2): $(1)-$(3)
	@$(STAGE) $(BUILD)/$(1)/$(2).stamp $(BUILD)/$(1)/$(3).odb flow/$(2).tcl $(FLOW_COMMON) flow/$(1)/settings.tcl $$(wildcard flow/$(1)/$(2).tcl) constraints/$(1).sdc $$(LEVEL_INPUTS_$(1)) $$(LEVEL_CLOSING_INPUTS_$(1)) $(4) -- \
	  sh -c "$(call closing_env,$(1)) $(call pnr_run,flow/$(2).tcl,$(BUILD)/$(1)/logs/$(2).log)"
endef

# The top's SRAM clocks are trimmed on the routed wires before its ECO
ECO_AFTER_rpu_lane := route
ECO_AFTER_rpu_top := trim
$(eval $(call closing_step,rpu_top,trim,route,$(BUILD)/rpu_top/route.spef scripts/sram_launch.tcl))
$(foreach level,rpu_lane rpu_top,\
  $(eval $(call closing_step,$(level),cts,place,flow/restitch.tcl $(if $(filter rpu_top,$(level)),scripts/sram_launch.tcl)))\
  $(eval $(call closing_step,$(level),grt,cts,))\
  $(eval $(call closing_step,$(level),route,grt,))\
  $(eval $(call closing_step,$(level),eco,$(ECO_AFTER_$(level)),$(BUILD)/$(level)/$(ECO_AFTER_$(level)).spef))\
  $(eval $(call closing_step,$(level),recover,eco,$(BUILD)/$(level)/eco.spef))\
  $(eval $(call closing_step,$(level),final,recover,)))

# Lane views for the top, one session a corner: $(1) SS, TT or FF, $(2) its
# name in lower case
define lane_view
lane-view-$(2): rpu_lane-final
	@mkdir -p $(LANE_VIEWS)
	@$(STAGE) $(LANE_VIEWS)/$(2).stamp $(LANE)/final.odb $(LANE)/final.spef flow/views.tcl flow/abstract.tcl $(FLOW_COMMON) flow/rpu_lane/settings.tcl constraints/rpu_lane.sdc -- \
	  sh -c "VIEW_CORNER=$(2) $(call layout_env,rpu_lane,$(1)) $(call pnr_run,flow/views.tcl,$(LANE)/logs/views_$(2).log)"
endef
$(eval $(call lane_view,SS,ss))
$(eval $(call lane_view,TT,tt))
$(eval $(call lane_view,FF,ff))

lane-views: lane-view-ss lane-view-tt lane-view-ff

lane-place: rpu_lane-place
top-place: rpu_top-place

# GDS of a routed level: the final DEF with the kit's cells and, at the top,
# the routed lane
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

rpu_lane-gds: rpu_lane-final
	@$(STAGE) $(LANE)/gds.stamp $(LANE)/final.def flow/merge_gds.py $(KLAYOUT_TECH) -- \
	  sh -c "$(PYTHON) flow/merge_gds.py --def $(LANE)/final.def --top rpu_lane --lyt $(KLAYOUT_TECH) \
	    --lef $(CELL_LEFS) --gds $(CELL_GDS) --out $(LANE)/final.gds > $(LANE)/logs/gds.log 2>&1 || { tail $(LANE)/logs/gds.log; exit 1; }"

# fakeram ships no layout, so its cells stay empty as black boxes
rpu_top-gds: rpu_top-final rpu_lane-gds
	@$(STAGE) $(TOP)/gds.stamp $(TOP)/final.def $(LANE)/final.gds flow/merge_gds.py $(KLAYOUT_TECH) -- \
	  sh -c "$(PYTHON) flow/merge_gds.py --def $(TOP)/final.def --top rpu_top --lyt $(KLAYOUT_TECH) \
	    --lef $(CELL_LEFS) $(SRAM_LEFS) $(LANE_VIEWS)/rpu_lane.lef --gds $(CELL_GDS) \
	    --block rpu_lane=$(LANE)/final.gds --allow-empty 'fakeram.*' --out $(TOP)/final.gds > $(TOP)/logs/gds.log 2>&1 || { tail $(TOP)/logs/gds.log; exit 1; }"

lane-route: rpu_lane-gds lane-views
top-route: rpu_top-gds

# Equivalence of a lane netlist to its RTL: global placement by default,
# EQUIV_STEP=place for the repaired one
EQUIV_STEP ?= gplace
rpu_lane-equiv: rpu_lane-$(EQUIV_STEP)
	@RTL='$(RTL)' LIBS='$(call cell_libs,SS)' THREADS=$(THREADS) sh tools/equiv.sh rpu_lane $(LANE)/$(EQUIV_STEP).v $(LANE)/equiv_$(EQUIV_STEP)

# Pictures of the placed levels for the documentation. The top's cells are
# too small to draw at its scale, so its picture shows their density.
images: doc/images/rpu_lane_placed.png doc/images/rpu_top_placed.png
routed-images: doc/images/rpu_lane_routed.png doc/images/rpu_top_routed.png

doc/images/rpu_lane_placed.png: rpu_lane-place
	@mkdir -p doc/images
	@LEFS='$(CELL_LEFS)' IMAGE_DEF=$(LANE)/place.def IMAGE_PNG=$@ IMAGE_RESOLUTION=0.12 \
	  IMAGE_HIDE='Nets/Signal Layers/M1 Layers/M2' IMAGE_SHOW='' \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl > $(LANE)/logs/image.log 2>&1

doc/images/rpu_top_placed.png: rpu_top-place
	@mkdir -p doc/images
	@LEFS='$(CELL_LEFS) $(SRAM_LEFS) $(LANE_VIEWS)/rpu_lane.lef' IMAGE_DEF=$(TOP)/place.def IMAGE_PNG=$@ IMAGE_RESOLUTION=0.5 \
	  IMAGE_HIDE='Nets/Signal Nets/Power Nets/Ground' IMAGE_SHOW='{Heat Maps/Placement Density}' \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl > $(TOP)/logs/image.log 2>&1

doc/images/rpu_lane_routed.png: rpu_lane-final
	@mkdir -p doc/images
	@LEFS='$(CELL_LEFS)' IMAGE_DEF=$(LANE)/final.def IMAGE_PNG=$@ IMAGE_RESOLUTION=0.1 \
	  IMAGE_HIDE='{Instances/Physical/Fill cell}' IMAGE_SHOW='' \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl > $(LANE)/logs/image_routed.log 2>&1

doc/images/rpu_top_routed.png: rpu_top-final
	@mkdir -p doc/images
	@LEFS='$(CELL_LEFS) $(SRAM_LEFS) $(LANE_VIEWS)/rpu_lane.lef' IMAGE_DEF=$(TOP)/final.def IMAGE_PNG=$@ IMAGE_RESOLUTION=0.4 \
	  IMAGE_HIDE='{Instances/Physical/Fill cell} Nets/Power Nets/Ground' IMAGE_SHOW='' \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl > $(TOP)/logs/image_routed.log 2>&1

# Every own check removes its reports first and ends by asking that each of
# them was written in this run and holds a PASS line, so that a step that
# expands to nothing can't pass.
GUARD := GUARD_DIR=$(BUILD)/guard sh scripts/report_guard.sh

# Clock insertion and skew of core_clk, timed flat in sta at the slow corner:
# the lane alone, and the top with every lane's own netlist and wires
LANE_INSTANCES := $(foreach lane,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,g_lane[$(lane)].u_lane)
clock_env = CLOCK_LIBS='$(call cell_libs,SS) $(if $(filter rpu_top,$(1)),$(SRAM_LIBS))' CLOCK_TOP=$(1) \
  $(if $(filter rpu_top,$(1)),CLOCK_BLOCK=rpu_lane) \
  CLOCK_SDC=constraints/$(1).sdc CLOCK_REPORT=$(BUILD)/$(1)/reports/clock_report.txt \
  CLOCK_NETLISTS='$(LANE)/final.v $(if $(filter rpu_top,$(1)),$(TOP)/final.v)' \
  CLOCK_SPEF='{} $(BUILD)/$(1)/final.spef $(if $(filter rpu_top,$(1)),$(foreach lane,$(LANE_INSTANCES),$(lane) $(LANE)/final.spef))'
clock_run = $(call clock_env,$(1)) sta -no_splash -exit scripts/clock_report.tcl > $(BUILD)/$(1)/logs/clock_report.log 2>&1

clock-report-lane: rpu_lane-final
	@$(call clock_run,rpu_lane); status=$$?; grep '^PASS\|^FAIL\|rror' $(LANE)/logs/clock_report.log; exit $$status

clock-report-top: rpu_top-final rpu_lane-final
	@$(GUARD) begin $@ $(TOP)/logs/clock_report.log
	@$(call clock_run,rpu_top); status=$$?; grep '^PASS\|^FAIL\|rror' $(TOP)/logs/clock_report.log; exit $$status
	@$(GUARD) end $@ $(TOP)/logs/clock_report.log

# Flat timing of the top with every lane's own netlist and wires, at SS and
# FF in both modes, under four readings of crosstalk: plain (coupling as
# extracted), the bound of one factor a scene, the strict reading (late
# wires with the high factor, early wires with the low one) and the timing
# tool's analysis by timing windows, which is judged. Each session loads one
# corner, because clock latencies mix when several are loaded. $(4) names a
# lane to leave without wires, $(5) the reading, $(6) its two factors.
FLAT := $(BUILD)/flat
FLAT_INPUTS := $(LANE)/final.v $(LANE)/final.spef $(TOP)/final.v $(TOP)/final.spef \
  constraints/rpu_top.sdc scripts/flat_timing.tcl scripts/check_report.tcl $(TIMING_HOOK)
flat_env = FLAT_LIBS='$(call cell_libs,$(1)) $(SRAM_LIBS)' FLAT_CORNER=$(1) FLAT_MODE=$(2) \
  FLAT_TOP=rpu_top FLAT_BLOCK=rpu_lane FLAT_SDC=constraints/rpu_top.sdc \
  FLAT_NETLISTS='$(LANE)/final.v $(TOP)/final.v' FLAT_REPORT=$(3) FLAT_READING=$(or $(5),plain) FLAT_COUPLING='$(6)' \
  FLAT_SPEF='{} $(TOP)/final.spef $(foreach lane,$(filter-out $(4),$(LANE_INSTANCES)),$(lane) $(LANE)/final.spef)'

# The bound and the strict reading count every coupling capacitance twice on
# one side and not at all on the other.
FLAT_BOUND := 2 0
FLAT_READINGS := plain bound strict windowed
FLAT_RUNS := $(foreach corner,ss ff,$(foreach mode,func shift,$(foreach reading,$(FLAT_READINGS),$(corner)_$(mode)_$(reading))))
FLAT_REPORTS := $(foreach run,$(FLAT_RUNS),$(TOP)/reports/flat_timing_$(run).txt)

# The flat timing and clock documents name the commit that the layouts were
# built from, the checkout's own unless LAYOUT_COMMIT is given
LAYOUT_SOURCES := rtl constraints flow tools/synth.tcl tools/layout_hook.tcl tools/timing_hook.tcl
LAYOUT_COMMIT ?= $(shell git rev-parse --short HEAD)

# Each level extracted with the other level's wires as context: the lane's
# upper wires, then the top with those of every instance under it (which
# also writes the top's wires over each instance), then the lane once for
# each instance. The last step writes the manifest of the context SPEFs.
CONTEXT := $(BUILD)/context
CONTEXT_INPUTS := $(LANE)/final.odb $(LANE)/final.spef $(TOP)/final.odb $(TOP)/final.spef \
  scripts/context_wires.tcl scripts/context_lane.tcl scripts/context_top.tcl scripts/check_report.tcl
CONTEXT_REPORTS := $(CONTEXT)/context_lane_shapes.txt $(CONTEXT)/context_top.txt $(CONTEXT)/context_lanes.txt
CONTEXT_MANIFEST := $(CONTEXT)/manifest.txt
context_name = $(subst .,_,$(subst ],_,$(subst [,_,$(1))))
context_top_env = CONTEXT_DB=$(TOP)/final.odb CONTEXT_BLOCK=rpu_lane CONTEXT_SHAPES=$(CONTEXT)/rpu_lane_shapes.txt \
  CONTEXT_DIR=$(CONTEXT) CONTEXT_SPEF=$(TOP)/final.spef CONTEXT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  CONTEXT_REPORT=$(CONTEXT)/context_top.txt
# The lane's extraction under the top's wires in context file $(1), with
# manifest $(2) and report $(3)
context_lanes_env = CONTEXT_STEP=extract CONTEXT_DB=$(LANE)/final.odb CONTEXT_DIR=$(dir $(2)) CONTEXT_SHAPES=$(1) \
  CONTEXT_SPEF=$(LANE)/final.spef CONTEXT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  CONTEXT_TOP_SPEF=$(CONTEXT)/rpu_top.spef CONTEXT_MANIFEST=$(2) CONTEXT_REPORT=$(3)
# A context step: script $(1), name $(2), so that its report is printed and
# a step without a verdict fails
context_step = $(call timing_run,scripts/$(1),$(CONTEXT)/$(2).log); status=$$?; \
  grep '^PASS\|^FAIL' $(CONTEXT)/$(2).txt 2>/dev/null || tail -5 $(CONTEXT)/$(2).log; exit $$status

.PHONY: context-spef check-context-bad
context-spef: $(CONTEXT_INPUTS)
	@mkdir -p $(CONTEXT)
	@$(GUARD) begin $@ $(CONTEXT_REPORTS)
	@CONTEXT_STEP=shapes CONTEXT_DB=$(LANE)/final.odb CONTEXT_DIR=$(CONTEXT) CONTEXT_REPORT=$(CONTEXT)/context_lane_shapes.txt \
	  $(call context_step,context_lane.tcl,context_lane_shapes)
	@$(context_top_env) $(call context_step,context_top.tcl,context_top)
	@$(call context_lanes_env,$(CONTEXT)/rpu_lane_context.txt,$(CONTEXT_MANIFEST),$(CONTEXT)/context_lanes.txt) \
	  $(call context_step,context_lane.tcl,context_lanes)
	@$(GUARD) end $@ $(CONTEXT_REPORTS)

# Flat timing on the context SPEFs, at SS and FF in both modes under the
# plain and windowed readings. A run checks every file it reads against
# the manifest.
FLAT_CONTEXT_RUNS := $(foreach corner,ss ff,$(foreach mode,func shift,$(foreach reading,plain windowed,$(corner)_$(mode)_$(reading))))
FLAT_CONTEXT_REPORTS := $(foreach run,$(FLAT_CONTEXT_RUNS),$(TOP)/reports/flat_timing_context_$(run).txt)
FLAT_CONTEXT_SPEF := {} $(CONTEXT)/rpu_top.spef $(foreach lane,$(LANE_INSTANCES),$(lane) $(CONTEXT)/$(call context_name,$(lane)).spef)
corner_of = $(if $(filter ss_%,$(1)),SS,FF)
# A context run of corner $(1), mode $(2) and reading $(3) into report $(4),
# log $(5), with the parasitics $(6)
flat_context_run = $(call flat_env,$(1),$(2),$(4),,$(3)) FLAT_SPEF='$(6)' FLAT_CONTEXT=$(CONTEXT_MANIFEST) \
  $(call timing_run,scripts/flat_timing.tcl,$(5))

.PHONY: flat-timing flat-timing-start $(addprefix flat-run-,$(FLAT_RUNS)) $(addprefix flat-context-run-,$(FLAT_CONTEXT_RUNS)) check-flat-bad

flat-timing-start:
	@git diff --quiet HEAD -- $(LAYOUT_SOURCES) || [ "$(origin LAYOUT_COMMIT)" != file ] || \
	  { echo "FAIL flat timing: the layouts' sources have local changes, so name their commit with LAYOUT_COMMIT"; exit 1; }
	@$(GUARD) begin flat-timing $(FLAT_REPORTS) $(FLAT_CONTEXT_REPORTS)

# One session each, which make -j can run side by side. A session passes
# once its report holds a verdict, and flat-timing judges them all.
$(addprefix flat-run-,$(FLAT_RUNS)): flat-run-%: flat-timing-start $(FLAT_INPUTS)
	@mkdir -p $(FLAT) $(TOP)/reports
	@$(call flat_env,$(if $(filter ss_%,$*),SS,FF),$(word 2,$(subst _, ,$*)),$(TOP)/reports/flat_timing_$*.txt,,$(word 3,$(subst _, ,$*)),$(FLAT_BOUND)) \
	  $(call timing_run,scripts/flat_timing.tcl,$(FLAT)/flat_timing_$*.log); \
	  grep '^PASS flat\|^FAIL flat\|rror' $(FLAT)/flat_timing_$*.log; \
	  grep -q '^PASS flat timing\|^FAIL flat timing' $(TOP)/reports/flat_timing_$*.txt

$(addprefix flat-context-run-,$(FLAT_CONTEXT_RUNS)): flat-context-run-%: flat-timing-start context-spef $(FLAT_INPUTS)
	@mkdir -p $(FLAT) $(TOP)/reports
	@$(call flat_context_run,$(call corner_of,$*),$(word 2,$(subst _, ,$*)),$(word 3,$(subst _, ,$*)),$(TOP)/reports/flat_timing_context_$*.txt,$(FLAT)/flat_timing_context_$*.log,$(FLAT_CONTEXT_SPEF)); \
	  grep '^PASS flat\|^FAIL flat\|rror' $(FLAT)/flat_timing_context_$*.log; \
	  grep -q '^PASS flat timing\|^FAIL flat timing' $(TOP)/reports/flat_timing_context_$*.txt

# Each level alone at SS and FF in both modes, under the same four readings
# in one session: the lane on its own netlist and wires, the top on its own
# with the lanes as their timing views. The plain and windowed readings are
# judged.
ALONE_RUNS := $(foreach level,lane top,$(foreach corner,ss ff,$(foreach mode,func shift,$(level)_$(corner)_$(mode))))
ALONE_REPORTS := $(foreach run,$(ALONE_RUNS),$(BUILD)/alone/alone_timing_$(run).txt)
alone_level = $(if $(filter lane_%,$(1)),rpu_lane,rpu_top)
alone_corner = $(if $(findstring _ss_,$(1)),SS,FF)
alone_env = ALONE_TOP=$(call alone_level,$(1)) ALONE_CORNER=$(call alone_corner,$(1)) ALONE_MODE=$(lastword $(subst _, ,$(1))) \
  ALONE_LIBS='$(call cell_libs,$(call alone_corner,$(1))) $(SRAM_LIBS) $(if $(filter top_%,$(1)),$(LANE_VIEWS)/rpu_lane_$(if $(findstring _ss_,$(1)),ss,ff).lib)' \
  ALONE_NETLIST=$(BUILD)/$(call alone_level,$(1))/final.v ALONE_SPEF=$(BUILD)/$(call alone_level,$(1))/final.spef \
  ALONE_SDC=constraints/$(call alone_level,$(1)).sdc ALONE_COUPLING='$(FLAT_BOUND)' ALONE_REPORT=$(2)

.PHONY: alone-timing $(addprefix alone-run-,$(ALONE_RUNS))
$(addprefix alone-run-,$(ALONE_RUNS)): alone-run-%: $(FLAT_INPUTS) $(LANE_LIB_SS) $(LANE_LIB_FF) scripts/alone_timing.tcl
	@mkdir -p $(BUILD)/alone
	@$(call alone_env,$*,$(BUILD)/alone/alone_timing_$*.txt) \
	  $(call timing_run,scripts/alone_timing.tcl,$(BUILD)/alone/alone_timing_$*.log); \
	  grep '^PASS level\|^FAIL level\|rror' $(BUILD)/alone/alone_timing_$*.log; \
	  grep -q '^PASS level timing\|^FAIL level timing' $(BUILD)/alone/alone_timing_$*.txt

alone-timing: $(addprefix alone-run-,$(ALONE_RUNS))

# A miss under the windowed reading alone is open, not failed, while the
# pending list names it (row flat_timing_windowed); the document fails on a
# row under which nothing fails.
FLAT_DOC_CONTEXT := --context-top $(CONTEXT)/context_top.txt --context-lanes $(CONTEXT)/context_lanes.txt
flat-timing: $(addprefix flat-run-,$(FLAT_RUNS)) $(addprefix flat-context-run-,$(FLAT_CONTEXT_RUNS)) $(addprefix alone-run-,$(ALONE_RUNS))
	@$(PYTHON) scripts/flat_timing_doc.py --commit $(LAYOUT_COMMIT) --pending tb/pending --out doc/flat_timing.rst \
	  $(FLAT_DOC_CONTEXT) $(FLAT_REPORTS) $(FLAT_CONTEXT_REPORTS) $(ALONE_REPORTS)
	@$(GUARD) written flat-timing $(FLAT_REPORTS) $(FLAT_CONTEXT_REPORTS) $(ALONE_REPORTS)
	@$(GUARD) open flat-timing doc/flat_timing.rst

# The flat check must fail on a stall that reaches one lane 400 ps late, in
# the plain and in the windowed reading, and on a lane left without its
# parasitics. The document must fail on that late stall in either reading,
# in the plain one even where the pending list names a windowed miss, and
# stop on a report whose plane bus table lacks lane 7. With the SDC read
# again after all_registers is restored, the port budgets count from a
# lane's register, and the check and the document must fail on it; the
# document must also stop on a report that names no such register, on a
# report of the top alone without its paths into the SRAMs, and when git
# can't give the state of the working tree.
FLAT_OTHERS = $(filter-out %/flat_timing_ss_func_$(1).txt,$(FLAT_REPORTS)) $(FLAT_CONTEXT_REPORTS) $(ALONE_REPORTS)
# The document must fail with message $(1) on reports $(2), with options $(3)
# and the context extraction reports $(4) in place of the build's
flat_doc_bad = sh scripts/expect_failure.sh "$(1)" \
  "$(PYTHON) scripts/flat_timing_doc.py --commit $(LAYOUT_COMMIT) $(or $(4),$(FLAT_DOC_CONTEXT)) $(3) --out $(FLAT)/bad/flat_timing.rst $(2)"
check-flat-bad: $(FLAT_INPUTS) tests/cases/flat_stall_late.tcl tests/cases/flat_report_lane_missing.sed tests/cases/flat_pending_windowed \
  tests/cases/flat_budget_lane_register.tcl tests/cases/flat_report_budget_missing.sed tests/cases/alone_report_srams_missing.sed
	@mkdir -p $(FLAT)/bad
	@$(foreach reading,plain windowed,sh scripts/expect_failure.sh "FAIL stall into g_lane.5..u_lane setup" \
	  "$(call flat_env,SS,func,$(FLAT)/bad/flat_timing_ss_func_$(reading).txt,,$(reading)) FLAT_DAMAGE=tests/cases/flat_stall_late.tcl \
	   $(call timing_run,scripts/flat_timing.tcl,$(FLAT)/flat_stall_late_$(reading).log); status=\$$?; cat $(FLAT)/flat_stall_late_$(reading).log; exit \$$status" &&) true
	@sh scripts/expect_failure.sh "FAIL parasitics: g_lane.7..u_lane has no parasitics file" \
	  "$(call flat_env,SS,func,$(FLAT)/flat_lane_unwired.txt,g_lane[7].u_lane) \
	   $(call timing_run,scripts/flat_timing.tcl,$(FLAT)/flat_lane_unwired.log); status=\$$?; cat $(FLAT)/flat_lane_unwired.log; exit \$$status"
	@$(call flat_doc_bad,FAIL SS func stall into lane 5 setup,$(FLAT)/bad/flat_timing_ss_func_plain.txt $(call FLAT_OTHERS,plain),--pending tests/cases/flat_pending_windowed)
	@$(call flat_doc_bad,FAIL SS func windowed stall into lane 5 setup,$(FLAT)/bad/flat_timing_ss_func_windowed.txt $(call FLAT_OTHERS,windowed))
	@sed -f tests/cases/flat_report_lane_missing.sed $(TOP)/reports/flat_timing_ss_func_plain.txt > $(FLAT)/bad/flat_timing_ss_func_plain.txt
	@$(call flat_doc_bad,lanes \[7\] missing,$(FLAT)/bad/flat_timing_ss_func_plain.txt $(call FLAT_OTHERS,plain))
	@sh scripts/expect_failure.sh "FAIL port budgets: core_clk counts from g_lane.[0-9]*..u_lane/" \
	  "$(call flat_env,SS,func,$(FLAT)/bad/flat_budget_lane_register.txt) FLAT_DAMAGE=tests/cases/flat_budget_lane_register.tcl \
	   $(call timing_run,scripts/flat_timing.tcl,$(FLAT)/flat_budget_lane_register.log); status=\$$?; cat $(FLAT)/flat_budget_lane_register.log; exit \$$status"
	@$(call flat_doc_bad,FAIL the port budgets of the SS func run count from a register inside a lane,$(FLAT)/bad/flat_budget_lane_register.txt $(call FLAT_OTHERS,plain))
	@sed -f tests/cases/flat_report_budget_missing.sed $(TOP)/reports/flat_timing_ss_func_plain.txt > $(FLAT)/bad/flat_budget_missing.txt
	@$(call flat_doc_bad,no port budget register of core_clk,$(FLAT)/bad/flat_budget_missing.txt $(call FLAT_OTHERS,plain))
	@sed -f tests/cases/alone_report_srams_missing.sed $(BUILD)/alone/alone_timing_top_ss_func.txt > $(FLAT)/bad/alone_timing_top_ss_func.txt
	@$(call flat_doc_bad,the line of paths into the SRAMs is missing,$(FLAT_REPORTS) $(FLAT_CONTEXT_REPORTS) $(filter-out %/alone_timing_top_ss_func.txt,$(ALONE_REPORTS)) $(FLAT)/bad/alone_timing_top_ss_func.txt)
	@sh scripts/expect_failure.sh "FAIL flat timing document: git status: fatal" \
	  "GIT_DIR=$(FLAT)/bad/no_repository $(PYTHON) scripts/flat_timing_doc.py --commit $(LAYOUT_COMMIT) $(FLAT_DOC_CONTEXT) \
	   --out $(FLAT)/bad/flat_timing.rst $(FLAT_REPORTS) $(FLAT_CONTEXT_REPORTS) $(ALONE_REPORTS)"

# The context steps and runs must fail on a lane instance whose context
# lost its wires, on a flat run that reads a lane's own SPEF in place of its
# context SPEF, and on one whose context SPEF is missing. The document must
# stop on a lanes' report that lacks lane 7, and without the context runs.
CONTEXT_BAD := $(CONTEXT)/bad
context_bad_spef = $(subst $(CONTEXT)/$(call context_name,$(1)).spef,$(2),$(FLAT_CONTEXT_SPEF))
check-context-bad: tests/cases/context_lane_dropped.sed tests/cases/context_report_lane_missing.sed
	@mkdir -p $(CONTEXT_BAD)
	@sed -f tests/cases/context_lane_dropped.sed $(CONTEXT)/rpu_lane_context.txt > $(CONTEXT_BAD)/rpu_lane_context.txt
	@sh scripts/expect_failure.sh "FAIL g_lane.7..u_lane has no context wires" \
	  "$(call context_lanes_env,$(CONTEXT_BAD)/rpu_lane_context.txt,$(CONTEXT_BAD)/manifest.txt,$(CONTEXT_BAD)/context_lanes.txt) \
	   $(call timing_run,scripts/context_lane.tcl,$(CONTEXT_BAD)/context_lanes.log); status=\$$?; cat $(CONTEXT_BAD)/context_lanes.txt; exit \$$status"
	@test ! -f $(CONTEXT_BAD)/manifest.txt || { echo "FAIL the failed lane step left a manifest"; exit 1; }
	@sh scripts/expect_failure.sh "FAIL context: g_lane.7..u_lane reads $(LANE)/final.spef, not its context extraction" \
	  "$(call flat_context_run,SS,func,windowed,$(CONTEXT_BAD)/flat_lane_own.txt,$(CONTEXT_BAD)/flat_lane_own.log,$(call context_bad_spef,g_lane[7].u_lane,$(LANE)/final.spef)); \
	   status=\$$?; cat $(CONTEXT_BAD)/flat_lane_own.log; exit \$$status"
	@sh scripts/expect_failure.sh "FAIL $(CONTEXT_BAD)/missing/g_lane_3__u_lane.spef is missing" \
	  "$(call flat_context_run,SS,func,windowed,$(CONTEXT_BAD)/flat_spef_missing.txt,$(CONTEXT_BAD)/flat_spef_missing.log,$(call context_bad_spef,g_lane[3].u_lane,$(CONTEXT_BAD)/missing/g_lane_3__u_lane.spef)); \
	   status=\$$?; cat $(CONTEXT_BAD)/flat_spef_missing.log; exit \$$status"
	@sed -f tests/cases/context_report_lane_missing.sed $(CONTEXT)/context_lanes.txt > $(CONTEXT_BAD)/context_lanes.txt
	@$(call flat_doc_bad,lanes \[7\] missing,$(FLAT_REPORTS) $(FLAT_CONTEXT_REPORTS) $(ALONE_REPORTS),,--context-top $(CONTEXT)/context_top.txt --context-lanes $(CONTEXT_BAD)/context_lanes.txt)
	@$(call flat_doc_bad,no report of SS func windowed,$(FLAT_REPORTS) $(filter-out %_ss_func_windowed.txt,$(FLAT_CONTEXT_REPORTS)) $(ALONE_REPORTS))

# Gate-level simulation of the routed levels: scan shift through every
# chain, and control outputs known after reset. The kit ships RVT cell models
# only, so each netlist run uses a renamed copy for every threshold.
SIM := $(BUILD)/sim
SIM_TIMEOUT ?= 900
SIM_CELLS := $(SIM)/cells/asap7_cells.v
SRAM_MODELS := models/fakeram7_256x32.sv models/fakeram_256x64.sv
LANE_SIM_NETLIST := $(SIM_CELLS) $(LANE)/final.v
TOP_SIM_NETLIST := $(SIM_CELLS) $(LANE)/final.v $(TOP)/final.v $(SRAM_MODELS)

# Verdict of the simulation log $(1): its exit code and a PASS line
sim_verdict = status=$$?; sed -n '/^rpu_/,$$p' $(1); [ $$status -eq 0 ] && grep -q '^PASS' $(1) || { grep -q '^rpu_' $(1) || tail -5 $(1); exit 1; }

# A simulation as sim_run takes it ($(1) to $(4)) whose log $(5) must end in a PASS line
sim_check = timeout $(SIM_TIMEOUT) $(call sim_run,$(1),$(2),$(3),$(4)) > $(5) 2>&1; $(call sim_verdict,$(5))

$(SIM_CELLS): $(LANE)/final.v $(TOP)/final.v scripts/sim_cells.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/sim_cells.py --kit $(PLATFORM_DIR)/verilog/stdcell --out $@ $(LANE)/final.v $(TOP)/final.v

$(SIM)/rpu_lane/scan_chains.sv: $(LANE)/logs/cts.log scripts/scan_shift.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/scan_shift.py lengths --lane-log $(LANE)/logs/cts.log --out $@

$(SIM)/rpu_top/scan_chains.sv: $(LANE)/logs/cts.log $(TOP)/logs/cts.log scripts/scan_shift.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/scan_shift.py lengths --lane-log $(LANE)/logs/cts.log --top-log $(TOP)/logs/cts.log --lanes 16 --out $@

# Scan cells of both levels, as the hand-off gives them
SCAN_CELLS := $(SIM)/scan_cells
SCAN_CELL_FILES := $(SCAN_CELLS)/rpu_lane_scan_cells.txt $(SCAN_CELLS)/rpu_top_scan_cells.txt
$(SCAN_CELL_FILES) &: $(LANE)/final.v $(TOP)/final.v $(LANE)/logs/cts.log $(TOP)/logs/cts.log scripts/scan_description.py
	@mkdir -p $(SCAN_CELLS)
	@$(PYTHON) scripts/scan_description.py --lef $(SCAN_LEFS) --lane-netlist $(LANE)/final.v --top-netlist $(TOP)/final.v \
	  --lane-log $(LANE)/logs/cts.log --top-log $(TOP)/logs/cts.log --out $(SCAN_CELLS)/scan_chains.rst --cells $(SCAN_CELLS)

.PHONY: scan-shift check-scan-bad reset-x reset-x-rtl check-reset-x-bad

# Every chain of the lane, then of the top with its 16 lanes
SCAN_REPORTS := $(LANE)/reports/scan_shift.log $(TOP)/reports/scan_shift.log
scan-shift: $(SIM_CELLS) $(SIM)/rpu_lane/scan_chains.sv $(SIM)/rpu_top/scan_chains.sv
	@mkdir -p $(LANE)/reports $(TOP)/reports
	@$(GUARD) begin $@ $(SCAN_REPORTS)
	@$(call sim_check,rpu_scan_shift_tb,$(LANE_SIM_NETLIST) $(SIM)/rpu_lane/scan_chains.sv tb/rpu_scan_shift_tb.sv,,,$(LANE)/reports/scan_shift.log)
	@$(call sim_check,rpu_scan_shift_tb,$(TOP_SIM_NETLIST) $(SIM)/rpu_top/scan_chains.sv tb/rpu_scan_shift_tb.sv,SCAN_TOP,,$(TOP)/reports/scan_shift.log)
	@$(GUARD) end $@ $(SCAN_REPORTS)

# The scan check must see a lane chain that skips one flop, and a stitch log
# that gives a chain one flop too many
check-scan-bad: $(SIM_CELLS) $(SIM)/rpu_lane/scan_chains.sv
	@mkdir -p $(SIM)/bad
	@$(PYTHON) scripts/scan_shift.py break --netlist $(LANE)/final.v --chain 0 --out $(SIM)/bad/rpu_lane_skip.v
	@sh scripts/expect_failure.sh "FAIL scan shift rpu_lane: 1 of 2 chains wrong" \
	  "timeout $(SIM_TIMEOUT) $(call sim_run,rpu_scan_shift_tb,$(SIM_CELLS) $(SIM)/bad/rpu_lane_skip.v $(SIM)/rpu_lane/scan_chains.sv tb/rpu_scan_shift_tb.sv)"
	@$(PYTHON) scripts/scan_shift.py lengths --lane-log tests/cases/lane_stitch_long.log --out $(SIM)/bad/scan_chains.sv
	@sh scripts/expect_failure.sh "FAIL scan shift rpu_lane: 1 of 2 chains wrong" \
	  "timeout $(SIM_TIMEOUT) $(call sim_run,rpu_scan_shift_tb,$(LANE_SIM_NETLIST) $(SIM)/bad/scan_chains.sv tb/rpu_scan_shift_tb.sv)"

# Scan capture of each level: every chain is loaded at random, one edge of
# one clock captures, and the response is compared with the level's netlist
# from before the scan swap, whose registers and SRAMs take the same load by
# name
CAPTURE := $(SIM)/capture
CAPTURE_BENCH := models/capture_reference_flop.sv tb/rpu_scan_capture_tb.sv
CAPTURE_REPORTS := $(LANE)/reports/scan_capture.log $(TOP)/reports/scan_capture.log
TOP_CAPTURE := --top-final $(TOP)/final.v --top-synth $(TOP)/synth.v --sram-models $(SRAM_MODELS)

# Reference netlist and access module in folder $(1), from description $(2),
# lane netlist $(3) and, at the top, $(TOP_CAPTURE) as $(4); $(5) may name
# another synthesized lane
capture_reference = mkdir -p $(1) && $(PYTHON) scripts/scan_capture.py reference --cells $(2) --lane-final $(3) \
  --lane-synth $(or $(5),$(LANE)/synth.v) $(4) --reference $(1)/reference.v --access $(1)/cells.sv --memories $(1)/sram_models.sv
# Capture run: reference as above ($(1) to $(4)), cell models $(5), defines
# $(6), plusargs $(7)
capture_run = $(call capture_reference,$(1),$(2),$(3),$(4)) && timeout $(SIM_TIMEOUT) $(call sim_run,rpu_scan_capture_tb,\
  $(5) $(3) $(if $(4),$(TOP)/final.v $(1)/sram_models.sv) $(1)/reference.v $(1)/cells.sv $(CAPTURE_BENCH),$(6),$(7))
# The same, with log $(8) that must end in a PASS line
capture_check = { $(call capture_run,$(1),$(2),$(3),$(4),$(5),$(6),$(7)); } > $(8) 2>&1; $(call sim_verdict,$(8))

.PHONY: scan-capture check-capture-bad scan-capture-lane-ci

scan-capture: $(SIM_CELLS) $(SCAN_CELL_FILES)
	@mkdir -p $(LANE)/reports $(TOP)/reports
	@$(GUARD) begin $@ $(CAPTURE_REPORTS)
	@$(call capture_check,$(CAPTURE)/rpu_lane,$(SCAN_CELLS)/rpu_lane_scan_cells.txt,$(LANE)/final.v,,$(SIM_CELLS),,,$(LANE)/reports/scan_capture.log)
	@$(call capture_check,$(CAPTURE)/rpu_top,$(SCAN_CELLS)/rpu_top_scan_cells.txt,$(LANE)/final.v,$(TOP_CAPTURE),$(SIM_CELLS),SCAN_TOP,,$(TOP)/reports/scan_capture.log)
	@$(GUARD) end $@ $(CAPTURE_REPORTS)

# The capture check must see a lane description with two cells of a chain
# swapped, one that names a flop the netlists lack, a lane flop whose D is
# moved to another net, a lane clock gate whose enable is tied low, a
# synthesized lane whose reset register has a name that the weighted draws
# don't know, and a top ring cell described on core_clk. A good run with
# the same seed first lists the cells that capture changes, and the damage
# goes there. Each bad run keeps its log and prints its verdict, which
# counts the patterns that show the fault.
CAPTURE_BAD := $(CAPTURE)/bad
LANE_CELLS := $(SCAN_CELLS)/rpu_lane_scan_cells.txt
TOP_CELLS := $(SCAN_CELLS)/rpu_top_scan_cells.txt
BAD_TOP_PATTERNS := +patterns=8
capture_damage = $(PYTHON) scripts/scan_capture.py damage $(1) --cells $(2) --lane-final $(LANE)/final.v \
  --lane-synth $(LANE)/synth.v --lef $(SCAN_LEFS) --changes $(3) --out $(CAPTURE_BAD)/$(4) --expect $(CAPTURE_BAD)/$(basename $(4)).expect
capture_bad = sh scripts/expect_failure.sh "$$(cat $(CAPTURE_BAD)/$(1).expect)" "$(call capture_run,$(CAPTURE_BAD)/$(1),$(2),$(3),$(4),$(SIM_CELLS),$(5),$(6))" \
  $(CAPTURE_BAD)/$(1).log && grep '^FAIL' $(CAPTURE_BAD)/$(1).log
check-capture-bad: $(SIM_CELLS) $(SCAN_CELL_FILES)
	@mkdir -p $(CAPTURE_BAD)
	@$(call capture_check,$(CAPTURE_BAD)/rpu_lane,$(LANE_CELLS),$(LANE)/final.v,,$(SIM_CELLS),,+changes=$(CAPTURE_BAD)/rpu_lane_changes.txt,$(CAPTURE_BAD)/rpu_lane.log)
	@$(call capture_damage,swap,$(LANE_CELLS),$(CAPTURE_BAD)/rpu_lane_changes.txt,lane_swap.txt)
	@$(call capture_bad,lane_swap,$(CAPTURE_BAD)/lane_swap.txt,$(LANE)/final.v)
	@$(call capture_damage,rename,$(LANE_CELLS),$(CAPTURE_BAD)/rpu_lane_changes.txt,lane_rename.txt)
	@$(call capture_bad,lane_rename,$(CAPTURE_BAD)/lane_rename.txt,$(LANE)/final.v)
	@$(call capture_damage,move-data,$(LANE_CELLS),$(CAPTURE_BAD)/rpu_lane_changes.txt,lane_move_data.v)
	@$(call capture_bad,lane_move_data,$(LANE_CELLS),$(CAPTURE_BAD)/lane_move_data.v)
	@$(call capture_damage,gate-low,$(LANE_CELLS),$(CAPTURE_BAD)/rpu_lane_changes.txt,lane_gate_low.v)
	@$(call capture_bad,lane_gate_low,$(LANE_CELLS),$(CAPTURE_BAD)/lane_gate_low.v)
	@$(call capture_damage,reset-missing,$(LANE_CELLS),$(CAPTURE_BAD)/rpu_lane_changes.txt,lane_reset_missing.v)
	@sh scripts/expect_failure.sh "$$(cat $(CAPTURE_BAD)/lane_reset_missing.expect)" \
	  "$(call capture_reference,$(CAPTURE_BAD)/lane_reset_missing,$(LANE_CELLS),$(LANE)/final.v,,$(CAPTURE_BAD)/lane_reset_missing.v)" \
	  $(CAPTURE_BAD)/lane_reset_missing.log && grep '^FAIL' $(CAPTURE_BAD)/lane_reset_missing.log
	@$(call capture_check,$(CAPTURE_BAD)/rpu_top,$(TOP_CELLS),$(LANE)/final.v,$(TOP_CAPTURE),$(SIM_CELLS),SCAN_TOP,$(BAD_TOP_PATTERNS) +changes=$(CAPTURE_BAD)/rpu_top_changes.txt,$(CAPTURE_BAD)/rpu_top.log)
	@$(call capture_damage,ring-clock,$(TOP_CELLS),$(CAPTURE_BAD)/rpu_top_changes.txt,top_ring_clock.txt) \
	  --top-final $(TOP)/final.v --top-synth $(TOP)/synth.v
	@$(call capture_bad,top_ring_clock,$(CAPTURE_BAD)/top_ring_clock.txt,$(LANE)/final.v,$(TOP_CAPTURE),SCAN_TOP,$(BAD_TOP_PATTERNS))

# The lane alone with a few patterns, for CI, which builds no top: its own
# cell models and chain description
LANE_CI := $(CAPTURE)/lane_ci
LANE_SIM_CELLS := $(LANE_CI)/asap7_cells.v
$(LANE_SIM_CELLS): $(LANE)/final.v $(LANE)/synth.v scripts/sim_cells.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/sim_cells.py --kit $(PLATFORM_DIR)/verilog/stdcell --out $@ $(LANE)/final.v $(LANE)/synth.v

scan-capture-lane-ci: $(LANE_SIM_CELLS)
	@$(GUARD) begin $@ $(LANE_CI)/scan_capture.log
	@$(PYTHON) scripts/scan_description.py --lef $(SCAN_LEFS) --lane-netlist $(LANE)/final.v \
	  --lane-log $(LANE)/logs/cts.log --cells $(LANE_CI)
	@$(call capture_check,$(LANE_CI),$(LANE_CI)/rpu_lane_scan_cells.txt,$(LANE)/final.v,,$(LANE_SIM_CELLS),,+patterns=4,$(LANE_CI)/scan_capture.log)
	@$(GUARD) end $@ $(LANE_CI)/scan_capture.log

# Control outputs of the lane, then of the top, from an all-X start. The top
# runs three times: core reset released first, then the same with the ring's
# pin held the minimum three ring cycles, then the ring's reset first.
CORE_FIRST := +core_reset_cycles=20 +ring_reset_cycles=3
RING_FIRST := +core_reset_cycles=200 +ring_reset_cycles=3
RESET_REPORTS := $(LANE)/reports/reset_x.log $(TOP)/reports/reset_x.log $(TOP)/reports/reset_x_core_first.log \
  $(TOP)/reports/reset_x_ring_first.log
reset-x: $(SIM_CELLS)
	@mkdir -p $(LANE)/reports $(TOP)/reports
	@$(GUARD) begin $@ $(RESET_REPORTS)
	@$(call sim_check,rpu_reset_x_tb,$(LANE_SIM_NETLIST) tb/rpu_reset_x_tb.sv,,,$(LANE)/reports/reset_x.log)
	@$(call sim_check,rpu_reset_x_tb,$(TOP_SIM_NETLIST) tb/rpu_reset_x_tb.sv,RESET_TOP,,$(TOP)/reports/reset_x.log)
	@$(call sim_check,rpu_reset_x_tb,$(TOP_SIM_NETLIST) tb/rpu_reset_x_tb.sv,RESET_TOP,$(CORE_FIRST),$(TOP)/reports/reset_x_core_first.log)
	@$(call sim_check,rpu_reset_x_tb,$(TOP_SIM_NETLIST) tb/rpu_reset_x_tb.sv,RESET_TOP,$(RING_FIRST),$(TOP)/reports/reset_x_ring_first.log)
	@$(GUARD) end $@ $(RESET_REPORTS)

# The same check on the RTL, with the project's clock gate model; CI runs it
RTL_SIM_SOURCES := models/ICGx1_ASAP7_75t_R.sv $(RTL) $(SRAM_MODELS) tb/rpu_reset_x_tb.sv
RESET_RTL_REPORTS := $(SIM)/rtl/rpu_lane_reset_x.log $(SIM)/rtl/rpu_top_reset_x.log $(SIM)/rtl/rpu_top_reset_x_core_first.log \
  $(SIM)/rtl/rpu_top_reset_x_ring_first.log
reset-x-rtl:
	@mkdir -p $(SIM)/rtl
	@$(GUARD) begin $@ $(RESET_RTL_REPORTS)
	@$(call sim_check,rpu_reset_x_tb,$(RTL_SIM_SOURCES),,,$(SIM)/rtl/rpu_lane_reset_x.log)
	@$(call sim_check,rpu_reset_x_tb,$(RTL_SIM_SOURCES),RESET_TOP,,$(SIM)/rtl/rpu_top_reset_x.log)
	@$(call sim_check,rpu_reset_x_tb,$(RTL_SIM_SOURCES),RESET_TOP,$(CORE_FIRST),$(SIM)/rtl/rpu_top_reset_x_core_first.log)
	@$(call sim_check,rpu_reset_x_tb,$(RTL_SIM_SOURCES),RESET_TOP,$(RING_FIRST),$(SIM)/rtl/rpu_top_reset_x_ring_first.log)
	@$(GUARD) end $@ $(RESET_RTL_REPORTS)

# The reset check must see a lane whose reset pin stays at X, and one whose
# reset is never asserted
check-reset-x-bad: $(SIM_CELLS)
	@sh scripts/expect_failure.sh "FAIL reset check rpu_lane" \
	  "timeout $(SIM_TIMEOUT) $(call sim_run,rpu_reset_x_tb,$(LANE_SIM_NETLIST) tb/rpu_reset_x_tb.sv,,$(file < tests/cases/reset_pin_x.args))"
	@sh scripts/expect_failure.sh "FAIL reset check rpu_lane" \
	  "timeout $(SIM_TIMEOUT) $(call sim_run,rpu_reset_x_tb,$(LANE_SIM_NETLIST) tb/rpu_reset_x_tb.sv,,$(file < tests/cases/reset_pin_never.args))"

# The top testbench from the RTL at other lane counts: the v clamp and throughput runs at
# 12 and 14 lanes, and at 16 beside them. Every run goes, and the target fails if any run
# ends without its BENCH PASS line.
BENCH_LANES := 12 14 16
BENCH_LANE_TESTS := v_clamp throughput
BENCH_SOURCES := models/ICGx1_ASAP7_75t_R.sv $(RTL) $(SRAM_MODELS) tb/rpu_tb.sv
BENCH_TIMEOUT ?= 120
bench_lane_log = $(SIM)/lanes/rpu_tb_$(1)_$(2).log
bench_lane_run = echo "$(2) at $(1) lanes"; \
  timeout $(BENCH_TIMEOUT) $(call sim_run,rpu_tb,$(BENCH_SOURCES),RPU_LANES=$(1),+test=$(2)) > $(call bench_lane_log,$(1),$(2)) 2>&1 \
    && grep -q '^BENCH PASS' $(call bench_lane_log,$(1),$(2)); \
  result=$$?; grep '^BENCH\|^[0-9]* lanes: ' $(call bench_lane_log,$(1),$(2)) || tail -5 $(call bench_lane_log,$(1),$(2)); \
  [ $$result -eq 0 ] || status=1;

bench-lanes:
	@mkdir -p $(SIM)/lanes
	@status=0; $(foreach lanes,$(BENCH_LANES),$(foreach test,$(BENCH_LANE_TESTS),$(call bench_lane_run,$(lanes),$(test)))) exit $$status

# The top testbench runs the tests that +test names after commas in turn, and a name
# that is not a test fails the run, here after the test named before it has passed
BENCH_BAD_TESTS := window_reuse,no_such_test
check-bench-names-bad:
	@sh scripts/expect_failure.sh 'BENCH FAIL unknown test "no_such_test"' \
	  "timeout $(BENCH_TIMEOUT) $(call sim_run,rpu_tb,$(BENCH_SOURCES),,+test=$(BENCH_BAD_TESTS))"

# The top bench on a case that its sign-off runs do not name, in the simulator's four
# states at 16 lanes: the turns case, whose triangles with vertices 0 and 1 below the
# last pixel centre row and vertex 2 above it must be drawn. The run must exit 0 and
# print BENCH PASS, with no BENCH FAIL.
BENCH_CASE_RUN := +test=backpressure +case=turns +seed=1
BENCH_CASE_LOG := $(SIM)/cases/rpu_tb_turns.log
bench-cases:
	@mkdir -p $(SIM)/cases
	@timeout $(BENCH_TIMEOUT) $(call sim_run,rpu_tb,$(BENCH_SOURCES),,$(BENCH_CASE_RUN)) > $(BENCH_CASE_LOG) 2>&1 \
	  && grep -q '^BENCH PASS' $(BENCH_CASE_LOG) && ! grep -q '^BENCH FAIL' $(BENCH_CASE_LOG); result=$$?; \
	echo "$(BENCH_CASE_RUN): $$(grep -m1 '^BENCH' $(BENCH_CASE_LOG) || tail -1 $(BENCH_CASE_LOG))"; exit $$result

.PHONY: bench-lanes check-bench-names-bad bench-cases

# SLVT share of each routed level
slvt-share: rpu_lane-final rpu_top-final
	@$(PYTHON) scripts/slvt_share.py rpu_lane=$(LANE)/final.def rpu_top=$(TOP)/final.def

# Hold buffers of each routed level, by the kind of pin that they delay
hold-buffers: rpu_lane-final rpu_top-final check-hold-bad
	@$(PYTHON) scripts/hold_buffers.py --top rpu_lane $(LANE)/final.v
	@$(PYTHON) scripts/hold_buffers.py --top rpu_top $(TOP)/final.v

# The count fails on a hold buffer whose loads it cannot find
check-hold-bad:
	@sh scripts/expect_failure.sh "FAIL hold buffers: 1 chains drive no pin" \
	  "$(PYTHON) scripts/hold_buffers.py --top rpu_top tests/cases/hold_buffers_dangling.v"

# Outline, utilization and SLVT share of each routed level
FIGURE_LEFS := $(filter-out %tech_1x_201209.lef,$(CELL_LEFS)) $(SRAM_LEFS) $(LANE_VIEWS)/rpu_lane.lef
level-figures: rpu_lane-final rpu_top-final lane-views
	@$(GUARD) begin $@ $(TOP)/reports/level_figures.txt
	@$(PYTHON) scripts/level_figures.py rpu_lane=$(LANE)/final.def rpu_top=$(TOP)/final.def -- $(FIGURE_LEFS) \
	  | tee $(TOP)/reports/level_figures.txt
	@$(GUARD) end $@ $(TOP)/reports/level_figures.txt

# Power of each routed level at TT in func mode, from the layout tool's
# report with the timer's own propagation of one input activity, and the
# top split into its own cells, its SRAMs and its lanes. The figures are
# vectorless, so they differ from sign-off's, which simulates.
POWER_ACTIVITY := 0.1
POWER_INPUTS := $(LANE)/final.v $(LANE)/final.spef $(TOP)/final.v $(TOP)/final.spef $(LANE_VIEWS)/rpu_lane_tt.lib \
  constraints/rpu_lane.sdc constraints/rpu_top.sdc scripts/power_split.tcl scripts/power_split.py scripts/check_report.tcl
POWER_REPORTS := $(LANE)/reports/power.txt $(TOP)/reports/power.txt $(TOP)/reports/power_split.txt
power_env = POWER_TOP=$(1) POWER_ACTIVITY=$(POWER_ACTIVITY) \
  POWER_LIBS='$(call cell_libs,TT) $(if $(filter rpu_top,$(1)),$(SRAM_LIBS) $(LANE_VIEWS)/rpu_lane_tt.lib)' \
  POWER_NETLIST=$(BUILD)/$(1)/final.v POWER_SPEF=$(BUILD)/$(1)/final.spef \
  POWER_SDC=constraints/$(1).sdc POWER_REPORT=$(BUILD)/$(1)/reports/power.txt
power_split = $(PYTHON) scripts/power_split.py --lanes $(words $(LANE_INSTANCES)) --srams 10 --lane $(1) --top $(2)

.PHONY: power-split check-power-bad
power-split: $(POWER_INPUTS)
	@mkdir -p $(LANE)/reports $(TOP)/reports $(LANE)/logs $(TOP)/logs
	@$(GUARD) begin $@ $(POWER_REPORTS)
	@status=0; \
	$(foreach level,rpu_lane rpu_top,\
	  $(call power_env,$(level)) $(call timing_run,scripts/power_split.tcl,$(BUILD)/$(level)/logs/power.log) || status=1; \
	  grep '^PASS\|^FAIL\|rror' $(BUILD)/$(level)/logs/power.log;) \
	exit $$status
	@$(call power_split,$(LANE)/reports/power.txt,$(TOP)/reports/power.txt) --out $(TOP)/reports/power_split.txt
	@$(GUARD) end $@ $(POWER_REPORTS)

# The split must fail on a top report without its clock row, and on one
# that lists a lane less
check-power-bad: $(LANE)/reports/power.txt $(TOP)/reports/power.txt tests/cases/power_top_clock_missing.txt tests/cases/power_lane_dropped.sed
	@mkdir -p $(BUILD)/power_bad
	@sh scripts/expect_failure.sh "has no Clock row" \
	  "$(call power_split,$(LANE)/reports/power.txt,tests/cases/power_top_clock_missing.txt)"
	@sed -f tests/cases/power_lane_dropped.sed $(TOP)/reports/power.txt > $(BUILD)/power_bad/power_top.txt
	@sh scripts/expect_failure.sh "lists 15 lanes, not 16" \
	  "$(call power_split,$(LANE)/reports/power.txt,$(BUILD)/power_bad/power_top.txt)"

# Worst setup and hold endpoint of each class of path, for the run records.
# Each level is timed alone on its own netlist, wires and constraints, the
# top with the lanes as their Liberty views, one corner a session.
worst_name = $(BUILD)/$(1)/$(2)/worst_paths_$(subst SS,ss,$(subst FF,ff,$(3)))
worst_env = WORST_LEVEL=$(1) WORST_CORNER=$(2) WORST_SDC=constraints/$(1).sdc \
  WORST_LIBS='$(call cell_libs,$(2)) $(if $(filter rpu_top,$(1)),$(SRAM_LIBS) $(LANE_VIEWS)/rpu_lane_$(subst SS,ss,$(subst FF,ff,$(2))).lib)' \
  WORST_NETLIST=$(BUILD)/$(1)/final.v WORST_SPEF=$(BUILD)/$(1)/final.spef WORST_REPORT=$(call worst_name,$(1),reports,$(2)).txt
WORST_REPORTS := $(foreach level,rpu_lane rpu_top,$(foreach corner,SS FF,$(call worst_name,$(level),reports,$(corner)).txt))

.PHONY: worst-paths
worst-paths: $(LANE)/final.v $(LANE)/final.spef $(TOP)/final.v $(TOP)/final.spef $(LANE_LIB_SS) $(LANE_LIB_FF) scripts/worst_paths.tcl scripts/check_report.tcl
	@mkdir -p $(LANE)/reports $(TOP)/reports $(LANE)/logs $(TOP)/logs
	@$(GUARD) begin $@ $(WORST_REPORTS)
	@status=0; \
	$(foreach level,rpu_lane rpu_top,$(foreach corner,SS FF,\
	  $(call worst_env,$(level),$(corner)) \
	    $(call timing_run,scripts/worst_paths.tcl,$(call worst_name,$(level),logs,$(corner)).log) || status=1; \
	  grep '^PASS\|^FAIL' $(call worst_name,$(level),logs,$(corner)).log;)) \
	exit $$status
	@$(GUARD) end $@ $(WORST_REPORTS)

# The guard must fail reset-x-rtl with its simulation step emptied, as a
# misspelt function would, and the dry run must name a misspelt function
check-guard-bad:
	@sh scripts/expect_failure.sh "FAIL guard: reset-x-rtl did not write" \
	  "$(CHECKS_MAKE) --no-print-directory reset-x-rtl sim_check= SIM=$(BUILD)/guard/bad"
	@sh scripts/expect_failure.sh "holds no PASS or OPEN line" \
	  "$(GUARD) begin guard-open $(BUILD)/guard/open_report.txt && sleep 1 && echo 'FAIL flat timing of rpu_top' > $(BUILD)/guard/open_report.txt && \
	   $(GUARD) open guard-open $(BUILD)/guard/open_report.txt"
	@sh scripts/expect_failure.sh "undefined variable 'flat_evn'" \
	  "sh scripts/make_calls.sh $(CHECKS_MAKE) -f Makefile -f tests/cases/make_misspelt_call.mk misspelt-call"

# A dry run of the own checks, which must name no undefined variable
check-make-calls:
	@$(GUARD) begin $@ $(BUILD)/guard/make_calls.txt
	@sh scripts/make_calls.sh $(CHECKS_MAKE) $(filter-out check-make-calls,$(SIGNOFF_CHECKS)) > $(BUILD)/guard/make_calls.txt; \
	  status=$$?; cat $(BUILD)/guard/make_calls.txt; exit $$status
	@$(GUARD) end $@ $(BUILD)/guard/make_calls.txt

.PHONY: check-guard-bad check-make-calls

# The route's own checks must see each of these faults: a register clocked
# 450 ps late, a layout with too many SLVT cells, and a lane wire on the
# layer that its abstract leaves open
check-route-bad: rpu_lane-final
	@sh scripts/expect_failure.sh "FAIL skew" \
	  "$(call clock_env,rpu_lane) CLOCK_DAMAGE=tests/cases/clock_late_register.tcl sta -no_splash -exit scripts/clock_report.tcl"
	@sh scripts/expect_failure.sh "FAIL bad" "$(PYTHON) scripts/slvt_share.py bad=tests/cases/slvt_heavy.def"
	@sh scripts/expect_failure.sh "FAIL hold buffers: no hold buffer" \
	  "$(PYTHON) scripts/hold_buffers.py --top rpu_lane tests/cases/lane_no_holds.v"
	@sh scripts/expect_failure.sh "is not 1:2" \
	  "$(PYTHON) scripts/level_figures.py rpu_lane=tests/cases/lane_outline_square.def -- $(CELL_LEFS)"
	@sh scripts/expect_failure.sh "not about 2:1" \
	  "$(PYTHON) scripts/level_figures.py rpu_top=tests/cases/top_outline_short.def -- $(CELL_LEFS)"
	@sh scripts/expect_failure.sh "which its abstract leaves open" \
	  "echo 'source flow/abstract.tcl; write_abstract tests/cases/lane_wire_on_open_layer.def /dev/null M6' > $(LANE)/logs/abstract_bad.tcl; $(PNR_TOOL) -no_splash -exit $(LANE)/logs/abstract_bad.tcl"

# Clock insertion and skew of every lane, the top's registers and its SRAMs
# at SS and FF, one corner a session, and doc/clock_report.rst written from
# them. A session's report is removed first, so that a session that stops
# leaves none behind for the generator.
clock_doc_run = rm -f $(TOP)/reports/clock_report_$(2).txt; \
  $(call clock_env,rpu_top) CLOCK_LIBS='$(call cell_libs,$(1)) $(SRAM_LIBS)' \
  CLOCK_REPORT=$(TOP)/reports/clock_report_$(2).txt $(3) \
  sta -no_splash -exit scripts/clock_report.tcl > $(TOP)/logs/clock_report_$(2).log 2>&1
clock_doc = $(PYTHON) scripts/clock_report_rst.py --commit $(LAYOUT_COMMIT) \
  --lanes $(words $(LANE_INSTANCES)) --out $(1) $(2)
CLOCK_DOC_REPORTS := $(TOP)/reports/clock_report_ss.txt $(TOP)/reports/clock_report_ff.txt

clock-report-doc: rpu_top-final rpu_lane-final
	@mkdir -p $(TOP)/reports
	@$(call clock_doc_run,SS,ss); grep '^PASS\|^FAIL\|rror' $(TOP)/logs/clock_report_ss.log
	@$(call clock_doc_run,FF,ff); grep '^PASS\|^FAIL\|rror' $(TOP)/logs/clock_report_ff.log
	@$(call clock_doc,doc/clock_report.rst,$(CLOCK_DOC_REPORTS))

# The report must fail on a register clocked 450 ps late at the top, and on
# a texel SRAM clocked 30 ps late
check-clock-report-bad: clock-report-doc tests/cases/clock_late_register.tcl tests/cases/clock_sram_late.tcl
	@sh scripts/expect_failure.sh "FAIL ss: skew across both levels" \
	  "$(call clock_doc_run,SS,damaged,CLOCK_DAMAGE=tests/cases/clock_late_register.tcl); \
	   $(call clock_doc,$(TOP)/reports/clock_report_damaged.rst,$(TOP)/reports/clock_report_damaged.txt $(TOP)/reports/clock_report_ff.txt)"
	@sh scripts/expect_failure.sh "FAIL SRAM u_texel_store.g_window.0..g_bank.1..u_sram.u_macro clock at" \
	  "$(call clock_doc_run,SS,sram_late,CLOCK_DAMAGE=tests/cases/clock_sram_late.tcl); \
	   status=\$$?; cat $(TOP)/logs/clock_report_sram_late.log; exit \$$status"
	@sh scripts/expect_failure.sh "FAIL ss: SRAM u_texel_store.g_window.0..g_bank.1..u_sram.u_macro clock at" \
	  "$(call clock_doc,$(TOP)/reports/clock_report_sram_late.rst,$(TOP)/reports/clock_report_sram_late.txt $(TOP)/reports/clock_report_ff.txt)"

# Hand-off to SoC integration, built whole into its own folder: layouts,
# abstracts, timing views at SS and FF, netlists, wires, the SDC of each
# mode, the scan chains and cells, the reports and a manifest. Each timing
# view and each SDC is written in a session of its own. The target fails if
# a file is missing, doc/flat_timing.rst among them, and then runs the
# check's bad inputs.
HANDOFF := $(BUILD)/handoff
handoff_top_libs = $(call cell_libs,$(1)) $(SRAM_LIBS) $(LANE_VIEWS)/rpu_lane_$(2).lib
handoff_view = sh -c "$(call layout_env,rpu_top) LIBS='$(call handoff_top_libs,$(1),$(2))' \
  HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=$(2) $(call handoff_run,flow/handoff.tcl,$(TOP)/logs/handoff_$(2).log)"
handoff_sdc = sh -c "$(call layout_env,$(1)) HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE=$(2) \
  $(call handoff_run,flow/handoff.tcl,$(BUILD)/$(1)/logs/handoff_$(2).log)"
handoff_check = $(PYTHON) scripts/check_handoff.py --dir $(HANDOFF) --cell-libs $(call cell_libs,SS) --sram-libs $(SRAM_LIBS)
SCAN_LEFS := $(filter-out %tech_1x_201209.lef,$(CELL_LEFS)) $(SRAM_LEFS)
scan_description = $(PYTHON) scripts/scan_description.py --lef $(SCAN_LEFS) \
  --lane-netlist $(HANDOFF)/rpu_lane.v --top-netlist $(HANDOFF)/rpu_top.v \
  --lane-log $(1) --top-log $(TOP)/logs/cts.log --out $(2)

# The scan cell files must be those that the capture check reads
handoff: lane-route top-route clock-report-doc $(SCAN_CELL_FILES)
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)
	@cp $(LANE)/final.gds $(HANDOFF)/rpu_lane.gds
	@cp $(TOP)/final.gds $(HANDOFF)/rpu_top.gds
	@cp $(LANE_VIEWS)/rpu_lane.lef $(LANE_VIEWS)/rpu_lane_ss.lib $(LANE_VIEWS)/rpu_lane_ff.lib $(HANDOFF)/
	@$(foreach level,rpu_lane rpu_top,cp $(BUILD)/$(level)/final.v $(HANDOFF)/$(level).v && \
	  cp $(BUILD)/$(level)/final.spef $(HANDOFF)/$(level).spef &&) true
	@$(call handoff_view,SS,ss)
	@$(call handoff_view,FF,ff)
	@$(foreach level,rpu_lane rpu_top,$(foreach mode,func shift,$(call handoff_sdc,$(level),$(mode)) &&)) true
	@$(call scan_description,$(LANE)/logs/cts.log,$(HANDOFF)/scan_chains.rst) --cells $(HANDOFF)
	@$(foreach file,$(SCAN_CELL_FILES),cmp $(file) $(HANDOFF)/$(notdir $(file)) &&) true
	@cp doc/clock_report.rst $(HANDOFF)/
	@if [ -f doc/flat_timing.rst ]; then cp doc/flat_timing.rst $(HANDOFF)/; fi
	@$(handoff_check)
	@$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF) --rules $(PLATFORM_DIR)/rcx_patterns.rules \
	  --layouts-commit $(LAYOUT_COMMIT)
	@$(CHECKS_MAKE) --no-print-directory check-handoff-bad

# The hand-off check, on the folder that make handoff built
check-handoff:
	@$(handoff_check)

# The check must refuse a top SDC that names a port the netlist lacks and a
# lane scan cell file that leaves a flop out, and the scan description a
# stitch log that gives a lane chain one flop too many
check-handoff-bad: tests/cases/handoff_sdc_unknown_port.sdc tests/cases/lane_stitch_long.log tests/cases/scan_cells_cell_dropped.sed
	@sh scripts/expect_failure.sh "port 'texel_dat.0.' not found" \
	  "$(handoff_check) --sdc rpu_top=tests/cases/handoff_sdc_unknown_port.sdc"
	@mkdir -p $(BUILD)/handoff_check
	@sed -f tests/cases/scan_cells_cell_dropped.sed $(HANDOFF)/rpu_lane_scan_cells.txt > $(BUILD)/handoff_check/rpu_lane_scan_cells_bad.txt
	@sh scripts/expect_failure.sh "scan flops of the netlist missing: 1," \
	  "$(handoff_check) --scan-cells rpu_lane=$(BUILD)/handoff_check/rpu_lane_scan_cells_bad.txt"
	@sh scripts/expect_failure.sh "flops in the netlist, [0-9]* in the stitch log" \
	  "$(call scan_description,tests/cases/lane_stitch_long.log,$(BUILD)/handoff_check/scan_chains_bad.rst)"

.PHONY: clock-report-doc check-clock-report-bad handoff check-handoff check-handoff-bad

# Floorplan targets, on a placed DEF of each level
FLOORPLAN_LANE_DEF ?= $(LANE)/place.def
FLOORPLAN_TOP_DEF ?= $(TOP)/place.def

check-floorplan:
	@LEVEL=rpu_lane LEFS='$(CELL_LEFS)' CHECK_DEF=$(FLOORPLAN_LANE_DEF) CHECK_SETTINGS=flow/rpu_lane/settings.tcl \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > $(LANE)/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep 'FLOORPLAN\|floorplan check\|rror' $(LANE)/logs/check_floorplan.log; exit $$status
	@LEVEL=rpu_top LEFS='$(CELL_LEFS) $(SRAM_LEFS) $(LANE_VIEWS)/rpu_lane.lef' CHECK_DEF=$(FLOORPLAN_TOP_DEF) \
	  CHECK_SETTINGS=flow/rpu_top/settings.tcl openroad -no_splash -exit scripts/check_floorplan.tcl > $(TOP)/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep 'FLOORPLAN\|floorplan check\|rror' $(TOP)/logs/check_floorplan.log; exit $$status

# The check must refuse settings that miss the targets, a top of the first
# routed outline, an SRAM outside the spine and an east scan port on the
# west edge
top_floorplan_check = LEVEL=rpu_top LEFS='$(CELL_LEFS) $(SRAM_LEFS) $(LANE_VIEWS)/rpu_lane.lef' \
  CHECK_DEF=$(FLOORPLAN_TOP_DEF) CHECK_SETTINGS=flow/rpu_top/settings.tcl CHECK_DAMAGE=$(1) \
  openroad -no_splash -exit scripts/check_floorplan.tcl
check-floorplan-bad:
	@if LEVEL=rpu_lane LEFS='$(CELL_LEFS)' CHECK_DEF=$(FLOORPLAN_LANE_DEF) \
	    CHECK_SETTINGS=tests/cases/lane_settings_off_target.tcl \
	    openroad -no_splash -exit scripts/check_floorplan.tcl > $(LANE)/logs/check_floorplan_bad.log 2>&1; then \
	  echo "floorplan check passed settings that miss the targets"; exit 1; \
	fi
	@grep 'FLOORPLAN MISS' $(LANE)/logs/check_floorplan_bad.log
	@echo "floorplan check refused the off-target settings, as it must"
	@sh scripts/expect_failure.sh "not about 2:1" \
	  "$(call top_floorplan_check,tests/cases/top_outline_short.tcl)"
	@sh scripts/expect_failure.sh "leaves the spine" \
	  "$(call top_floorplan_check,tests/cases/top_sram_in_lane_row.tcl)"
	@sh scripts/expect_failure.sh "pin scan_in.8. is off the east edge" \
	  "$(call top_floorplan_check,tests/cases/top_scan_pin_west.tcl)"

# Checks of the lane at global placement and of the top after the scan swap:
# constraints, supplies, thresholds and macros
rpu_lane-checks: rpu_lane-gplace
	@sh -c "CHECK_STEP=gplace $(call layout_env,rpu_lane) $(call pnr_run,flow/checks.tcl,$(LANE)/logs/checks_gplace.log)"
	@grep '^PASS\|^FAIL' $(LANE)/logs/checks_gplace.log

rpu_top-checks: rpu_top-scan
	@sh -c "CHECK_STEP=scan $(call layout_env,rpu_top) $(call pnr_run,flow/checks.tcl,$(TOP)/logs/checks_scan.log)"
	@grep '^PASS\|^FAIL' $(TOP)/logs/checks_scan.log

# The checks must see each of these faults: a constraint that matches
# nothing, an unconstrained endpoint, a cut supply and a macro off the die
check-flow-bad: rpu_lane-gplace rpu_top-scan
	@sh scripts/expect_failure.sh "constraint matches nothing" \
	  "CHECK_STEP=gplace $(call layout_env,rpu_lane) SDC=tests/cases/lane_constraint_unmatched.sdc $(call pnr_run,flow/checks.tcl,$(LANE)/logs/checks_bad.log)"
	@sh scripts/expect_failure.sh "unconstrained endpoint" \
	  "CHECK_STEP=gplace $(call layout_env,rpu_lane) SDC=tests/cases/lane_output_unconstrained.sdc $(call pnr_run,flow/checks.tcl,$(LANE)/logs/checks_bad.log)"
	@sh scripts/expect_failure.sh "supply pins on no supply net" \
	  "CHECK_STEP=gplace $(call layout_env,rpu_lane) CHECK_DAMAGE=tests/cases/lane_supply_cut.tcl $(call pnr_run,flow/checks.tcl,$(LANE)/logs/checks_bad.log)"
	@sh scripts/expect_failure.sh "lies outside the die" \
	  "CHECK_STEP=scan $(call layout_env,rpu_top) CHECK_DAMAGE=tests/cases/top_macro_outside.tcl $(call pnr_run,flow/checks.tcl,$(TOP)/logs/checks_bad.log)"
	@sh scripts/expect_failure.sh "fence plane_copy_0 holds" \
	  "CHECK_STEP=scan $(call layout_env,rpu_top) CHECK_DAMAGE=tests/cases/top_fence_dropped.tcl $(call pnr_run,flow/checks.tcl,$(TOP)/logs/checks_bad.log)"

# Constraints and taps of both levels, as sign-off reads them
signoff-early:
	signoff run signoff/rpu_lane.toml --early $(LANE)/gplace.def
	signoff run signoff/rpu_top.toml --early $(TOP)/synth.v

# What CI runs: the lane through global placement with its checks and
# equivalence, the top through the scan swap (which places the lane for its
# views), the checks on faulty inputs, both floorplan checks and the early
# sign-off of both levels
ci-flow:
	@$(MAKE) --no-print-directory rpu_lane-checks
	@$(MAKE) --no-print-directory rpu_lane-equiv
	@$(MAKE) --no-print-directory rpu_top-checks
	@$(MAKE) --no-print-directory check-flow-bad
	@$(MAKE) --no-print-directory check-floorplan FLOORPLAN_TOP_DEF=$(TOP)/scan.def
	@$(MAKE) --no-print-directory check-floorplan-bad FLOORPLAN_TOP_DEF=$(TOP)/scan.def
	@$(MAKE) --no-print-directory signoff-early

# Lane count from both levels' synthesized cells
lane-count: rpu_lane-synth rpu_top-synth
	@$(PYTHON) scripts/choose_lanes.py $(LANE)/synth_cells.txt $(TOP)/synth_cells.txt rtl/rpu_top.sv

# The model's own tests
check-model:
	$(PYTHON) -m pytest -q model

# Lock, design, bench, mutants and coverage of both levels, as sign-off judges them
signoff-function: signoff-function-lane signoff-function-top

signoff-function-lane:
	signoff run signoff/rpu_lane.toml --only lock,design,bench,mutants,coverage -j 4 --out $(BUILD)/signoff/rpu_lane.function

signoff-function-top:
	signoff run signoff/rpu_top.toml --only lock,design,bench,mutants,coverage -j 4 --out $(BUILD)/signoff/rpu_top.function

# Sign-off of every level from the sources: both layouts to GDS, the
# sign-off command on the lane and then on the top, and the project's own
# checks. Every part runs, and any failure fails the target.
SIGNOFF_CHECKS := clock-report-top level-figures flat-timing worst-paths power-split scan-shift scan-capture reset-x reset-x-rtl \
  check-make-calls check-route-bad check-flat-bad check-context-bad check-scan-bad check-capture-bad check-reset-x-bad check-guard-bad check-power-bad \
  check-clock-report-bad check-bench-names-bad bench-cases
# The checks' make is named through CHECKS_MAKE, because make -n runs any
# recipe line that names $(MAKE), and here that would start both sign-off runs.
CHECKS_MAKE := $(MAKE)
signoff: lane-route top-route
	@status=0; \
	signoff run signoff/rpu_lane.toml --release --out $(BUILD)/signoff/rpu_lane || status=1; \
	signoff run signoff/rpu_top.toml --release --out $(BUILD)/signoff/rpu_top || status=1; \
	$(CHECKS_MAKE) -k --no-print-directory $(SIGNOFF_CHECKS) || status=1; \
	exit $$status

# The test command of every landing
ci: check-model bench-lanes bench-cases
	$(MAKE) -j 2 --no-print-directory signoff-function-lane signoff-function-top
	$(MAKE) --no-print-directory ci-flow lane-count reset-x-rtl scan-capture-lane-ci check-hold-bad check-bench-names-bad

.PHONY: lane-count check-model signoff-function signoff-function-lane signoff-function-top signoff ci
.PHONY: slvt-share hold-buffers check-hold-bad level-figures clock-report-lane clock-report-top check-route-bad
