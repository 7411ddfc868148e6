export BEACON_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export BEACON_FLOW := $(BEACON_ROOT)/flow

export PLATFORM = asap7
export DESIGN_NAME = beacon_cru
export DESIGN_NICKNAME = beacon_cru

# SOURCES
BEACON_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(BEACON_ROOT)/design.json'))['files']))")
export VERILOG_FILES = $(addprefix $(BEACON_ROOT)/,$(BEACON_RTL))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(BEACON_FLOW)/flow.sdc
export BEACON_FUNC_SDC = $(BEACON_ROOT)/constraints/func.sdc

# MACROS
MACRO_NAMES = fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46 fakeram7_64x28 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
# Synthesis maps at the slow corner. Placement and repair see both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# LVT first gives the flops and clock buffers. The stock adder map and the
# area script both lose timing at this size. Booth multipliers are smaller
# than the array form that -noabc leaves.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc -booth
export ABC_AREA = 0
export SYNTH_SCRIPT = $(BEACON_FLOW)/synth.tcl
export BEACON_CLOCKGATE_CELL = ICGx1_ASAP7_75t_R
export BEACON_CLOCKGATE_SCOPE = u_tracker
export BEACON_CLOCKGATE_MIN_FLOPS = 8

# FLOORPLAN
# The outline frozen at RTL freeze: cells and macros of run r5 after global
# route (20,740 um2) at 54% of the core, with a 4.5:1 die of whole rows and
# sites, and the core inset by 1.08 um.
export DIE_AREA = 0 0 421.578 93.69
export CORE_AREA = 1.08 1.08 420.498 92.61
export POST_FLOORPLAN_TCL = $(BEACON_FLOW)/scan_insert.tcl
export PRE_IO_PLACEMENT_TCL = $(BEACON_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(BEACON_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 4 4
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(BEACON_FLOW)/tapcell.tcl
export PDN_TCL = $(BEACON_FLOW)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(BEACON_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(BEACON_FLOW)/supply_connect.tcl

# REPAIR
# Repair aims 10% under the Liberty slew limit: in run r8 a repair buffer's
# net met 0.32 ns by the flow's estimate and read 0.3253 ns with sign-off's
# extraction.
export SLEW_MARGIN = 10
# After global route the margin is 20% (flow/grt_pre.tcl, from run r12).
export SETUP_SLACK_MARGIN = 0
# In run r8 one scan path lost 12.3 ps of hold at FF between global route
# and sign-off's extraction (its capture leaf read 67 ps at FF), against a
# margin of 12.
export HOLD_SLACK_MARGIN = 16
export TNS_END_PERCENT = 100

# CLOCK TREE
# The tree is built for the functional clocks. Port budgets count from the
# built tree, so the SDC is read again before timing repair.
# SLVT buffers, as the insertion budget takes them
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 60
export PRE_CTS_TCL = $(BEACON_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BEACON_FLOW)/post_cts.tcl
# Hold in shift mode is repaired after the tree (flow/shift_hold.tcl)
export BEACON_SHIFT_SDC = $(BEACON_ROOT)/constraints/shift.sdc
export BEACON_SHIFT_HOLD_MARGIN = 18

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(BEACON_FLOW)/grt_pre.tcl
# Repair after global route adds buffers, which join the supplies here
export POST_GLOBAL_ROUTE_TCL = $(BEACON_FLOW)/supply_connect.tcl
export PRE_FINAL_REPORT_TCL = $(BEACON_FLOW)/final_rc.tcl

export SKIP_REPORT_METRICS = 1
