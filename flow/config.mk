export DESIGN_NAME = acu
export DESIGN_NICKNAME = acu
export PLATFORM = asap7

# libraries
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# timing corners, setup at SS and hold at FF; the memory has only its typical view, which serves both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Scan enable stays free in the flow so that shift paths get hold repair too. Margins are in ps. Sign-off
# read hold at FF 4 to 5 ps under the flow's margin, and the chip's flat timing can read a block's hold 4 to
# 6 ps worse again, so the flow aims at 15 for 10 at sign-off.
export SCAN_EN_FREE = 1
export HOLD_SLACK_MARGIN = 15
# From the clock tree on, the hold repair pads with the kit's RVT delay cells (flow/hold_cells.tcl).
export HOLD_BUFFER_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# The SRAM has a typical view only, which sign-off takes 1.1 times late, and the kit's own cells lose 1.4 to
# 1.5 times from TT to SS. Its clock comes about 75 ps before B2's registers, and the paths into it lose that
# time, so the layout takes its setup checks 1.5 times late. From the clock tree on, the repairs also take its
# delays 1.5 times late, so that the read into B2 keeps the time that such an SRAM needs. Taken so from placement
# on, they made the repair rebuild the bank pipelines and overflow the route (runs s5 and s6).
export SRAM_CHECK_DERATE = 1.5
export SRAM_DELAY_DERATE = 1.5

# The estimate on global routes read the bank loop about 20 ps better than sign-off did, so repair before
# detailed routing aims that much further.
export SETUP_SLACK_MARGIN = 25

# floorplan
-include flow/outline.mk
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_FLOORPLAN_TCL = flow/scan_replace.tcl

# memories and pins
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export POST_MACRO_PLACE_TCL = flow/pins.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# power grid
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/pdn_straps.tcl

# placement, with the spare cells fixed between global and detailed placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/slice.tcl
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = flow/spares.tcl
export SPARE_GRID_EAST = 0.75
# At 0.68 the bank and return columns came out too packed for the router to finish.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
# Leaves are BUFx6f, each clocking up to 32 registers within 30 um, and each gated tree starts on a BUFx12f. The
# BUFx12f leaves of release 1.2 clocked 10 or 11 registers each and drew more internal power than their nets drew
# in switching, so the clock buffers take about 5.8 mW here against 9.6 mW (runs p1 to p15).
export PRE_CTS_TCL = flow/clock_tree.tcl
export CTS_ARGS = -root_buf BUFx12f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L -sink_clustering_buffer BUFx6f_ASAP7_75t_L \
  -sink_clustering_size 32 -sink_clustering_max_diameter 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/clock_repair.tcl
export MEMORY_CLOCK_TRUNK = 0 1 2 3 4 5 6 7

# global route
export PRE_GLOBAL_ROUTE_TCL = flow/global_route.tcl

# detailed route and fill
export PRE_DETAIL_ROUTE_TCL = flow/fill.tcl
export POST_DETAIL_ROUTE_TCL = flow/route_repair.tcl

# Repair on the routed database times extracted wires, which read hold within about 2 ps of sign-off, so
# its margins are smaller than those before the route. Paths from scan_in read up to 5 ps better than at sign-off,
# so their capture flops take that much more hold uncertainty in the repair (flow/eco.tcl).
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 12
export ECO_HOLD_UNCERTAINTY = 10
export ECO_SCAN_IN_HOLD_ALLOWANCE = 5
export ECO_SRAM_LATE_DERATE = 1.5

# After the routed repair an SLVT cell goes to its LVT twin where every path through it keeps this much setup
# slack in the repair's own timing (flow/vt_recover.tcl): SLVT cells leak most at the slow, hot corner.
export VT_RECOVER_SLACK = 30
# Every timing end with less hold slack than this keeps the hold that it had.
export VT_RECOVER_HOLD_GUARD = 15

# final report
export PRE_FINAL_REPORT_TCL = flow/final_report.tcl
export POST_FINAL_REPORT_TCL = flow/final_timing.tcl
