# rltc_port flow settings

# Design and kit
export PLATFORM = asap7
export DESIGN_NAME = rltc_port
export DESIGN_NICKNAME = rltc_port
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ASAP7_USE_VT = RVT LVT SLVT

# Constraints and timing corners
# Every stage times both corners. The stage copies of the constraints lose
# their derates, which stage_setup.tcl restores from FLOW_SDC.
export SDC_FILE = $(PROJECT_ROOT)/constraints/rltc_port_func.sdc
export FLOW_SDC = $(SDC_FILE)
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/lib/stage_setup.tcl
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(PORT_RTL))
export VERILOG_INCLUDE_DIRS = $(PROJECT_ROOT)/rtl
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 0

include $(PROJECT_ROOT)/flow/rltc_port/floorplan.mk
include $(PROJECT_ROOT)/flow/rltc_port/place.mk
include $(PROJECT_ROOT)/flow/rltc_port/cts.mk
include $(PROJECT_ROOT)/flow/rltc_port/route.mk
include $(PROJECT_ROOT)/flow/rltc_port/finish.mk
