source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The platform's clock wire is 51 ohm/um, but the tree is routed on M4 to M6.
set_wire_rc -clock -layer M5
