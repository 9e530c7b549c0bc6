# ORFS design configuration for mwf_chip

FLOW_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_ROOT := $(abspath $(FLOW_DIR)/..)
SRAM_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
IO_DIR    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io

export DESIGN_NAME = mwf_chip
export PLATFORM    = ihp-sg13g2

# Sources
FILE_LIST ?= rtl/files.f
export VERILOG_FILES = $(addprefix $(REPO_ROOT)/,$(shell sed -e 's/\#.*//' $(REPO_ROOT)/$(FILE_LIST)))

# Constraints
# ORFS copies the SDC into its results, which breaks the constraints' own relative
# sources, so the flow reads a one-line wrapper that sources the committed file.
FLOW_SDC ?= constraints/flow.sdc
export CONSTRAINTS_SDC = $(REPO_ROOT)/$(FLOW_SDC)
export SDC_FILE = $(WORK_HOME)/objects/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)/constraints.sdc
export ABC_CLOCK_PERIOD_IN_PS = 7398.2

# Libraries
SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist \
        RM_IHPSG13_1P_256x64_c2_bm_bist \
        RM_IHPSG13_1P_256x32_c2_bm_bist
STDCELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell

export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS  = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

export CORNERS = slow fast
export SLOW_LIB_FILES = $(STDCELL_LIB)_slow_1p08V_125C.lib \
                        $(IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(STDCELL_LIB)_fast_1p32V_m40C.lib \
                        $(IO_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES  = $(STDCELL_LIB)_typ_1p20V_25C.lib \
                        $(IO_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# Synthesis
export SYNTH_HIERARCHICAL = 1
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1
# The lane microcode is a 288-word table that Yosys first infers as a ROM; it is mapped
# to logic, so the mock-memory guard must not shrink it.
export SYNTH_MEMORY_MAX_BITS = 32768
# ABC otherwise takes input pads for buffers.
export DONT_USE_CELLS     = sg13g2_IOPad*

# Floorplan
# The outline was set at RTL freeze from the final layout of the frozen RTL (run int-2):
# standard cells without filler, decap or tap plus the twelve SRAMs came to 2,436,000 um2
# after the tree, repair and scan, which is 52.92% of a 2,144.16 x 2,147.04 um core. The
# core is 4,467 sites wide and 568 rows high, and stays fixed from here on.
# Seal ring 70, bond pad 70 and IO cell 180, then 73 um for the core ring and its pad
# straps. The inset is a whole number of rows (3.78 um) and of sites (0.48 um).
CORE_INSET_UM = 393.12
CORE_SITES    = 4467
CORE_ROWS     = 568
DIE_SIDE_UM  := $(shell awk 'BEGIN { printf "%.2f", $(CORE_ROWS) * 3.78 + 2 * $(CORE_INSET_UM) }')
CORE_URX_UM  := $(shell awk 'BEGIN { printf "%.2f", $(CORE_INSET_UM) + $(CORE_SITES) * 0.48 }')
CORE_URY_UM  := $(shell awk 'BEGIN { printf "%.2f", $(CORE_INSET_UM) + $(CORE_ROWS) * 3.78 }')
export DIE_AREA  = 0 0 $(DIE_SIDE_UM) $(DIE_SIDE_UM)
export CORE_AREA = $(CORE_INSET_UM) $(CORE_INSET_UM) $(CORE_URX_UM) $(CORE_URY_UM)
# 21 pads of 80 um on the west edge with 2 um fillers between, and the two 180 um corners,
# need a die of at least 2,360 um, which this one clears.

export FOOTPRINT_TCL     = $(FLOW_DIR)/pad_ring.tcl
export DONT_BUFFER_PORTS = 1
export MAKE_TRACKS       = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL     = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Scan
# Every flop becomes a scan flop at the end of the floorplan, before the grid, and the
# sixteen chains are stitched by location once global placement has placed the flops.
# Placement without the pads never runs here (the pads place every pin), so the stitching
# hooks in ahead of the placement repair, which then buffers the enable and the chain nets.
# The same hook sets the wire parasitics of each corner as sign-off reads them.
export SCAN_CHAINS        = 16
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export PRE_RESIZE_TCL     = $(FLOW_DIR)/pre_resize.tcl

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_placement.tcl
export MACRO_PLACE_HALO    = 20 20
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/pad_stubs.tcl

# Placement
export POST_RESIZE_TCL       = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supply_connect.tcl
# Cells fill about a third of the free core at synthesis. A target of 0.5 keeps the
# spine under 65% after the tree and repair buffers (+15-20%) and the SRAM hold cells.
export PLACE_DENSITY = 0.50

# Clock tree
# Liberty's fanout limit of 8 binds the tree, so leaves take 8 sinks at most.
# Repeaters every 300 um rather than 100 take seven buf_16 stages off the core tree.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 300
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0.03

# Routing
# The routing resources of flow/fastroute.tcl are read again before global routing.
# Filler cells go in ahead of detailed routing, so antennas left after it are mended in
# the ECO stage, where the fillers can be taken out.
export PRE_GLOBAL_ROUTE_TCL          = $(FLOW_DIR)/pre_grt.tcl
export PRE_DETAIL_ROUTE_TCL          = $(FLOW_DIR)/pre_drt.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT  = 1

# Finishing
# Plain filler cells only: the kit's decap cells break M1.b. The wide ones carry the most
# Activ and GatPoly (28% of their area against 10% and 6% in fill_1), which the global
# density rules need, and no fill may be drawn over a cell.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
