source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires are taken on M5 and above, where the tree is routed, in place of the
# platform's single clock value of 51 ohm/um.
set_wire_rc -clock -layer M5

