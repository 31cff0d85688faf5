include $(dir $(DESIGN_CONFIG))config.mk

# twelve-peer derivative: the base's settings on its own netlist and outline
# cells, taps and macros of its first routed build (6_final with the outline from the synthesized
# estimate), from which its outline is frozen at 54%
export ROUTED_AREA_UM2 = 25212

# clock tree
# The first build's scan_in[5] reached its first cell over 83 um of wire, and its hand-off model
# missed the block's own timing by 5.3 ps at FF with the constraints' driving cell (the views
# check allows 5). Inputs whose first cell lies more than 50 um from the pin get a buffer there.
export PORT_BUFFER_REACH_UM = 50
