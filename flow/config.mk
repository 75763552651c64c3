# kit views, as the platform ships them and sign-off reads them
PLATFORM     := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF     := $(PLATFORM)/lef/sg13g2_tech.lef
SC_LEF       := $(PLATFORM)/lef/sg13g2_stdcell.lef
LIB_SLOW     := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LIB_FAST     := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
LIB_TYP      := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACROS       := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
MACRO_LEFS   := $(foreach m,$(MACROS),$(PLATFORM)/lef/$(m).lef)

# The kit's SRAM views give A_DOUT a max_capacitance of 6.4e-14 pF, 64 fF written in farads, which
# no load meets and which repair would buffer on every read path. The flow reads run-time copies
# in the build folder with 0.064 pF.
MACRO_VIEWS  := $(BUILD)/views
MACRO_LIBS_SLOW := $(foreach m,$(MACROS),$(MACRO_VIEWS)/$(m)_slow_1p08V_125C.lib)

# the kit has no fast_1p32V_m40C view of its SRAMs, so the fast corner takes the m55C one
MACRO_LIBS_FAST := $(foreach m,$(MACROS),$(MACRO_VIEWS)/$(m)_fast_1p32V_m55C.lib)
MACRO_LIBS_TYP := $(foreach m,$(MACROS),$(MACRO_VIEWS)/$(m)_typ_1p20V_25C.lib)

RC_RULES     := $(PLATFORM)/setRC.tcl
RCX_RULES    := $(PLATFORM)/rcx_patterns.rules

# constraints
SDC_FUNC     := flow/constraints/func.sdc
SDC_SHIFT    := flow/constraints/shift.sdc
SIGNOFF_SDC_DIR := /opt/signoff

# synthesis
CLOCK_GATE_CELL := sg13g2_slgcp_1
SCAN_CELLS   := sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1
SYNTH_DONT_USE := $(SCAN_CELLS) sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp

# layout repairs never pick latches, three-state or clock-gate cells
LAYOUT_DONT_USE := sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_ebufn_* sg13g2_einvn_*

# floorplan
UTILIZATION  := 0.56
ASPECT       := 1.5
# core outline frozen with the RTL (width and height in um); empty sizes the core from the netlist
CORE_SIZE    := 2613.12 1723.68
CORE_MARGIN  := 20
CHANNEL      := 40
PAIR_GAP     := 3.78
PIN_HALO     := 4
RING_CORE_WIDTH := 2751
BAND_HEIGHT  := 0.38
SIGNAL_LAYERS := Metal2-Metal5
PIN_LAYER_HORIZONTAL := Metal3
PIN_LAYER_VERTICAL := Metal2
# the abstract whose signal pins a later grade takes as they are; empty places them anew
PIN_REFERENCE :=

# scan
SCAN_MAP     := sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2
SCAN_CHAINS  := 16
SCAN_NOT_LAST := *reset_sync*

# power grid
RAIL_WIDTH   := 0.44
STRAP_WIDTH  := 2.2
STRAP_PITCH  := 75.6
MACRO_STRAP_WIDTH := 2.0
MACRO_STRAP_PITCH := 20.0

# placement
PLACE_DENSITY := 0.60
CAPTURE_DEPTH := 11.34
# greatest distance from a functional port's register to its pins (um); empty places them freely
PORT_REGISTER_REACH :=

# floorplan check: the locked limits it reads, and for a later grade the abstract whose die it keeps
# and the ceiling of its utilization at synthesis; empty keeps the 56% window
LIMITS_FILE  := signoff/oneida_scl.limits.toml
OUTLINE_REFERENCE :=
UTILIZATION_CEILING :=

# picture, microns per pixel
PICTURE_RESOLUTION := 2

# track pitches of the signal layers, for the map of the global route's track use
TRACK_PITCHES := Metal2:0.48 Metal3:0.42 Metal4:0.48 Metal5:0.42

# clock tree
# The kit's Liberty limits every fanout to 8, clock nets included.
CTS_CLUSTER_SIZE := 8
CLOCK_MAX_FANOUT := 8
CLOCK_LEAF_BUFFER := sg13g2_buf_2
MACRO_CLOCK_BUFFER := sg13g2_buf_4
# where a macro hangs on a tree net: straight from the net to its buffer at the macro's pin (pin), or
# through a tap buffer beside the net's driver (driver)
MACRO_CLOCK_TAP := pin
MACRO_CLOCK_TAP_BUFFER := sg13g2_buf_16
# The tree aims each macro clock 0.4 to 0.6 ns ahead of its capture registers' mean, inside the
# window that each macro type allows.
MACRO_CLOCK_LEAD := 0.5
MACRO_CLOCK_LEAD_MIN := 0.4
MACRO_CLOCK_LEAD_MAX := 0.6
MACRO_CLOCK_SLEW := 0.15
# the capture registers' arrival that the lead counts from: mean or earliest
MACRO_CLOCK_REFERENCE := mean
# the cell whose output, the synchronized reset, gets a tree of its own before repair, and the
# tree's cells; an empty source leaves the reset to repair
RESET_TREE_SOURCE :=
RESET_TREE_BUFFER := sg13g2_buf_8
RESET_TREE_LEAF := sg13g2_buf_4
# nets from the SRAMs' read data pins to their capture registers left to repair (1) or kept as
# placed (0)
REPAIR_MACRO_OUTPUTS := 1

# windows of the macro clock lead (ns), derived in the specification: least lead to the earliest
# capture register (read setup), most lead to the latest launching register (input setup), most
# lead to the latest capture register at the fast corner (read hold)
SLOT_LEAD_LEAST := -0.12
SLOT_LEAD_MOST := 1.33
SLOT_LEAD_HOLD := 1.67
KERNEL_LEAD_LEAST := -0.02
KERNEL_LEAD_MOST := 2.93
KERNEL_LEAD_HOLD := 1.70

# hold margin after the tree, which the SRAMs' data and address inputs need
HOLD_MARGIN  := 0.1

# the stage that global routing starts from: the clock tree, or spare cells placed after it
# (4_2_spares)
CLOCK_STAGE := 4_1_cts

# the routed stage that fill starts from: the detailed route, or a timing ECO on it (5_3_eco), which
# repairs setup with this margin for sign-off's extraction
ROUTED_STAGE := 5_2_route
ECO_SETUP_MARGIN := 0.05
# the buffer that the timing ECO puts at an input port left without one
PORT_BUFFER := sg13g2_buf_4

# global route, capacity left out on each signal layer
GRT_ADJUSTMENTS := Metal2:0.45 Metal3:0.25 Metal4:0.1 Metal5:0.05

# antenna repair, with a margin below the kit's ratios
ANTENNA_CELL := sg13g2_antennanp
ANTENNA_MARGIN := 30

# detailed route, rounds of antenna repair after it
ANTENNA_ROUNDS := 3

# fill and hand-off views
FILL_CELLS   := sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
GDS_FILES    := $(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach m,$(MACROS),$(PLATFORM)/gds/$(m).gds)
GDS_LAYER_MAP := $(PLATFORM)/sg13g2.map
VIEW_CORNERS := slow typ fast

# Views at sign-off's RC corners follow its corner extraction: the kit's rules with the cut
# resistances below (ohms per cut, as in the technology LEF, where the flow's database holds a tenth
# of them on Via1 to TopVia2), and every capacitance, coupling included, scaled by 1.12 at the slow
# corner and 0.88 at the fast one, since the rules are nominal only. Resistance is not scaled.
RCX_CUT_RESISTANCE := Cont:22 Via1:20 Via2:20 Via3:20 Via4:20 TopVia1:4 TopVia2:2.2
RCX_CAP_slow := 1.12
RCX_CAP_typ  := 1.0
RCX_CAP_fast := 0.88
RCX_RES_slow := 1.0
RCX_RES_typ  := 1.0
RCX_RES_fast := 1.0

# spare cells of release 1.2: a group about every 150 um each way, its footprint kept 10 um clear
# of macro halos, channel keep-outs and capture strips so that legalisation leaves it outside them
SPARE_PITCH     := 150
SPARE_CLEARANCE := 10

# release 1.2's clock input buffer, beside the vclk pin, of the size of the tree's root; a release
# laid out anew puts it in its spare stage with CLOCK_INPUT_BUFFERED at 1
CLOCK_INPUT_BUFFER := sg13g2_buf_16
CLOCK_INPUT_BUFFERED := 0

# the 180 MHz grade's own settings
ifeq ($(CONFIGURATION),oneida_scl_180)
include flow/grade.mk
endif
