source $::env(PLATFORM_DIR)/setRC.tcl

# Clock trunks run on M5 and M6, and the platform's clock estimate is far above M5's resistance.
set_wire_rc -clock -layer M5
