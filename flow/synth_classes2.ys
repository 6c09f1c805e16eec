# FPGA synthesis of the two-class core
read_verilog -defer -DFIC_CLASSES=2 rtl/lib/fpga/*.v
read_verilog -defer -DFIC_CLASSES=2 rtl/core/*.v
read_verilog -defer -DFIC_CLASSES=2 rtl/fpga/*.v
synth_ecp5 -nowidelut -top fic_top -json build/fpga/fic_top_classes2.json
stat
