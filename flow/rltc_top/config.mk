# rltc_top flow settings

# Design and kit
export PLATFORM = asap7
export DESIGN_NAME = rltc_top
export DESIGN_NICKNAME = rltc_top
export ASAP7_USE_VT = RVT LVT SLVT
export BANK_LEF = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export BANK_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(BANK_LEF)
export ADDITIONAL_LIBS = $(BANK_LIB)

# Let synthesis elaborate the partition without its views
# Without a partition view, synthesis reads the partition's RTL before it
# makes rltc_port a black box, and that RTL names the crossing buffer's macro.
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# Partition views
# The partition comes as its abstract and one timing view per corner, each
# written from its own placed or routed database into PORT_VIEWS. Without
# them only synthesis can run, with rltc_port as an empty black box.
ifneq ($(PORT_VIEWS),)
export ADDITIONAL_LEFS += $(PORT_VIEWS)/rltc_port.lef
export ADDITIONAL_LIBS += $(PORT_VIEWS)/rltc_port_slow.lib
endif

# Constraints and timing corners
# Every stage times both corners, each with the partition view of its own
# corner. The stage copies of the constraints lose their derates, which
# stage_setup.tcl restores from FLOW_SDC.
export SDC_FILE = $(PROJECT_ROOT)/constraints/rltc_top_func.sdc
export FLOW_SDC = $(SDC_FILE)
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/lib/stage_setup.tcl
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_LIB) $(if $(PORT_VIEWS),$(PORT_VIEWS)/rltc_port_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_LIB) $(if $(PORT_VIEWS),$(PORT_VIEWS)/rltc_port_fast.lib)

# Synthesis
# The partition is a hardened block at the top, so synthesis keeps it as
# a black box and reads the rest of the design's sources.
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(TOP_RTL))
export VERILOG_INCLUDE_DIRS = $(PROJECT_ROOT)/rtl
export SYNTH_BLACKBOXES = rltc_port
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 0

include $(PROJECT_ROOT)/flow/rltc_top/floorplan.mk
include $(PROJECT_ROOT)/flow/rltc_top/place.mk
include $(PROJECT_ROOT)/flow/rltc_top/cts.mk
include $(PROJECT_ROOT)/flow/rltc_top/route.mk
include $(PROJECT_ROOT)/flow/rltc_top/finish.mk
