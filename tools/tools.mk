# synthesis
SYNTH_TOOL ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION = $(shell $(SYNTH_TOOL) --version 2>/dev/null)

# place and route, run by the stock flow in place of openroad
LAYOUT_TOOL ?= $(shell command -v laypnr)
LAYOUT_VERSION = $(shell $(LAYOUT_TOOL) --version 2>/dev/null)

# pictures, since the layout tool draws none
VIEW_TOOL ?= openroad
