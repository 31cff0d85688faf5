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
