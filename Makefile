DESIGN     := oneida_scl

# installed kit and platform, where the environment does not name them
FLOW_HOME  ?= /opt/orfs/flow
PDK_ROOT   ?= /opt/pdk
export FLOW_HOME PDK_ROOT

DIRECTIONS ?= 16
BUILD      ?= build/$(DESIGN)
# the sign-off configuration whose settings and pending keys a build takes
CONFIGURATION ?= $(DESIGN)
THREADS    := 8

RTL_FILES  ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"] or []))')

REPORTS    := $(BUILD)/reports
LOGS       := $(BUILD)/logs

include flow/config.mk
include tools/tools.mk
include tools/checks.mk
include tools/equivalence.mk
include tools/mutants.mk

export DESIGN DIRECTIONS BUILD THREADS RTL_FILES REPORTS
export TECH_LEF SC_LEF LIB_SLOW LIB_FAST MACROS MACRO_LEFS MACRO_LIBS_SLOW MACRO_LIBS_FAST RC_RULES
export FILL_CELLS
export SDC_FUNC SDC_SHIFT SIGNOFF_SDC_DIR CLOCK_GATE_CELL SCAN_CELLS SYNTH_DONT_USE LAYOUT_DONT_USE
export UTILIZATION ASPECT CORE_SIZE CORE_MARGIN CHANNEL PAIR_GAP PIN_HALO RING_CORE_WIDTH BAND_HEIGHT
export SIGNAL_LAYERS PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL PIN_REFERENCE
export SCAN_MAP SCAN_CHAINS SCAN_NOT_LAST
export RAIL_WIDTH STRAP_WIDTH STRAP_PITCH MACRO_STRAP_WIDTH MACRO_STRAP_PITCH
export PLACE_DENSITY CAPTURE_DEPTH PORT_REGISTER_REACH LIMITS_FILE OUTLINE_REFERENCE UTILIZATION_CEILING PICTURE_RESOLUTION
export CTS_CLUSTER_SIZE CTS_NDR CLOCK_MAX_FANOUT CLOCK_LEAF_BUFFER MACRO_CLOCK_BUFFER MACRO_CLOCK_TAP MACRO_CLOCK_TAP_BUFFER MACRO_CLOCK_LEAD MACRO_CLOCK_LEAD_MIN MACRO_CLOCK_LEAD_MAX MACRO_CLOCK_SLEW MACRO_CLOCK_REFERENCE REPAIR_MACRO_OUTPUTS RESET_TREE_SOURCE RESET_TREE_BUFFER RESET_TREE_LEAF MACRO_CLOCK_TOLERANCE
export SLOT_LEAD_LEAST SLOT_LEAD_MOST SLOT_LEAD_HOLD KERNEL_LEAD_LEAST KERNEL_LEAD_MOST KERNEL_LEAD_HOLD
export HOLD_MARGIN ECO_SETUP_MARGIN PORT_BUFFER CLOCK_STAGE ROUTED_STAGE CTS_TOOL_ARGS GRT_ADJUSTMENTS ANTENNA_CELL ANTENNA_MARGIN ANTENNA_ROUNDS DRT_TOOL_ARGS RCX_RULES

.PHONY: all synth floorplan scan pdn global stitch place picture check check-def early ci ci-flow signoff run clean
.PHONY: cts spares grt route eco-timing finish views gds lef liberty route-picture congestion-picture ci-route
all: place check picture

$(LOGS) $(REPORTS):
	mkdir -p $@

# run-time copies of the SRAM views
$(MACRO_VIEWS)/%.lib: $(PLATFORM)/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@

# synthesis
synth: $(BUILD)/synth.v

# floorplan, scan flip-flops, power grid
floorplan: $(BUILD)/2_1_floorplan.odb
$(BUILD)/2_1_floorplan.odb: $(BUILD)/synth.v $(MACRO_LIBS_SLOW) $(MACRO_LIBS_FAST) flow/floorplan.tcl flow/load.tcl flow/config.mk | $(LOGS) $(REPORTS)
	$(call layout,2_1_floorplan,flow/floorplan.tcl)

scan: $(BUILD)/2_2_scan.odb
$(BUILD)/2_2_scan.odb: $(BUILD)/2_1_floorplan.odb flow/scan_swap.tcl
	$(call layout,2_2_scan,flow/scan_swap.tcl)

pdn: $(BUILD)/2_3_pdn.odb
$(BUILD)/2_3_pdn.odb: $(BUILD)/2_2_scan.odb flow/pdn.tcl
	$(call layout,2_3_pdn,flow/pdn.tcl)

# placement, scan chains, repair
global: $(BUILD)/3_1_global.odb
$(BUILD)/3_1_global.odb: $(BUILD)/2_3_pdn.odb flow/global_place.tcl flow/port_registers.tcl $(SDC_FUNC)
	$(call layout,3_1_global,flow/global_place.tcl)

stitch: $(BUILD)/3_2_stitch.odb
$(BUILD)/3_2_stitch.odb: $(BUILD)/3_1_global.odb flow/scan_stitch.tcl
	$(call layout,3_2_stitch,flow/scan_stitch.tcl)

place: $(BUILD)/3_3_place.odb
$(BUILD)/3_3_place.odb: $(BUILD)/3_2_stitch.odb flow/detail_place.tcl flow/reset_tree.tcl $(SDC_FUNC)
	$(call layout,3_3_place,flow/detail_place.tcl)

# clock tree, with the SRAMs clocked ahead of their capture registers, and repair
cts: $(BUILD)/4_1_cts.odb
$(BUILD)/4_1_cts.odb: $(BUILD)/3_3_place.odb flow/clock_tree.tcl flow/clock_report.tcl flow/timing_report.tcl $(SDC_FUNC)
	$(call layout,4_1_cts,flow/clock_tree.tcl)

# spare cells after the tree, in a build whose settings name the 4_2_spares stage
spares: $(BUILD)/4_2_spares.odb
$(BUILD)/4_2_spares.odb: $(BUILD)/4_1_cts.odb flow/spares.tcl flow/spare_cells.tcl
	$(call layout,4_2_spares,flow/spares.tcl)

# global route on the signal layers, antennas, repair on the global routes
grt: $(BUILD)/5_1_grt.odb
$(BUILD)/5_1_grt.odb: $(BUILD)/$(CLOCK_STAGE).odb flow/global_route.tcl
	$(call layout,5_1_grt,flow/global_route.tcl)

# detailed route, antennas, timing on extracted wires
route: $(BUILD)/5_2_route.odb
$(BUILD)/5_2_route.odb: $(BUILD)/5_1_grt.odb flow/detail_route.tcl
	$(call layout,5_2_route,flow/detail_route.tcl)

$(BUILD)/5_2_route.v $(BUILD)/5_2_route.spef $(BUILD)/5_2_route.def: $(BUILD)/5_2_route.odb ;

# A build whose settings name the 5_3_eco stage repairs its last misses on the routed wires, as
# sign-off's slow corner extracts them.
eco-timing: $(BUILD)/5_3_eco.odb
$(BUILD)/5_2_route_slow.spef: $(BUILD)/5_2_route.def flow/extract_corner.tcl | $(LOGS)
	RCX_DEF=$< RCX_CUT_RESISTANCE="$(RCX_CUT_RESISTANCE)" RCX_CAP_SCALE=$(RCX_CAP_slow) RCX_RES_SCALE=$(RCX_RES_slow) RCX_OUTPUT=$@ \
	  openroad -exit -no_init -no_splash -threads $(THREADS) flow/extract_corner.tcl > $(LOGS)/extract_route_slow.log 2>&1 \
	  || (tail -3 $(LOGS)/extract_route_slow.log; rm -f $@; exit 1)

# nets that the slow extraction leaves in pieces, which the ECO routes again
$(REPORTS)/route_opens.txt: $(BUILD)/5_2_route_slow.spef flow/spef_opens.py | $(REPORTS)
	python3 flow/spef_opens.py --spef $< --list $@

$(BUILD)/5_3_eco.odb: $(BUILD)/5_2_route.odb $(BUILD)/5_2_route_slow.spef $(REPORTS)/route_opens.txt flow/timing_eco.tcl
	ROUTE_OPENS=$(REPORTS)/route_opens.txt $(call layout,5_3_eco,flow/timing_eco.tcl)

$(BUILD)/5_3_eco.v $(BUILD)/5_3_eco.spef: $(BUILD)/5_3_eco.odb ;

# filler cells, final database, DEF, netlist and parasitics
finish: $(BUILD)/6_final.odb
$(BUILD)/6_final.odb: $(BUILD)/$(ROUTED_STAGE).odb flow/finish.tcl
	$(call layout,6_final,flow/finish.tcl)

$(BUILD)/6_final.v $(BUILD)/6_final.def $(BUILD)/6_final.spef: $(BUILD)/6_final.odb ;

# hand-off views
HANDOFF := $(BUILD)/handoff
PYTHON_EXE ?= python3
VIEW_MODES := func shift

# The models and the SPEF come from the flow's one nominal extraction, or with
# VIEW_EXTRACTION=corners from an extraction at each of sign-off's RC corners. A corner build hands
# off one SPEF for each corner and no nominal one, so that no model is read with another corner's
# parasitics.
VIEW_EXTRACTION ?= nominal
ifeq ($(VIEW_EXTRACTION),corners)
VIEW_SPEF_OF := $(HANDOFF)/$(DESIGN)_%.spef
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef)
else ifeq ($(VIEW_EXTRACTION),nominal)
VIEW_SPEF_OF :=
VIEW_SPEFS := $(HANDOFF)/$(DESIGN).spef
else
$(error VIEW_EXTRACTION is nominal or corners, not $(VIEW_EXTRACTION))
endif
view_spef = $(if $(VIEW_SPEF_OF),$(HANDOFF)/$(DESIGN)_$(1).spef,$(HANDOFF)/$(DESIGN).spef)

views: gds lef liberty $(HANDOFF)/$(DESIGN).v $(VIEW_SPEFS) $(foreach mode,$(VIEW_MODES),$(HANDOFF)/$(DESIGN)_$(mode).sdc)

$(HANDOFF):
	mkdir -p $@

gds: $(HANDOFF)/$(DESIGN).gds
$(HANDOFF)/$(DESIGN).gds: $(BUILD)/6_final.odb flow/merge_gds.py | $(HANDOFF) $(LOGS)
	$(PYTHON_EXE) flow/merge_gds.py --def $(BUILD)/6_final.def --map $(GDS_LAYER_MAP) --top $(DESIGN) --out $@ \
	  $(foreach lef,$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS),--lef $(lef)) $(foreach gds,$(GDS_FILES),--gds $(gds)) \
	  > $(LOGS)/merge_gds.log 2>&1 || (tail -5 $(LOGS)/merge_gds.log; rm -f $@; exit 1)
	tail -1 $(LOGS)/merge_gds.log

# The writers' first line names the layout tool and its build, so the views' own line takes its
# place and the file is the same in every build of one database.
lef: $(HANDOFF)/$(DESIGN).lef
$(HANDOFF)/$(DESIGN).lef: $(BUILD)/6_final.odb flow/abstract.tcl | $(HANDOFF) $(LOGS)
	ABSTRACT_OUTPUT=$@ $(call layout,abstract,flow/abstract.tcl)
	sed -i -e '1i # generated by make views from the routed database' -e '1{/generated-by/d}' $@

# one timing model for each corner, each in a session of its own, from the functional constraints
# without the input drivers; the same session measures the clock arrival that the port budgets
# count from, with the drivers
liberty: $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib)
VIEW_LIBS_slow := $(LIB_SLOW) $(MACRO_LIBS_SLOW)
VIEW_LIBS_typ := $(LIB_TYP) $(MACRO_LIBS_TYP)
VIEW_LIBS_fast := $(LIB_FAST) $(MACRO_LIBS_FAST)
$(MACRO_VIEWS)/model.sdc: $(SDC_FUNC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
$(MACRO_VIEWS)/drivers.sdc: $(SDC_FUNC)
	mkdir -p $(@D)
	grep '^set_driving_cell' $< > $@
$(HANDOFF)/$(DESIGN)_%.lib: $(BUILD)/6_final.odb $(MACRO_VIEWS)/model.sdc $(MACRO_VIEWS)/drivers.sdc \
  $(MACRO_LIBS_SLOW) $(MACRO_LIBS_TYP) $(MACRO_LIBS_FAST) $(VIEW_SPEF_OF) flow/views.tcl | $(HANDOFF) $(LOGS) $(REPORTS)
	VIEW_CORNER=$* VIEW_LIB="$(firstword $(VIEW_LIBS_$*))" VIEW_MACRO_LIBS="$(wordlist 2,99,$(VIEW_LIBS_$*))" \
	  VIEW_SDC=$(MACRO_VIEWS)/model.sdc VIEW_DRIVERS=$(MACRO_VIEWS)/drivers.sdc VIEW_OUTPUT=$@ \
	  $(if $(VIEW_SPEF_OF),VIEW_SPEF=$(call view_spef,$*)) \
	  VIEW_CLOCKS=$(REPORTS)/handoff_clocks_$*.txt $(call layout,views_$*,flow/views.tcl)
	sed -i -e '1i /* generated by make views from the routed database */' -e '1{/generated-by/d}' $@

$(HANDOFF)/$(DESIGN).v: $(BUILD)/6_final.odb | $(HANDOFF)
	cp $(BUILD)/6_final.v $@
$(HANDOFF)/$(DESIGN).spef: $(BUILD)/6_final.odb | $(HANDOFF)
	cp $(BUILD)/6_final.spef $@

# Each of sign-off's RC corners is extracted as sign-off extracts it, by OpenROAD from the final
# DEF, because the layout tool's own extraction gives port slacks up to 21 ps apart from sign-off's
# at the slow corner.
$(HANDOFF)/$(DESIGN)_%.spef: $(BUILD)/6_final.odb flow/extract_corner.tcl flow/config.mk | $(HANDOFF) $(LOGS)
	RCX_CUT_RESISTANCE="$(RCX_CUT_RESISTANCE)" RCX_CAP_SCALE=$(RCX_CAP_$*) RCX_RES_SCALE=$(RCX_RES_$*) RCX_OUTPUT=$@ \
	  openroad -exit -no_init -no_splash -threads $(THREADS) flow/extract_corner.tcl > $(LOGS)/extract_$*.log 2>&1 \
	  || (tail -3 $(LOGS)/extract_$*.log; rm -f $@; exit 1)

# constraints of each mode with the port budgets resolved against the mean clock arrival of every
# corner, so that they serve the models as well as the netlist
MODE_SDC_func := $(SDC_FUNC)
MODE_SDC_shift := $(SDC_SHIFT)
$(HANDOFF)/$(DESIGN)_%.sdc: $(MODE_SDC_func) $(MODE_SDC_shift) $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib) \
  flow/handoff_sdc.tcl | $(HANDOFF)
	tclsh flow/handoff_sdc.tcl $(MODE_SDC_$*) $@ $(foreach corner,$(VIEW_CORNERS),$(REPORTS)/handoff_clocks_$(corner).txt)

.PHONY: release-views read-views

# the abstract and the timing models, committed as views/
release-views: lef liberty
	mkdir -p views
	cp $(HANDOFF)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib) views/

# The views read back as chip integration reads them: the LEF in an empty top, and each model under
# the hand-off constraints against flat timing of the netlist and SPEF, once with the mode's own
# constraints and once with the hand-off ones. Stems are MODE_CORNER.
READ_WORK := $(BUILD)/read_views
read_mode = $(word 1,$(subst _, ,$(1)))
read_corner = $(word 2,$(subst _, ,$(1)))
READ_STEMS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
read-views: $(READ_WORK)/lef.txt $(foreach stem,$(READ_STEMS),$(READ_WORK)/flat_own_$(stem).txt $(READ_WORK)/flat_handoff_$(stem).txt \
  $(READ_WORK)/model_$(stem).txt)
	@cat $(READ_WORK)/lef.txt
	@for report in $(filter $(READ_WORK)/model_%,$^); do echo "== $$report"; grep -v '^[a-z_]*\(\[[0-9]*\]\)\? \+\(input\|output\) ' $$report; done

$(READ_WORK):
	mkdir -p $@

$(READ_WORK)/lef.txt: $(HANDOFF)/$(DESIGN).lef $(BUILD)/6_final.odb flow/read_views.tcl | $(READ_WORK)
	READ_REPORT=$@ openroad -exit -no_init -no_splash -threads $(THREADS) flow/read_views.tcl > $(READ_WORK)/lef.log 2>&1 \
	  || (tail -3 $(READ_WORK)/lef.log; exit 1)

$(READ_WORK)/flat_own_%.txt: $(HANDOFF)/$(DESIGN).v $(VIEW_SPEFS) $(SDC_FUNC) $(SDC_SHIFT) flow/read_flat.tcl | $(READ_WORK)
	READ_CORNER=$(call read_corner,$*) READ_LIB="$(firstword $(VIEW_LIBS_$(call read_corner,$*)))" READ_SPEF=$(call view_spef,$(call read_corner,$*)) \
	  READ_MACRO_LIBS="$(wordlist 2,99,$(VIEW_LIBS_$(call read_corner,$*)))" READ_SDC=$(MODE_SDC_$(call read_mode,$*)) \
	  READ_REPORT=$@ sta -no_init -exit flow/read_flat.tcl > $(READ_WORK)/flat_own_$*.log 2>&1 || (tail -5 $(READ_WORK)/flat_own_$*.log; exit 1)

$(READ_WORK)/flat_handoff_%.txt: $(HANDOFF)/$(DESIGN).v $(VIEW_SPEFS) $(foreach mode,$(VIEW_MODES),$(HANDOFF)/$(DESIGN)_$(mode).sdc) \
  flow/read_flat.tcl | $(READ_WORK)
	READ_CORNER=$(call read_corner,$*) READ_LIB="$(firstword $(VIEW_LIBS_$(call read_corner,$*)))" READ_SPEF=$(call view_spef,$(call read_corner,$*)) \
	  READ_MACRO_LIBS="$(wordlist 2,99,$(VIEW_LIBS_$(call read_corner,$*)))" READ_SDC=$(HANDOFF)/$(DESIGN)_$(call read_mode,$*).sdc \
	  READ_REPORT=$@ sta -no_init -exit flow/read_flat.tcl > $(READ_WORK)/flat_handoff_$*.log 2>&1 || (tail -5 $(READ_WORK)/flat_handoff_$*.log; exit 1)

$(READ_WORK)/model_%.txt: $(HANDOFF)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib) $(foreach mode,$(VIEW_MODES),$(HANDOFF)/$(DESIGN)_$(mode).sdc) \
  $(READ_WORK)/flat_own_%.txt $(READ_WORK)/flat_handoff_%.txt flow/read_views.tcl
	READ_CORNER=$(call read_corner,$*) READ_LIB="$(firstword $(VIEW_LIBS_$(call read_corner,$*)))" \
	  READ_SDC=$(HANDOFF)/$(DESIGN)_$(call read_mode,$*).sdc READ_WORK=$(READ_WORK) \
	  READ_FLAT="$(READ_WORK)/flat_own_$*.txt $(READ_WORK)/flat_handoff_$*.txt" READ_REPORT=$@ \
	  openroad -exit -no_init -no_splash -threads $(THREADS) flow/read_views.tcl > $(READ_WORK)/model_$*.log 2>&1 \
	  || (tail -3 $(READ_WORK)/model_$*.log; exit 1)

# Each model against sign-off's timing of the same layout, port by port in every mode and corner:
# flat timing of sign-off's netlist with the SPEF of each of its RC corners under the mode's own
# constraints, which must give sign-off's own slack at every output. SIGNOFF_OUT is the out folder
# of a sign-off run with its slack check. The model's slack may exceed sign-off's by
# SIGNOFF_BOUND_PS at most.
.PHONY: read-signoff
SIGNOFF_OUT ?=
SIGNOFF_BOUND_PS := 15
SIGNOFF_UNJUDGED ?= vrst_n vtg_line_start
ifneq ($(filter read-signoff,$(MAKECMDGOALS)),)
ifeq ($(wildcard $(SIGNOFF_OUT)/timing),)
$(error read-signoff: SIGNOFF_OUT='$(SIGNOFF_OUT)' is no sign-off out folder with timing)
endif
endif
SIGNOFF_WORK := $(BUILD)/read_signoff/$(notdir $(abspath $(SIGNOFF_OUT)))
signoff_corner = $(patsubst sg13g2_stdcell_%.lib,%,$(notdir $(firstword $(VIEW_LIBS_$(1)))))
SIGNOFF_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(SIGNOFF_OUT)/parasitics/$(call signoff_corner,$(corner)).spef)

read-signoff: $(foreach stem,$(READ_STEMS),$(SIGNOFF_WORK)/flat_$(stem).txt $(SIGNOFF_WORK)/model_$(stem).txt) flow/read_signoff.tcl
	SIGNOFF_UNJUDGED="$(SIGNOFF_UNJUDGED)" tclsh flow/read_signoff.tcl $(SIGNOFF_BOUND_PS) $(SIGNOFF_OUT) $(SIGNOFF_WORK) $(HANDOFF) \
	  $(foreach stem,$(READ_STEMS),$(subst _,:,$(stem)):$(call signoff_corner,$(call read_corner,$(stem)))) \
	  > $(SIGNOFF_WORK)/summary.txt; status=$$?; cat $(SIGNOFF_WORK)/summary.txt; exit $$status

$(SIGNOFF_WORK)/flat_%.txt: $(SIGNOFF_OUT)/layout/final.v $(SIGNOFF_SPEFS) $(SDC_FUNC) $(SDC_SHIFT) \
  $(MACRO_LIBS_SLOW) $(MACRO_LIBS_TYP) $(MACRO_LIBS_FAST) flow/read_flat.tcl
	mkdir -p $(@D)
	READ_CORNER=$(call read_corner,$*) READ_LIB="$(firstword $(VIEW_LIBS_$(call read_corner,$*)))" \
	  READ_MACRO_LIBS="$(wordlist 2,99,$(VIEW_LIBS_$(call read_corner,$*)))" READ_SDC=$(MODE_SDC_$(call read_mode,$*)) \
	  READ_NETLIST=$(SIGNOFF_OUT)/layout/final.v READ_SPEF=$(SIGNOFF_OUT)/parasitics/$(call signoff_corner,$(call read_corner,$*)).spef \
	  READ_REPORT=$@ sta -no_init -exit flow/read_flat.tcl > $(@D)/flat_$*.log 2>&1 || (tail -5 $(@D)/flat_$*.log; exit 1)

$(SIGNOFF_WORK)/model_%.txt: $(HANDOFF)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(HANDOFF)/$(DESIGN)_$(mode).sdc) $(SIGNOFF_WORK)/flat_%.txt flow/read_views.tcl
	READ_CORNER=$(call read_corner,$*) READ_LIB="$(firstword $(VIEW_LIBS_$(call read_corner,$*)))" \
	  READ_SDC=$(HANDOFF)/$(DESIGN)_$(call read_mode,$*).sdc READ_WORK=$(@D) READ_FLAT=$(SIGNOFF_WORK)/flat_$*.txt READ_REPORT=$@ \
	  openroad -exit -no_init -no_splash -threads $(THREADS) flow/read_views.tcl > $(@D)/model_$*.log 2>&1 \
	  || (tail -3 $(@D)/model_$*.log; exit 1)

# timing of each mode on the routed database, in sessions of their own
$(REPORTS)/route_func_timing.txt: MODE_SDC = $(SDC_FUNC)
$(REPORTS)/route_shift_timing.txt: MODE_SDC = $(SDC_SHIFT)
$(REPORTS)/route_%_timing.txt: $(BUILD)/$(ROUTED_STAGE).odb flow/mode_timing.tcl
	MODE=$* MODE_DB=$(BUILD)/$(ROUTED_STAGE).odb MODE_SPEF=$(BUILD)/$(ROUTED_STAGE).spef MODE_SDC=$(MODE_SDC) \
	  MODE_REPORT=$@ $(call layout,route_$*,flow/mode_timing.tcl)

# placement through detailed routing, then the router, net and slack checks and equivalence
ci-route: $(BUILD)/$(ROUTED_STAGE).odb $(REPORTS)/route_func_timing.txt $(REPORTS)/route_shift_timing.txt
	tclsh flow/check_route.tcl $(CONFIGURATION) $(REPORTS) signoff/pending
	$(MAKE) equivalence EQ_NETLIST=$(BUILD)/$(ROUTED_STAGE).v

# pictures of the routed layout and of the global route's use of the tracks
route-picture: $(REPORTS)/route.png
$(REPORTS)/route.png: $(BUILD)/6_final.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/6_final.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash flow/picture.tcl > $(LOGS)/route_picture.log 2>&1 || (tail -5 $(LOGS)/route_picture.log; exit 1)

congestion-picture: $(REPORTS)/congestion.png
$(REPORTS)/congestion.png: $(BUILD)/5_1_grt.odb flow/congestion_map.py
	$(PYTHON_EXE) flow/congestion_map.py --def $(BUILD)/5_1_grt.def --guides $(BUILD)/5_1_grt.guide \
	  $(foreach lef,$(MACRO_LEFS),--lef $(lef)) $(foreach pitch,$(TRACK_PITCHES),--pitch $(pitch)) \
	  $(foreach share,$(GRT_ADJUSTMENTS),--reserve $(share)) --out $@

# layout picture from the placed DEF
picture: $(REPORTS)/place.png
$(REPORTS)/place.png: $(BUILD)/3_3_place.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/3_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash flow/picture.tcl > $(LOGS)/picture.log 2>&1 || (tail -5 $(LOGS)/picture.log; exit 1)

# floorplan and scan targets on the placed DEF
CHECK_DEF ?= $(BUILD)/3_place.def
check: $(BUILD)/3_3_place.odb
	$(MAKE) check-def

# the same on the DEF as it stands, where file dates in a copy would make the layout look stale; a
# release that adds spare cells names its spare map in SPARE_MAP
CHECK_LOGS ?= $(LOGS)
check-def:
	mkdir -p $(CHECK_LOGS)
	CHECK_DEF=$(CHECK_DEF) openroad -exit -no_init -no_splash flow/check_floorplan.tcl 2>&1 | tee $(CHECK_LOGS)/check_floorplan.log | grep -v '^\[INFO'
	grep -q '^floorplan check: pass' $(CHECK_LOGS)/check_floorplan.log

# constraints and taps on the placed DEF
early: $(BUILD)/3_3_place.odb
	signoff run signoff/$(CONFIGURATION).toml --early $(BUILD)/3_place.def -j $(THREADS) --out $(BUILD)/signoff_early > $(LOGS)/early.log 2>&1; \
	  status=$$?; tail -25 $(LOGS)/early.log; exit $$status

# synthesis through placement, then the checks
ci-flow: place
	@! grep -HE 'SDC-002.*\.sdc:[0-9]+' $(LOGS)/synth.log
	@! grep -HE 'WARNING STA-[0-9]+.*(not found|does nothing)' $(LOGS)/[23]_*.log
	@test ! -s $(REPORTS)/place_unconstrained.txt || (cat $(REPORTS)/place_unconstrained.txt; exit 1)
	$(MAKE) check
	$(MAKE) early

# continuous integration: the bench with mutants and coverage, the flow through detailed routing with its
# checks and equivalence, the four-state reset check and the scan shift through every chain
ci: | $(LOGS)
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff_ci > $(LOGS)/signoff_ci.log 2>&1; \
	  status=$$?; tail -12 $(LOGS)/signoff_ci.log; exit $$status
	$(MAKE) ci-flow
	$(MAKE) ci-route
	$(MAKE) xcheck
	$(MAKE) scancheck SCAN_NETLIST=$(BUILD)/5_2_route.v
	$(MAKE) eco-ci
	$(MAKE) tapeout-ci
	$(MAKE) revision-ci
	$(MAKE) grade-ci

# the ECO in CI: its bench through the sign-off command, its stages through detailed routing with the
# router, net and slack checks and equivalence, and the scan shift on its routed netlist
.PHONY: eco-ci
eco-ci: eco-src | $(LOGS)
	signoff run signoff/$(DESIGN)_eco.toml --only design,bench -j $(THREADS) --out $(ECO_BUILD)/signoff_ci > $(LOGS)/signoff_eco_ci.log 2>&1; \
	  status=$$?; tail -6 $(LOGS)/signoff_eco_ci.log; exit $$status
	$(MAKE) eco-ci-route
	$(MAKE) scancheck SCAN_NETLIST=$(ECO_BUILD)/5_2_route.v SCAN_CHAIN_MAP=$(ECO_REPORTS)/scan_chains.txt SCANCHECK=$(ECO_BUILD)/scancheck

# Every stage of 1.0, of the 1.1 ECO, of the 1.2 stage, of the 1.3 revision and of the 180 MHz
# grade from empty build folders to GDS and the hand-off views. A full sign-off run takes about an
# hour, so make signoff signs off 1.3 and then 2.0 in full (the only runs that take SIGNOFF_FLAGS,
# such as --record), reads each one's views back against its run, runs the project's own checks on
# every release and, for 1.0, 1.1 and 1.2, the sign-off checks that prove their views and faults
# unchanged, each in an out folder of its own. It fails at the end if either full run failed.
# make signoff-all signs off every release in full, one run at a time (SIGNOFF_JOBS), since two side
# by side took 46.6 GB of the machine's 48 while both checked their rule decks.
SIGNOFF_FLAGS ?=
SIGNOFF_THREADS ?= $(THREADS)
SIGNOFF_JOBS ?= 1
SIGNOFF_PARTIAL := rebuilt,faults
SIGNOFF_RELEASES = $(DESIGN):$(BUILD) $(DESIGN)_eco:$(ECO_BUILD) $(DESIGN)_1_2:$(TAPEOUT_BUILD)
SIGNOFF_RUNS = $(DESIGN)_1_3:$(REVISION_BUILD) $(GRADE):$(GRADE_BUILD) $(SIGNOFF_RELEASES)
.PHONY: signoff-build signoff-checks signoff-all
signoff-build:
	rm -rf $(BUILD) $(ECO_BUILD) $(TAPEOUT_BUILD) $(REVISION_BUILD) $(GRADE_BUILD)
	$(MAKE) finish views
	$(MAKE) eco-finish eco-views
	$(MAKE) tapeout-finish tapeout-views
	$(MAKE) revision-synth
	$(MAKE) revision-finish revision-views
	$(MAKE) grade-views

signoff-checks:
	$(MAKE) check
	$(MAKE) xcheck
	$(MAKE) scancheck
	$(MAKE) eco-checks
	$(MAKE) tapeout-checks
	$(MAKE) revision-checks
	$(MAKE) revision-masks
	$(MAKE) grade-checks

signoff: signoff-build
	signoff run signoff/$(DESIGN)_1_3.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > $(REVISION_BUILD)/signoff.log 2>&1; \
	  echo $$? > $(REVISION_BUILD)/signoff.status; tail -40 $(REVISION_BUILD)/signoff.log
	$(MAKE) revision-read-signoff
	signoff run signoff/$(GRADE).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > $(GRADE_BUILD)/signoff.log 2>&1; \
	  echo $$? > $(GRADE_BUILD)/signoff.status; tail -40 $(GRADE_BUILD)/signoff.log
	$(MAKE) grade-read-signoff
	$(MAKE) signoff-checks
	status=0; for run in $(SIGNOFF_RELEASES); do \
	  name=$${run%%:*}; folder=$${run#*:}; \
	  signoff run signoff/$$name.toml --only $(SIGNOFF_PARTIAL) -j $(SIGNOFF_THREADS) --out build/signoff_partial/$$name \
	    > $$folder/signoff_partial.log 2>&1 || status=1; tail -12 $$folder/signoff_partial.log; \
	done; exit $$status
	test "$$(cat $(REVISION_BUILD)/signoff.status)" = 0 && test "$$(cat $(GRADE_BUILD)/signoff.status)" = 0

# the same without the full run of 1.3: every release built, the grade signed off in full and read
# back, the project's checks on every release and the partial runs of 1.0 to 1.2
.PHONY: signoff-grade
signoff-grade: signoff-build
	signoff run signoff/$(GRADE).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > $(GRADE_BUILD)/signoff.log 2>&1; \
	  echo $$? > $(GRADE_BUILD)/signoff.status; tail -40 $(GRADE_BUILD)/signoff.log
	$(MAKE) grade-read-signoff
	$(MAKE) signoff-checks
	status=0; for run in $(SIGNOFF_RELEASES); do \
	  name=$${run%%:*}; folder=$${run#*:}; \
	  signoff run signoff/$$name.toml --only $(SIGNOFF_PARTIAL) -j $(SIGNOFF_THREADS) --out build/signoff_partial/$$name \
	    > $$folder/signoff_partial.log 2>&1 || status=1; tail -12 $$folder/signoff_partial.log; \
	done; exit $$status
	test "$$(cat $(GRADE_BUILD)/signoff.status)" = 0

signoff-all: signoff-build
	printf '%s\n' $(SIGNOFF_RUNS) | xargs -P $(SIGNOFF_JOBS) -I RUN sh -c 'name=$${1%%:*}; folder=$${1#*:}; \
	  signoff run signoff/$$name.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > $$folder/signoff.log 2>&1; \
	  echo $$? > $$folder/signoff.status' sh RUN
	status=0; for run in $(SIGNOFF_RUNS); do \
	  folder=$${run#*:}; tail -40 $$folder/signoff.log; test "$$(cat $$folder/signoff.status)" = 0 || status=1; \
	done; exit $$status
	$(MAKE) revision-read-signoff
	$(MAKE) grade-read-signoff
	$(MAKE) tapeout-read-signoff
	$(MAKE) signoff-checks

# a script of one's own in a layout session with the flow's settings (make run SCRIPT=file.tcl)
run: | $(LOGS) $(REPORTS)
	$(call layout,run,$(SCRIPT))

clean:
	rm -rf $(BUILD)

# Release 1.1 as an ECO on the routed 1.0 database. The patches in eco/ apply to a copy of the
# sources in the ECO's build folder, which the ECO's synthesis, bench and checks read.
ECO_BUILD    := build/$(DESIGN)_eco
ECO_SRC      := $(ECO_BUILD)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_COPIED   := rtl tb model tests/cases design.json
ECO_RTL      := $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

.PHONY: eco-src eco-synth
eco-src: $(ECO_SRC)/applied
$(ECO_SRC)/applied: $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model design.json $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(ECO_RTL): $(ECO_SRC)/applied ;

# the sub-make builds the ECO's netlist by the 1.0 synthesis rule
eco-synth: $(ECO_BUILD)/synth.v
ifneq ($(BUILD),$(ECO_BUILD))
$(ECO_BUILD)/synth.v: $(ECO_SRC)/applied
	$(MAKE) synth BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)"

# The ECO's stages run on the routed 1.0 database before fill, each in a session with the ECO's
# build folder as BUILD, and end in the 1.0 fill stage.
ECO_LOGS     := $(ECO_BUILD)/logs
ECO_REPORTS  := $(ECO_BUILD)/reports
ECO_STAGE     = BUILD=$(ECO_BUILD) REPORTS=$(ECO_REPORTS) ECO_BUILD=$(ECO_BUILD) ECO_REPORTS=$(ECO_REPORTS)
.PHONY: eco-patch eco-route eco-finish

$(ECO_BUILD)/start.def: LOGS := $(ECO_LOGS)
$(ECO_BUILD)/start.def: $(BUILD)/5_2_route.odb flow/eco_start.tcl
	mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	$(ECO_STAGE) ECO_START=$(BUILD)/5_2_route.odb $(call layout,eco_start,flow/eco_start.tcl)

$(ECO_BUILD)/eco/patch.tcl: $(ECO_BUILD)/synth.v $(ECO_BUILD)/start.def flow/eco_cones.py eco/registers.txt
	mkdir -p $(@D)
	python3 flow/eco_cones.py --old $(BUILD)/5_2_route.v --new $(ECO_BUILD)/synth.v --def $(ECO_BUILD)/start.def \
	  $(foreach lef,$(SC_LEF) $(MACRO_LEFS),--lef $(lef)) --liberty $(LIB_SLOW) --registers eco/registers.txt --scan-map "$(SCAN_MAP)" \
	  --out $@ --summary $(ECO_REPORTS)/eco_cones.txt

eco-patch: $(ECO_BUILD)/eco_5_grt.odb
$(ECO_BUILD)/eco_5_grt.odb: LOGS := $(ECO_LOGS)
$(ECO_BUILD)/eco_5_grt.odb: $(ECO_BUILD)/eco/patch.tcl $(BUILD)/5_2_route.odb flow/eco_patch.tcl
	$(ECO_STAGE) ECO_START=$(BUILD)/5_2_route.odb ECO_BASE_REPORTS=$(REPORTS) ECO_PATCH=$< $(call layout,eco_patch,flow/eco_patch.tcl)

eco-route: $(ECO_BUILD)/5_2_route.odb
$(ECO_BUILD)/5_2_route.odb: LOGS := $(ECO_LOGS)
$(ECO_BUILD)/5_2_route.odb: $(ECO_BUILD)/eco_5_grt.odb flow/eco_route.tcl
	$(ECO_STAGE) $(call layout,eco_route,flow/eco_route.tcl)

eco-finish: $(ECO_BUILD)/6_final.odb
$(ECO_BUILD)/6_final.odb: LOGS := $(ECO_LOGS)
$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/5_2_route.odb flow/finish.tcl
	$(ECO_STAGE) $(call layout,6_final,flow/finish.tcl)

$(ECO_BUILD)/5_2_route.v $(ECO_BUILD)/5_2_route.spef: $(ECO_BUILD)/5_2_route.odb ;
$(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.spef: $(ECO_BUILD)/6_final.odb ;

# the frozen table of the ECO's sign-off, from what the ECO stage added to the tree and swept
.PHONY: eco-frozen
eco-frozen: $(ECO_BUILD)/eco_5_grt.odb flow/eco_frozen.py
	python3 flow/eco_frozen.py --patch $(ECO_BUILD)/eco/patch.tcl --swept $(ECO_REPORTS)/eco_swept.txt \
	  --start $(ECO_BUILD)/start.def --out signoff/$(DESIGN)_eco.frozen.toml

# the ECO's hand-off views, by the 1.0 rules on the ECO's final database
.PHONY: eco-views eco-release-views eco-ci-route eco-checks
eco-views: $(ECO_BUILD)/6_final.odb
	$(MAKE) views BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/6_final.odb

eco-release-views: eco-views
	mkdir -p views/1.1
	cp $(ECO_BUILD)/handoff/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(ECO_BUILD)/handoff/$(DESIGN)_$(corner).lib) views/1.1/

# each mode's timing on the ECO's routed database, as for 1.0
$(ECO_REPORTS)/route_func_timing.txt: MODE_SDC = $(SDC_FUNC)
$(ECO_REPORTS)/route_shift_timing.txt: MODE_SDC = $(SDC_SHIFT)
$(ECO_REPORTS)/route_%_timing.txt: LOGS := $(ECO_LOGS)
$(ECO_REPORTS)/route_%_timing.txt: $(ECO_BUILD)/5_2_route.odb flow/mode_timing.tcl
	MODE=$* MODE_DB=$(ECO_BUILD)/5_2_route.odb MODE_SPEF=$(ECO_BUILD)/5_2_route.spef MODE_SDC=$(MODE_SDC) \
	  MODE_REPORT=$@ $(call layout,route_$*,flow/mode_timing.tcl)

# the ECO through detailed routing, then the router, net and slack checks and equivalence with the
# patched RTL
eco-ci-route: $(ECO_BUILD)/5_2_route.odb $(ECO_REPORTS)/route_func_timing.txt $(ECO_REPORTS)/route_shift_timing.txt
	tclsh flow/check_route.tcl $(DESIGN)_eco $(ECO_REPORTS) signoff/pending
	$(MAKE) equivalence EQ_BUILD=$(ECO_BUILD) EQ_RTL="$(ECO_RTL)" EQ_NETLIST=$(ECO_BUILD)/5_2_route.v

# the project's own checks on the ECO: floorplan and chains, four-state reset, scan shift
eco-checks: $(ECO_BUILD)/6_final.odb
	$(MAKE) check-def CHECK_DEF=$(ECO_BUILD)/6_final.def SCAN_CHAIN_MAP=$(ECO_REPORTS)/scan_chains.txt CHECK_LOGS=$(ECO_LOGS)
	$(MAKE) xcheck RTL_FILES="$(ECO_RTL)" XCHECK=$(ECO_BUILD)/xcheck
	$(MAKE) scancheck SCAN_NETLIST=$(ECO_BUILD)/6_final.v SCAN_CHAIN_MAP=$(ECO_REPORTS)/scan_chains.txt SCANCHECK=$(ECO_BUILD)/scancheck
endif

# Release 1.2 as a stage on the routed 1.1 database before fill: the 1.1 bank bits' clock repaired
# and spare cells placed, then incremental routing and the 1.0 fill stage.
TAPEOUT_BUILD   := build/$(DESIGN)_1_2
TAPEOUT_LOGS    := $(TAPEOUT_BUILD)/logs
TAPEOUT_REPORTS := $(TAPEOUT_BUILD)/reports
TAPEOUT_STAGE    = BUILD=$(TAPEOUT_BUILD) REPORTS=$(TAPEOUT_REPORTS) TAPEOUT_BUILD=$(TAPEOUT_BUILD) \
  TAPEOUT_REPORTS=$(TAPEOUT_REPORTS) TAPEOUT_START=$(ECO_BUILD)/5_2_route.odb TAPEOUT_ECO_CELLS=$(ECO_BUILD)/reports/eco_cells.txt
export SPARE_PITCH SPARE_CLEARANCE CLOCK_INPUT_BUFFER CLOCK_INPUT_BUFFERED
.PHONY: tapeout-trial tapeout-patch tapeout-route tapeout-finish

$(TAPEOUT_LOGS) $(TAPEOUT_REPORTS):
	mkdir -p $@

# the 1.1 database before fill, as the frozen check of 1.2 reads it
$(TAPEOUT_BUILD)/start.def: LOGS := $(TAPEOUT_LOGS)
$(TAPEOUT_BUILD)/start.def: $(ECO_BUILD)/5_2_route.odb flow/eco_start.tcl | $(TAPEOUT_LOGS) $(TAPEOUT_REPORTS)
	ECO_BUILD=$(TAPEOUT_BUILD) ECO_START=$(ECO_BUILD)/5_2_route.odb $(call layout,tapeout_start,flow/eco_start.tcl)

# the stage to placement alone, for its figures
tapeout-trial: LOGS := $(TAPEOUT_LOGS)
tapeout-trial: $(ECO_BUILD)/5_2_route.odb flow/tapeout_patch.tcl flow/spare_cells.tcl | $(TAPEOUT_LOGS) $(TAPEOUT_REPORTS)
	$(TAPEOUT_STAGE) TAPEOUT_TRIAL=1 $(call layout,tapeout_trial,flow/tapeout_patch.tcl)
	cat $(TAPEOUT_REPORTS)/tapeout_place.txt $(TAPEOUT_REPORTS)/tapeout_clock.txt $(TAPEOUT_REPORTS)/tapeout_place_bank_bits.txt

tapeout-patch: $(TAPEOUT_BUILD)/tapeout_2_grt.odb
$(TAPEOUT_BUILD)/tapeout_2_grt.odb: LOGS := $(TAPEOUT_LOGS)
$(TAPEOUT_BUILD)/tapeout_2_grt.odb: $(ECO_BUILD)/5_2_route.odb flow/tapeout_patch.tcl flow/spare_cells.tcl | $(TAPEOUT_LOGS) $(TAPEOUT_REPORTS)
	$(TAPEOUT_STAGE) $(call layout,tapeout_patch,flow/tapeout_patch.tcl)

tapeout-route: $(TAPEOUT_BUILD)/5_2_route.odb
$(TAPEOUT_BUILD)/5_2_route.odb: LOGS := $(TAPEOUT_LOGS)
$(TAPEOUT_BUILD)/5_2_route.odb: $(TAPEOUT_BUILD)/tapeout_2_grt.odb flow/tapeout_route.tcl
	$(TAPEOUT_STAGE) $(call layout,tapeout_route,flow/tapeout_route.tcl)

tapeout-finish: $(TAPEOUT_BUILD)/6_final.odb $(TAPEOUT_BUILD)/start.def
$(TAPEOUT_BUILD)/6_final.odb: LOGS := $(TAPEOUT_LOGS)
$(TAPEOUT_BUILD)/6_final.odb: $(TAPEOUT_BUILD)/5_2_route.odb flow/finish.tcl
	$(TAPEOUT_STAGE) $(call layout,6_final,flow/finish.tcl)
	cp $(ECO_REPORTS)/scan_chains.txt $(TAPEOUT_REPORTS)/scan_chains.txt

$(TAPEOUT_BUILD)/5_2_route.v $(TAPEOUT_BUILD)/5_2_route.spef: $(TAPEOUT_BUILD)/5_2_route.odb ;
$(TAPEOUT_BUILD)/6_final.v $(TAPEOUT_BUILD)/6_final.def $(TAPEOUT_BUILD)/6_final.spef: $(TAPEOUT_BUILD)/6_final.odb ;

# each mode's timing on the routed 1.2 database, as for 1.0
$(TAPEOUT_REPORTS)/route_func_timing.txt: MODE_SDC = $(SDC_FUNC)
$(TAPEOUT_REPORTS)/route_shift_timing.txt: MODE_SDC = $(SDC_SHIFT)
$(TAPEOUT_REPORTS)/route_%_timing.txt: LOGS := $(TAPEOUT_LOGS)
$(TAPEOUT_REPORTS)/route_%_timing.txt: $(TAPEOUT_BUILD)/5_2_route.odb flow/mode_timing.tcl
	MODE=$* MODE_DB=$(TAPEOUT_BUILD)/5_2_route.odb MODE_SPEF=$(TAPEOUT_BUILD)/5_2_route.spef MODE_SDC=$(MODE_SDC) \
	  MODE_REPORT=$@ $(call layout,route_$*,flow/mode_timing.tcl)

# the project's own checks on 1.2: floorplan, chains and spares, four-state reset, scan shift
.PHONY: tapeout-check-def tapeout-checks tapeout-ci tapeout-ci-route
TAPEOUT_CHECK = CHECK_DEF=$(TAPEOUT_BUILD)/6_final.def SPARE_MAP=$(TAPEOUT_REPORTS)/spare_map.txt \
  SCAN_CHAIN_MAP=$(TAPEOUT_REPORTS)/scan_chains.txt CHECK_LOGS=$(TAPEOUT_LOGS)
tapeout-check-def:
	$(MAKE) check-def $(TAPEOUT_CHECK)

tapeout-checks: $(TAPEOUT_BUILD)/6_final.odb
	$(MAKE) tapeout-check-def
	$(MAKE) xcheck RTL_FILES="$(ECO_RTL)" XCHECK=$(TAPEOUT_BUILD)/xcheck
	$(MAKE) scancheck SCAN_NETLIST=$(TAPEOUT_BUILD)/6_final.v SCAN_CHAIN_MAP=$(TAPEOUT_REPORTS)/scan_chains.txt SCANCHECK=$(TAPEOUT_BUILD)/scancheck

# 1.2 through detailed routing, then the router, net and slack checks, equivalence with the patched
# RTL through the 1.1 synthesis, and the scan shift on its routed netlist
tapeout-ci-route: $(TAPEOUT_BUILD)/5_2_route.odb $(TAPEOUT_REPORTS)/route_func_timing.txt $(TAPEOUT_REPORTS)/route_shift_timing.txt
	tclsh flow/check_route.tcl $(DESIGN)_1_2 $(TAPEOUT_REPORTS) signoff/pending
	$(MAKE) equivalence EQ_BUILD=$(ECO_BUILD) EQ_WORK=$(TAPEOUT_BUILD) EQ_RTL="$(ECO_RTL)" EQ_NETLIST=$(TAPEOUT_BUILD)/5_2_route.v
	$(MAKE) scancheck SCAN_NETLIST=$(TAPEOUT_BUILD)/5_2_route.v SCAN_CHAIN_MAP=$(ECO_REPORTS)/scan_chains.txt SCANCHECK=$(TAPEOUT_BUILD)/scancheck

tapeout-ci: tapeout-ci-route
	$(MAKE) tapeout-finish
	$(MAKE) tapeout-check-def

# the 1.2 hand-off views from an extraction at each of sign-off's RC corners, with a SPEF for each
# corner, and their read-back against flat timing. 1.2's hand-off constraints rebuild as released:
# from the shared functional constraints with the reset comment that 1.2 shipped, which is true of
# its reset, where the shared comment now covers every release.
.PHONY: tapeout-views tapeout-release-views tapeout-read-views
TAPEOUT_SDC_FUNC := $(TAPEOUT_BUILD)/released_func.sdc
TAPEOUT_VIEW_SDC = MODE_SDC_func=$(TAPEOUT_SDC_FUNC)
$(TAPEOUT_SDC_FUNC): $(SDC_FUNC) flow/constraints/1.2/reset_comment.txt flow/released_comment.tcl
	mkdir -p $(@D)
	tclsh flow/released_comment.tcl $(SDC_FUNC) flow/constraints/1.2/reset_comment.txt $@

tapeout-views: $(TAPEOUT_BUILD)/6_final.odb $(TAPEOUT_SDC_FUNC)
	$(MAKE) views BUILD=$(TAPEOUT_BUILD) VIEW_EXTRACTION=corners $(TAPEOUT_VIEW_SDC) -o $(TAPEOUT_BUILD)/6_final.odb

tapeout-release-views: tapeout-views
	mkdir -p views/1.2
	cp $(TAPEOUT_BUILD)/handoff/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(TAPEOUT_BUILD)/handoff/$(DESIGN)_$(corner).lib) \
	  $(foreach mode,$(VIEW_MODES),$(TAPEOUT_BUILD)/handoff/$(DESIGN)_$(mode).sdc) views/1.2/

tapeout-read-views: tapeout-views
	$(MAKE) read-views BUILD=$(TAPEOUT_BUILD) VIEW_EXTRACTION=corners $(TAPEOUT_VIEW_SDC) -o $(TAPEOUT_BUILD)/6_final.odb

# the 1.2 models against 1.2's sign-off run, port by port in every mode and corner
.PHONY: tapeout-read-signoff
TAPEOUT_SIGNOFF_OUT ?= build/signoff/$(DESIGN)_1_2
tapeout-read-signoff: tapeout-views
	$(MAKE) read-signoff BUILD=$(TAPEOUT_BUILD) VIEW_EXTRACTION=corners $(TAPEOUT_VIEW_SDC) SIGNOFF_OUT=$(TAPEOUT_SIGNOFF_OUT) -o $(TAPEOUT_BUILD)/6_final.odb

# the spare groups over the die and macros, for the run record
.PHONY: tapeout-picture
tapeout-picture: $(TAPEOUT_REPORTS)/spares.png
$(TAPEOUT_REPORTS)/spares.png: $(TAPEOUT_BUILD)/6_final.odb flow/spare_picture.py
	python3 flow/spare_picture.py --def $(TAPEOUT_BUILD)/6_final.def $(foreach lef,$(MACRO_LEFS),--lef $(lef)) \
	  --map $(TAPEOUT_REPORTS)/spare_map.txt --out $@

# Release 1.3, a metal-only revision of the filled 1.2 database. Its patches in eco/1.3, then those
# of eco/1.3/fix, apply to a copy of the sources of its own after the four 1.1 patches, which the
# 1.1 copy alone takes. The grade's copy takes them as well.
REVISION_BUILD   := build/$(DESIGN)_1_3
REVISION_SRC     := $(REVISION_BUILD)/src
REVISION_PATCHES := $(sort $(wildcard eco/1.3/*.patch)) $(sort $(wildcard eco/1.3/fix/*.patch))
REVISION_RTL     := $(subst $(ECO_SRC)/,$(REVISION_SRC)/,$(ECO_RTL))
REVISION_LOGS    := $(REVISION_BUILD)/logs
REVISION_REPORTS := $(REVISION_BUILD)/reports

.PHONY: revision-src revision-synth
revision-src: $(REVISION_SRC)/applied
$(REVISION_SRC)/applied: $(ECO_PATCHES) $(REVISION_PATCHES) $(shell find $(ECO_COPIED) -type f)
	rm -rf $(REVISION_SRC)
	mkdir -p $(REVISION_SRC)/tests
	cp -r rtl tb model design.json $(REVISION_SRC)/
	cp -r tests/cases $(REVISION_SRC)/tests/
	for patch in $(ECO_PATCHES) $(REVISION_PATCHES); do patch -d $(REVISION_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(REVISION_RTL): $(REVISION_SRC)/applied ;

# the 1.3 netlist by the 1.0 synthesis rule, which the revision's equivalence and sign-off compare with
revision-synth: $(REVISION_BUILD)/synth.v
ifneq ($(BUILD),$(REVISION_BUILD))
$(REVISION_BUILD)/synth.v: $(REVISION_SRC)/applied
	$(MAKE) synth BUILD=$(REVISION_BUILD) RTL_FILES="$(REVISION_RTL)"
endif

# the netlist edit on named spares in the filled 1.2 database, proved equal to the 1.3 synthesis by
# make revision-equivalence before any routing
REVISION_STAGE = BUILD=$(REVISION_BUILD) REVISION_BUILD=$(REVISION_BUILD) REVISION_REPORTS=$(REVISION_REPORTS) \
  REVISION_START=$(TAPEOUT_BUILD)/6_final.odb REVISION_SPARE_MAP=$(TAPEOUT_REPORTS)/spare_map.txt
.PHONY: revision-edit revision-equivalence

$(REVISION_LOGS) $(REVISION_REPORTS):
	mkdir -p $@

revision-edit: $(REVISION_BUILD)/revision_1_edit.odb
$(REVISION_BUILD)/revision_1_edit.odb: LOGS := $(REVISION_LOGS)
$(REVISION_BUILD)/revision_1_edit.odb: $(TAPEOUT_BUILD)/6_final.odb flow/revision_edit.tcl | $(REVISION_LOGS) $(REVISION_REPORTS)
	$(REVISION_STAGE) $(call layout,revision_edit,flow/revision_edit.tcl)
	cat $(REVISION_REPORTS)/revision_edit.txt

$(REVISION_BUILD)/revision_1_edit.v $(REVISION_BUILD)/revision_1_edit.def: $(REVISION_BUILD)/revision_1_edit.odb ;

revision-equivalence: $(REVISION_BUILD)/revision_1_edit.v $(REVISION_BUILD)/synth.v
	mkdir -p $(REVISION_BUILD)/edit
	$(MAKE) equivalence EQ_BUILD=$(REVISION_BUILD) EQ_WORK=$(REVISION_BUILD)/edit EQ_RTL="$(REVISION_RTL)" EQ_NETLIST=$<

# The touched nets are routed in a scratch design in which every other wire is held as a special
# wire, and their wires are spliced into the edited DEF. The strobe's wire keeps all but its stub at
# the pin, and the inverted range keeps all but one Metal4 stretch, which are routed again with the
# new pins. Several nets that the reset and kernel hold changes touch ran on Metal5, so the
# revision routes on Metal2 to Metal5 and holds TopMetal1, TopMetal2 and their vias.
REVISION_LAYERS := Metal2-Metal5
REVISION_KEEP   := strobe_buffered:vtg_line_start:pin=vtg_line_start eco__000893_:eco__000893_:near=spare_16_4_aoi0
REVISION_SPLICE  = --edit $(REVISION_BUILD)/revision_1_edit.def --start $(TAPEOUT_BUILD)/6_final.def \
  --nets $(REVISION_REPORTS)/revision_nets.txt --tech-lef $(TECH_LEF) $(foreach keep,$(REVISION_KEEP),--keep $(keep))
.PHONY: revision-route revision-finish

$(REVISION_BUILD)/revision_2_scratch.def: $(REVISION_BUILD)/revision_1_edit.odb flow/revision_route.py
	python3 flow/revision_route.py scratch $(REVISION_SPLICE) --out $@

revision-route: $(REVISION_BUILD)/revision_2_scratch_routed.def
$(REVISION_BUILD)/revision_2_scratch_routed.def: LOGS := $(REVISION_LOGS)
$(REVISION_BUILD)/revision_2_scratch_routed.def: $(REVISION_BUILD)/revision_2_scratch.def flow/revision_route.tcl
	$(REVISION_STAGE) REVISION_SCRATCH=$< REVISION_LAYERS=$(REVISION_LAYERS) $(call layout,revision_route,flow/revision_route.tcl)
	grep '^revision route' $(REVISION_LOGS)/revision_route.log

$(REVISION_BUILD)/revision_3_spliced.def: $(REVISION_BUILD)/revision_2_scratch_routed.def
	python3 flow/revision_route.py splice $(REVISION_SPLICE) --scratch $< --out $@

revision-finish: $(REVISION_BUILD)/6_final.odb
$(REVISION_BUILD)/6_final.odb: LOGS := $(REVISION_LOGS)
$(REVISION_BUILD)/6_final.odb: $(REVISION_BUILD)/revision_3_spliced.def flow/revision_finish.tcl
	$(REVISION_STAGE) $(call layout,revision_finish,flow/revision_finish.tcl)
	cp $(TAPEOUT_REPORTS)/scan_chains.txt $(REVISION_REPORTS)/scan_chains.txt
	cat $(REVISION_REPORTS)/final_timing.txt

$(REVISION_BUILD)/6_final.v $(REVISION_BUILD)/6_final.def $(REVISION_BUILD)/6_final.spef: $(REVISION_BUILD)/6_final.odb ;

# the project's own checks on 1.3: floorplan, chains and spares with the used ones, four-state
# reset, scan shift
.PHONY: revision-check-def revision-checks
REVISION_CHECK = CHECK_DEF=$(REVISION_BUILD)/6_final.def SPARE_MAP=$(REVISION_REPORTS)/spare_map.txt \
  SCAN_CHAIN_MAP=$(REVISION_REPORTS)/scan_chains.txt CHECK_LOGS=$(REVISION_LOGS)
revision-check-def:
	$(MAKE) check-def $(REVISION_CHECK)

revision-checks: $(REVISION_BUILD)/6_final.odb
	$(MAKE) revision-check-def
	$(MAKE) xcheck RTL_FILES="$(REVISION_RTL)" XCHECK=$(REVISION_BUILD)/xcheck
	$(MAKE) scancheck SCAN_NETLIST=$(REVISION_BUILD)/6_final.v SCAN_CHAIN_MAP=$(REVISION_REPORTS)/scan_chains.txt SCANCHECK=$(REVISION_BUILD)/scancheck

# the layers on which the 1.3 GDS differs from the 1.2 GDS, which are the revision's masks; the
# held ones must not differ
REVISION_HELD := TopMetal1 TopMetal2 TopVia1 TopVia2
REVISION_HELD_LIST := $(shell echo $(REVISION_HELD) | tr ' ' ,)
.PHONY: revision-masks revision-views revision-release-views revision-read-views revision-read-signoff
revision-masks: $(REVISION_BUILD)/6_final.odb $(TAPEOUT_BUILD)/6_final.odb flow/mask_diff.py
	$(MAKE) gds BUILD=$(TAPEOUT_BUILD) -o $(TAPEOUT_BUILD)/6_final.odb
	$(MAKE) gds BUILD=$(REVISION_BUILD) -o $(REVISION_BUILD)/6_final.odb
	$(PYTHON_EXE) flow/mask_diff.py --before $(TAPEOUT_BUILD)/handoff/$(DESIGN).gds --after $(REVISION_BUILD)/handoff/$(DESIGN).gds \
	  --top $(DESIGN) --map $(GDS_LAYER_MAP) --held $(REVISION_HELD_LIST) > $(REVISION_REPORTS)/revision_masks.txt; \
	  status=$$?; cat $(REVISION_REPORTS)/revision_masks.txt; exit $$status

# the 1.3 hand-off views from the corner extractions, as for 1.2
revision-views: $(REVISION_BUILD)/6_final.odb
	$(MAKE) views BUILD=$(REVISION_BUILD) VIEW_EXTRACTION=corners -o $(REVISION_BUILD)/6_final.odb

revision-release-views: revision-views
	mkdir -p views/1.3
	cp $(REVISION_BUILD)/handoff/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(REVISION_BUILD)/handoff/$(DESIGN)_$(corner).lib) \
	  $(foreach mode,$(VIEW_MODES),$(REVISION_BUILD)/handoff/$(DESIGN)_$(mode).sdc) views/1.3/

revision-read-views: revision-views
	$(MAKE) read-views BUILD=$(REVISION_BUILD) VIEW_EXTRACTION=corners -o $(REVISION_BUILD)/6_final.odb

# the 1.3 models against 1.3's sign-off run, port by port in every mode and corner
REVISION_SIGNOFF_OUT ?= build/signoff/$(DESIGN)_1_3
revision-read-signoff: revision-views
	$(MAKE) read-signoff BUILD=$(REVISION_BUILD) VIEW_EXTRACTION=corners SIGNOFF_OUT=$(REVISION_SIGNOFF_OUT) SIGNOFF_UNJUDGED=vrst_n \
	  -o $(REVISION_BUILD)/6_final.odb

# each mode's timing on the final 1.3 database, as for 1.0
$(REVISION_REPORTS)/route_func_timing.txt: MODE_SDC = $(SDC_FUNC)
$(REVISION_REPORTS)/route_shift_timing.txt: MODE_SDC = $(SDC_SHIFT)
$(REVISION_REPORTS)/route_%_timing.txt: LOGS := $(REVISION_LOGS)
$(REVISION_REPORTS)/route_%_timing.txt: $(REVISION_BUILD)/6_final.odb flow/mode_timing.tcl
	MODE=$* MODE_DB=$(REVISION_BUILD)/6_final.odb MODE_SPEF=$(REVISION_BUILD)/6_final.spef MODE_SDC=$(MODE_SDC) \
	  MODE_REPORT=$@ $(call layout,route_$*,flow/mode_timing.tcl)

# 1.3 in CI: its bench through the sign-off command, the edit proved equal to the 1.3 synthesis,
# the routing with the router, net and slack checks, the held masks, equivalence of the final
# netlist, the floorplan check and the scan shift
.PHONY: revision-ci
revision-ci: revision-src | $(LOGS)
	signoff run signoff/$(DESIGN)_1_3.toml --only design,bench -j $(THREADS) --out $(REVISION_BUILD)/signoff_ci > $(LOGS)/signoff_1_3_ci.log 2>&1; \
	  status=$$?; tail -6 $(LOGS)/signoff_1_3_ci.log; exit $$status
	$(MAKE) revision-equivalence
	$(MAKE) $(REVISION_REPORTS)/route_func_timing.txt $(REVISION_REPORTS)/route_shift_timing.txt
	tclsh flow/check_route.tcl $(DESIGN)_1_3 $(REVISION_REPORTS) signoff/pending
	$(MAKE) revision-masks
	$(MAKE) equivalence EQ_BUILD=$(REVISION_BUILD) EQ_RTL="$(REVISION_RTL)" EQ_NETLIST=$(REVISION_BUILD)/6_final.v
	$(MAKE) revision-check-def
	$(MAKE) scancheck SCAN_NETLIST=$(REVISION_BUILD)/6_final.v SCAN_CHAIN_MAP=$(REVISION_REPORTS)/scan_chains.txt SCANCHECK=$(REVISION_BUILD)/scancheck

# the east edge of 1.3 against 1.2, for the run record
.PHONY: revision-picture
revision-picture: $(REVISION_REPORTS)/revision.png
$(REVISION_REPORTS)/revision.png: $(REVISION_BUILD)/6_final.odb flow/revision_picture.py
	$(MAKE) gds BUILD=$(TAPEOUT_BUILD) -o $(TAPEOUT_BUILD)/6_final.odb
	$(MAKE) gds BUILD=$(REVISION_BUILD) -o $(REVISION_BUILD)/6_final.odb
	$(PYTHON_EXE) flow/revision_picture.py --before $(TAPEOUT_BUILD)/handoff/$(DESIGN).gds --after $(REVISION_BUILD)/handoff/$(DESIGN).gds \
	  --top $(DESIGN) --def $(REVISION_BUILD)/6_final.def --map $(REVISION_REPORTS)/spare_map.txt \
	  --window 2470,500,2653.44,840 --scale 2.5 --out $@

# Release 2.0, the 180 MHz grade of the 1.3 function, laid out anew on 1.3's outline and pins. Its
# RTL patches in grade/rtl apply to a copy of its own after the 1.1 and 1.3 patches, and its stages
# are the base flow's, run in its own build folder with its own constraints and settings.
GRADE        := $(DESIGN)_180
GRADE_BUILD  := build/$(GRADE)
GRADE_SRC    := $(GRADE_BUILD)/src
GRADE_PATCHES := $(sort $(wildcard grade/rtl/*.patch)) $(sort $(wildcard grade/tb/*.patch))
GRADE_RTL    := $(subst $(ECO_SRC)/,$(GRADE_SRC)/,$(ECO_RTL))
GRADE_LOGS   := $(GRADE_BUILD)/logs
GRADE_REPORTS := $(GRADE_BUILD)/reports
# The scan map is named, since the calling make exports its own.
GRADE_FLOW    = BUILD=$(GRADE_BUILD) RTL_FILES="$(GRADE_RTL)" CONFIGURATION=$(GRADE) \
  SDC_FUNC=flow/constraints/grade/func.sdc SDC_SHIFT=flow/constraints/grade/shift.sdc SCAN_CHAIN_MAP=$(GRADE_REPORTS)/scan_chains.txt

.PHONY: grade-src grade-synth grade-place grade-cts grade-spares grade-grt grade-route grade-eco grade-finish
grade-src: $(GRADE_SRC)/applied
$(GRADE_SRC)/applied: $(ECO_PATCHES) $(REVISION_PATCHES) $(GRADE_PATCHES) $(shell find $(ECO_COPIED) -type f)
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)/tests
	cp -r rtl tb model design.json $(GRADE_SRC)/
	cp -r tests/cases $(GRADE_SRC)/tests/
	for patch in $(ECO_PATCHES) $(REVISION_PATCHES) $(GRADE_PATCHES); do \
	  patch -d $(GRADE_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(GRADE_RTL): $(GRADE_SRC)/applied ;

grade-synth: $(GRADE_SRC)/applied
	$(MAKE) synth $(GRADE_FLOW)

grade-place: grade-synth
	$(MAKE) place $(GRADE_FLOW)

grade-cts: grade-place
	$(MAKE) cts $(GRADE_FLOW)

grade-spares: grade-cts
	$(MAKE) spares $(GRADE_FLOW)

grade-grt: grade-spares
	$(MAKE) grt $(GRADE_FLOW)

grade-route: grade-grt
	$(MAKE) route $(GRADE_FLOW)

grade-eco: grade-route
	$(MAKE) eco-timing $(GRADE_FLOW)

grade-finish: grade-eco
	$(MAKE) finish $(GRADE_FLOW)

# the failing endpoints of the grade by class, at a stage given as CLASS_STAGE (place, cts, grt
# or route), with the wires of that stage
CLASS_STAGE ?= route
CLASS_DB_place := 3_3_place.odb
CLASS_DB_cts   := 4_1_cts.odb
CLASS_DB_grt   := 5_1_grt.odb
CLASS_DB_route := 5_2_route.odb
CLASS_WIRES_place := placement
CLASS_WIRES_cts   := placement
CLASS_WIRES_grt   := global
CLASS_WIRES_route := extracted
.PHONY: grade-classes
grade-classes:
	CLASS_DB=$(GRADE_BUILD)/$(CLASS_DB_$(CLASS_STAGE)) CLASS_WIRES=$(CLASS_WIRES_$(CLASS_STAGE)) \
	  $(if $(filter route,$(CLASS_STAGE)),CLASS_SPEF=$(GRADE_BUILD)/5_2_route.spef) \
	  CLASS_REPORT=$(GRADE_REPORTS)/classes_$(CLASS_STAGE).txt $(MAKE) run $(GRADE_FLOW) SCRIPT=flow/timing_classes.tcl
	cat $(GRADE_REPORTS)/classes_$(CLASS_STAGE).txt

# the grade's hand-off views from the corner extractions, as for 1.2, and their read-back against
# the grade's sign-off run
.PHONY: grade-views grade-release-views grade-read-views grade-read-signoff
grade-views: grade-finish
	$(MAKE) views $(GRADE_FLOW) VIEW_EXTRACTION=corners -o $(GRADE_BUILD)/6_final.odb

grade-release-views: grade-views
	mkdir -p views/2.0
	cp $(GRADE_BUILD)/handoff/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(GRADE_BUILD)/handoff/$(DESIGN)_$(corner).lib) \
	  $(foreach mode,$(VIEW_MODES),$(GRADE_BUILD)/handoff/$(DESIGN)_$(mode).sdc) views/2.0/

grade-read-views: grade-views
	$(MAKE) read-views $(GRADE_FLOW) VIEW_EXTRACTION=corners -o $(GRADE_BUILD)/6_final.odb

GRADE_SIGNOFF_OUT ?= build/signoff/$(GRADE)
grade-read-signoff: grade-views
	$(MAKE) read-signoff $(GRADE_FLOW) VIEW_EXTRACTION=corners SIGNOFF_OUT=$(GRADE_SIGNOFF_OUT) SIGNOFF_UNJUDGED=vrst_n \
	  -o $(GRADE_BUILD)/6_final.odb

# each SRAM's worst read and input slack in sign-off's netlist and parasitics, for the run record
.PHONY: grade-macro-slack
grade-macro-slack:
	for corner in slow fast; do \
	  lib=$$(if [ $$corner = slow ]; then echo $(LIB_SLOW); else echo $(LIB_FAST); fi); \
	  macros="$$(if [ $$corner = slow ]; then echo $(subst $(BUILD),$(GRADE_BUILD),$(MACRO_LIBS_SLOW)); else echo $(subst $(BUILD),$(GRADE_BUILD),$(MACRO_LIBS_FAST)); fi)"; \
	  spef=$(GRADE_SIGNOFF_OUT)/parasitics/$$(basename $$lib .lib | sed 's/sg13g2_stdcell_//').spef; \
	  READ_LIB=$$lib READ_MACRO_LIBS="$$macros" READ_NETLIST=$(GRADE_SIGNOFF_OUT)/layout/final.v READ_SPEF=$$spef \
	    READ_SDC=flow/constraints/grade/func.sdc READ_REPORT=$(GRADE_REPORTS)/macro_slack_$$corner.txt \
	    sta -no_init -exit flow/macro_slack.tcl > $(GRADE_LOGS)/macro_slack_$$corner.log 2>&1 \
	    || { tail -5 $(GRADE_LOGS)/macro_slack_$$corner.log; exit 1; }; \
	  echo "== $$corner"; cat $(GRADE_REPORTS)/macro_slack_$$corner.txt; \
	done

# the grade's routed layout and its spare groups, for the run record
.PHONY: grade-picture
grade-picture: grade-finish
	$(MAKE) route-picture $(GRADE_FLOW)
	python3 flow/spare_picture.py --def $(GRADE_BUILD)/6_final.def $(foreach lef,$(MACRO_LEFS),--lef $(lef)) \
	  --map $(GRADE_REPORTS)/spare_map.txt --out $(GRADE_REPORTS)/spares.png

# the project's own checks on the grade: floorplan with the port rule, no net in pieces in the
# hand-off SPEFs, four-state reset, scan shift
.PHONY: grade-check-def grade-checks grade-ci
grade-check-def:
	$(MAKE) check-def $(GRADE_FLOW) CHECK_DEF=$(GRADE_BUILD)/6_final.def SPARE_MAP=$(GRADE_REPORTS)/spare_map.txt CHECK_LOGS=$(GRADE_LOGS)

grade-checks: grade-views
	$(MAKE) grade-check-def
	for corner in $(VIEW_CORNERS); do \
	  python3 flow/spef_opens.py --spef $(GRADE_BUILD)/handoff/$(DESIGN)_$$corner.spef --fail || exit 1; done
	$(MAKE) xcheck RTL_FILES="$(GRADE_RTL)" XCHECK=$(GRADE_BUILD)/xcheck
	$(MAKE) scancheck SCAN_NETLIST=$(GRADE_BUILD)/6_final.v SCAN_CHAIN_MAP=$(GRADE_REPORTS)/scan_chains.txt SCANCHECK=$(GRADE_BUILD)/scancheck

# the grade in CI: its bench on the patched RTL through the sign-off command, its flow through
# detailed routing with the placement, floorplan, early, router, net and slack checks and
# equivalence, and the scan shift on its routed netlist
grade-ci: grade-src | $(LOGS)
	signoff run signoff/$(GRADE).toml --only design,bench -j $(THREADS) --out $(GRADE_BUILD)/signoff_ci > $(LOGS)/signoff_180_ci.log 2>&1; \
	  status=$$?; tail -6 $(LOGS)/signoff_180_ci.log; exit $$status
	$(MAKE) grade-synth
	$(MAKE) ci-flow $(GRADE_FLOW)
	$(MAKE) ci-route $(GRADE_FLOW)
	$(MAKE) scancheck SCAN_NETLIST=$(GRADE_BUILD)/5_3_eco.v SCAN_CHAIN_MAP=$(GRADE_REPORTS)/scan_chains.txt SCANCHECK=$(GRADE_BUILD)/scancheck
