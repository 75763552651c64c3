# Settings of the 180 MHz grade, which take the place of the base flow's where they differ. The
# base flow's own stay as they are, so that 1.0 rebuilds unchanged.

# SRAM clock lead: a read of 5.46 ns (line slots) or 5.62 ns (kernel tables) at the slow corner and
# a capture setup of 0.325 ns leave 5.5555 - 0.185 ns too little, so each macro is clocked about
# 0.75 ns ahead of its capture registers; the fast-corner hold bounds of 1.67 and 1.70 ns and the
# input pins' setup bound it from above. The window takes the tree's nearest net: with the 01 patch
# no net gave the luma kernel table a lead inside 0.65 to 0.85 ns (0.539 or 0.886 were nearest),
# and with the reset and kernel hold fix none gave luma slot 0 one from 0.6 ns (0.589 was nearest).
# The floor lies above the line slots' least lead below. The kernel tables' least lead of 0.60 ns is
# judged after routing, which raises every lead.
MACRO_CLOCK_LEAD := 0.75
MACRO_CLOCK_LEAD_MIN := 0.55
MACRO_CLOCK_LEAD_MAX := 0.95

# Lead windows at 5.5555 ns by the specification's formulas, the least ones rounded up. The most
# lead of each macro comes from its own worst input path with the pin's setup, measured at each
# judgement (the path column of reports/*_macro_leads.txt), as T - 0.185 - path - 0.05: one budget
# for the line slots does not hold across layouts, since one layout's slots took 2.8 to 3.8 ns
# and the next one's up to 4.27 ns at routing, with the largest leads on the shortest paths.
SLOT_LEAD_LEAST := 0.50
SLOT_LEAD_MOST := path
KERNEL_LEAD_LEAST := 0.60
KERNEL_LEAD_MOST := path
LEAD_MOST_RESERVE := 0.235
export LEAD_MOST_RESERVE

# The trial's global route overflowed by one or two vertical tracks in the 112 um channel between
# the middle macro pairs, where every route between the two halves of the die crosses the macro
# rows; as for 1.0 at luma slot 4's pin edge, the vertical layers Metal2 and Metal4 keep less in
# reserve.
GRT_ADJUSTMENTS := Metal2:0.25 Metal3:0.25 Metal4:0.05 Metal5:0.05

# Each macro's lead counts from its earliest capture register, whose read has the least time, and
# its read data nets stay free of repair: the trial clocked luma slot 4's capture registers over
# 0.49 ns, and repair had put rebuffers on 39 of luma slot 1's 64 read data nets.
MACRO_CLOCK_REFERENCE := earliest
REPAIR_MACRO_OUTPUTS := 0

# Each macro hangs on its tree net through a tap buffer beside the net's driver: hung straight from
# the net, the wire to the macro's pin, up to 0.7 mm, loaded nets high in the tree
# (clknet_3_2_0_vclk took those of chroma slots 0 and 4), and the 1,220 registers of the chroma
# window's gates below them came 0.4 ns late, so that the registers' clocks spread over 0.585 ns at
# sign-off's slow corner, against 0.307 ns that the tree builder's timer gave before the macros hung.
MACRO_CLOCK_TAP := driver

# functional port registers within 200 um of their pins, since the port budgets leave 2.27 ns from
# register to output and 2.24 ns from the strobe to its first register; in 1.3 err_input lay
# 1.76 mm and line_start 2.3 mm from their pins
PORT_REGISTER_REACH := 200

# floorplan check of the grade: its own limits, 1.3's die exactly, and the utilization at synthesis
# under the budget of about 100,000 um2 of new cells on 1.3's core
LIMITS_FILE := signoff/oneida_scl_180.limits.toml
OUTLINE_REFERENCE := views/1.3/oneida_scl.lef
UTILIZATION_CEILING := 0.584

# The synchronized reset gets a tree of its own from the synchronizer's bypass multiplexer: repair
# had strung up to 40 buffers on it, and recovery at u_line_buffer's read data registers missed
# by 0.014 ns at sign-off.
RESET_TREE_SOURCE := u_reset_sync.u_bypass

# spare cells as in 1.2, a group about every 150 um each way, placed after the clock tree so that
# global routing takes their tie nets and no later repair lands on their sites
CLOCK_STAGE := 4_2_spares

# 1.2's clock input buffer beside the vclk pin, put in the spare stage: without it the grade's
# models read every budgeted port 16 to 20 ps off sign-off at the slow corner (against the bound
# of 15 ps), since a timing model lumps the wire from the pin to the tree's root at the pin
CLOCK_INPUT_BUFFERED := 1

# the last setup misses are repaired on the routed database, whose routes move each run's worst
# paths by up to 0.3 ns
ROUTED_STAGE := 5_3_eco

# 1.3's signal pins as they are, since the pin placer puts them by the netlist: the grade's own
# placement moved 35 of them and changed the order of 21 on the east edge
PIN_REFERENCE := views/1.3/oneida_scl.lef
