# wire estimates
source $kit/setRC.tcl
# the platform's clock wire figure is near M2's, far above M5's where the tree runs
set_wire_rc -clock -layer M5

set_dont_use $dont_use_logic
set_dont_use $dont_use_flavours
