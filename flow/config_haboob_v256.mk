include $(dir $(DESIGN_CONFIG))config.mk

# wide value memory: one 256x256 macro a bank on the 16-peer netlist, built at the raised clock
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                    $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x256.lef

# floorplan
# cells, taps and macros of its first routed build (6_final with the outline from the synthesized
# estimate), from which its outline is frozen at 54%
export ROUTED_AREA_UM2 = 27507

# clock tree
# The first routed build's scan_in[5] reached its first cell over a long port wire, and its hand-off
# model missed the block's own timing by 6.4 ps at SS with the constraints' driving cell (the views
# check allows 5), as on haboob12. Inputs whose first cell lies more than 50 um from the pin get a
# buffer there.
export PORT_BUFFER_REACH_UM = 50
