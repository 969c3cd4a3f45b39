include = "signoff/marlin_sle.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/marlin_sle/1_synth.v"
odb = "build/marlin_sle/final.odb"
gds = "build/marlin_sle/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

# Scan flops, chains and ports come from the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 13 chains stitched after placement"

# Activity from the sweeps of the workload run alone
[power]
workload = "test=workload,case=workload"
from_ns = "sweeps_start_ns"
to_ns = "sweeps_end_ns"

# The SRAM's address and mask pins carry a 0.04 ns slew limit that no sky130_fd_sc_hd driver meets
[[timing.macro_pin]]
name = ["u_*/u_macro/addr0*", "u_*/u_macro/addr1*", "u_*/u_macro/wmask0*"]
reason = "the macro's Liberty limits input slew to 0.04 ns, below any cell's output over the pin's wire; held to the SDC's 0.75 ns"
