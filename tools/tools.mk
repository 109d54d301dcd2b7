# Tools of the flow, and the commands that run them.
# Synthesis: gatesyn; layout (floorplan to the final database): laypnr;
# equivalence: eqcheck; simulation: poppy. Versions are in tools/README.rst.

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
EQUIV_TOOL ?= eqcheck
SIM_TOOL ?= poppy

# A simulation: top $(1), sources $(2), defines $(3), plusargs $(4). Cell
# models run without their specify blocks, and every run starts from X.
SIM_THREADS ?= 4
sim_run = $(SIM_TOOL) sim -nospecify --threads $(SIM_THREADS) --seed 1 --top $(1) $(addprefix +define+,$(3)) $(2) $(4)

# Synthesis of $(1) into folder $(2); the script reads the SYNTH_* variables
synth_run = $(SYNTH_TOOL) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }

# A layout step: script $(1), log $(2); the hook holds the tool's own settings
LAYOUT_HOOK ?= tools/layout_hook.tcl
pnr_run = LAYOUT_HOOK=$(LAYOUT_HOOK) TIMING_HOOK=$(TIMING_HOOK) $(PNR_TOOL) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# Flat timing of the whole design: script $(1), log $(2). It runs on four
# threads, so that it can go beside a layout step. The timing hook holds the
# tool's crosstalk analysis by timing windows.
TIMING_HOOK ?= tools/timing_hook.tcl
timing_run = TIMING_HOOK=$(TIMING_HOOK) $(PNR_TOOL) -threads 4 -no_splash -exit $(1) > $(2) 2>&1

# A hand-off view: script $(1), log $(2), with the layout and timing hooks
# and on four threads, so that it can go beside a layout step
handoff_run = LAYOUT_HOOK=$(LAYOUT_HOOK) TIMING_HOOK=$(TIMING_HOOK) $(PNR_TOOL) -threads 4 -no_splash -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# Reference of the RTL for the equivalence check: top $(1), output $(2), RTL $(3)
equiv_ref = $(SYNTH_TOOL) ref --top $(1) --remove-port scan_out -o $(2) $(3)

# Equivalence: job file $(1), run in its own folder
equiv_run = $(EQUIV_TOOL) --config $(1)

TOOL_VERSIONS = $(SYNTH_TOOL) $(PNR_TOOL) $(EQUIV_TOOL) $(SIM_TOOL)
