set level $::env(FLOW_LEVEL)
set kit $::env(KIT)
set kit_lib $::env(KIT_LIB)

# asap7 cells used by every stage
set site asap7sc7p5t
set library_vts {L R SL}
set macro_cells {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram7_256x32}
set tap_cell TAPCELL_ASAP7_75t_R

# views of hardened blocks, set by the level that places them
set block_lefs {}
set block_libs {}

# small drive strengths crowd the pins, so neither level maps to them
set dont_use_logic {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* HB*}

# SLVT stays out of repair unless a level lifts this, to hold its share under 25%
set dont_use_flavours {*_ASAP7_75t_SL}
