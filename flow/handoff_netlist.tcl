# Gate-level netlists of the final layout: one for timing and simulation, one with supplies for LVS
source flow/settings.tcl
source flow/back_end.tcl

read_db $build/final.odb

# Filler and tap cells carry no signal, so only the powered netlist keeps them
write_verilog -remove_cells [concat $fill_cells $tap_master] $build/handoff/$top.v
write_verilog -include_pwr_gnd $build/handoff/${top}_pwr.v
