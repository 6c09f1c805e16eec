# FPGA synthesis
read_verilog -defer rtl/lib/fpga/*.v
read_verilog -defer rtl/core/*.v
read_verilog -defer rtl/fpga/*.v
synth_ecp5 -nowidelut -top fic_top -json build/fpga/fic_top.json
stat
