# Tools of the implementation flow and how they are called. Makefile.flow includes this file.

SYNTHESIS := gatesyn
LAYOUT := laypnr
VIEWER := openroad

# Synthesis runs tools/synth.tcl, which takes its settings from the environment
SYNTH_RUN = $(SYNTHESIS) tools/synth.tcl
SYNTH_THREADS := 4
SYNTH_EFFORT := medium
SYNTH_VT := RVT LVT

# A layout stage runs one script of flow/ and exits. flow/setup.tcl sources the layout tool's own
# timing settings from FLOW_TOOL_SETTINGS.
STAGE_RUN = $(LAYOUT) -exit
FLOW_TOOL_SETTINGS := tools/layout_settings.tcl
export FLOW_TOOL_SETTINGS

# Pictures come from the viewer without a display
IMAGE_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_init

# The GDS merge runs in Python with KLayout's module
GDS_RUN = python3

# Versions, which go into the stamps so that a new tool redoes its stages
TOOL_VERSIONS := $(shell $(SYNTHESIS) --version 2>&1 | head -1; $(LAYOUT) -version 2>&1 | head -1)
