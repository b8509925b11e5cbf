# tree cells in LVT, as the flops
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set cluster_size 20
set cluster_diameter 30

# clock pins that join the register tree after it is built, by master
set late_clock_pins {
  fakeram_256x64 clk
  fakeram7_256x32 clk
  ICGx1_ASAP7_75t_R CLK
}

# repair, in ps
set hold_margin 10

# Each macro clock pin loads 25 fF, as much as a leaf cluster, so every macro
# gets a clock buffer of its own. A state bank's buffer follows its clock gate.
set macro_clock_buffer BUFx12_ASAP7_75t_L
set gated_clock_pin GCLK
