# outside shift the scan input of a scan flop never reaches its state, so the
# top's setup false path from the lane chain ends holds

yosys read_liberty -ignore_miss_func -ignore_miss_dir $::env(KIT)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
yosys read_verilog -sv scripts/proofs/scan_select.sv
yosys hierarchy -top scan_select
yosys proc
yosys flatten
yosys opt_clean
yosys sat -tempinduct -prove equal 1 -set-init-zero -seq 1 -verify
