source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires are routed on M5 and above, where the resistance is well under the platform's
# estimate for clock wires.
set_wire_rc -clock -layer M5
