export PLATFORM = asap7
export DESIGN_NAME = aim
export DESIGN_NICKNAME = aim

FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts
project_path = $(foreach file,$(1),$(if $(filter /%,$(file)),$(file),$(PROJECT_DIR)/$(file)))

# libraries
include $(TECH_BUILD)/libs.mk
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x28,\
  $(PLATFORM_DIR)/lef/$(macro).lef)

# Setup is timed on the derated slow corner and hold on the fast one. CORNER names the
# slow corner, so that the stock single-corner steps read the same Liberty.
export CORNERS = SS_eol FF
export SS_EOL_LIB_FILES = $(call project_path,$(SS_EOL_LIBS) $(SRAM_LIBS))
export FF_LIB_FILES = $(call project_path,$(FF_LIBS) $(SRAM_LIBS))
export CORNER = SS_EOL
export SS_EOL_NLDM_LIB_FILES = $(call project_path,$(SS_EOL_LIBS))
export ADDITIONAL_LIBS = $(call project_path,$(SRAM_LIBS))
export SS_EOL_TEMPERATURE = 100C
export SS_EOL_VOLTAGE = 0.63

# DFFHQx4 has no scan twin, so only DFFHQN flops reach the scan replacement. The
# platform's list is replaced here because it also bars the scan flops and clock gates.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN*

# floorplan
include $(FLOW_BUILD)/floorplan.mk
export FLOORPLAN_NUMBERS = $(FLOW_BUILD)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pdn_straps.tcl
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export PIN_FILE = $(PROJECT_DIR)/flow/pins_release_1_2.tcl
# At 0.55 the placer spread the cells over the whole core: 674,214 um of half-perimeter
# after global placement, and repair buffered 1,522 nets of over 16 loads (37 um each)
# and 1,261 of 60 um or more (run 039). At 0.70, 492,114 um and a fifth fewer repair
# buffers, with no overflow left after global routing and no router marker.
export PLACE_DENSITY = 0.70

# Timing-driven placement weights nets by timing but keeps none of the buffers and sizes
# of its trial repairs, which release 2.2 kept from a placement at an overflow of 0.3
# (23,134 cells before the tree; run 039). The placement's repair then starts from the
# final places, with drivers sized up from the sources before any net is buffered. The
# sizing aims the margin in percent under the SDC's data slew limit, as the repair keeps
# room for the wires that routing adds.
export GPL_KEEP_OVERFLOW = 0
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/place_resize_pre.tcl
export DATA_SLEW_LIMIT = 100
export SIZE_DRIVERS_MARGIN = 15

# Spare groups for metal-only ECOs, inserted after global placement (specification, Spare
# cells): a staggered grid of this pitch in um, then more groups until every row point
# has both ends of a group within the reach in um (Manhattan, centre to centre).
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/spares.tcl
export SPARE_GROUP = $(PROJECT_DIR)/flow/spare_group.txt
export SPARE_PITCH = 36
export SPARE_REACH = 23

# clock tree
# The tree is built of SLVT buffers of three sizes, the root of the smallest, whose input
# the chip's driver on the clock port sees. With BUFx12 alone the upper levels drove
# three loads or fewer each, and the path from the pin to a clock pin took nine cells;
# the larger sizes let a level drive more and take one level off (run 035). The tree's
# nets get no non-default rule, because timing repair after the tree stops on ruled
# nets. CTS_TREE_ARGS carries the router's own options from tools/tools.mk, which bound
# the skew.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_ROOT_BUF = BUFx12_ASAP7_75t_SL
export CTS_ARGS = -buf_list {$(CTS_BUF_LIST)} -root_buf $(CTS_ROOT_BUF) -sink_clustering_enable \
  -repair_clock_nets -apply_ndr none $(CTS_TREE_ARGS)
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Setup repair after the tree with -skip_buffering, taken by its result: on the same
# placement at 0.70 it ended with 47.6 um2 less cell area and 3.5 ps more setup than
# without it (run 039). The option does not stop the repair's buffering row, which added
# 4,847 buffers there; the repair then sized 130 um2 less.
export CTS_SETUP_REPAIR_ARGS = -skip_buffering
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export CLOCK_LAYERS_TCL
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_post.tcl

# ECO on the routed database
export ECO_PORT_BUFFER = BUFx2_ASAP7_75t_SL
export ECO_PORT_SLEW = 50

# finishing
# The kit's deck has no density rule, so no metal fill is drawn; the platform's filler
# cells close every row.
export USE_FILL = 0

# reports
export SKIP_REPORT_METRICS = 1
