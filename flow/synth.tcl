# Synthesis of marlin_sle to sky130_fd_sc_hd at ss_100C_1v60
package require json
yosys -import

set build $::env(BUILD)
set design [json::json2dict [read [open $::env(DESIGN)]]]
set top [dict get $design top]

set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# Cells kept out of the netlist
# The enable flops are left out because their scan twins (sedfxtp) cost twice the setup of a mux and sdfxtp.
set dont_use {
    *__probe_p_* *__probec_p_* *__lpflow_* *__dlx* *__dlr* *__sdlclkp_* *__dlclkp_* *__edfxtp_* *__edfxbp_*
    *__sedf* *__sdf* *__dfbb* *__fa_* *__fah* *__ha_* *__clkdly* *__dlygate* *__dlymetal* *__tap* *__conb_1
}
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }

# Read
read_liberty -lib $cell_lib
read_liberty -lib $sram_lib
set slang_args [list --top $top --keep-hierarchy --threads $::env(THREADS)]
foreach dir [dict get $design inc] { lappend slang_args -I $dir }
if {[dict exists $design defines]} {
    foreach {name value} [dict get $design defines] { lappend slang_args -D $name=$value }
}
read_slang {*}$slang_args {*}[dict get $design files]
hierarchy -check -top $top
chformal -remove

# The units under the top stay modules of their own, so placement can fence them by instance name.
# Everything below a unit is flattened into it.
setattr -mod -set keep_hierarchy 1 $top/c:* %M
flatten

# Generic synthesis
synth -top $top -booth -noabc
opt_clean -purge

# Flip-flops are named after the register bit that they hold, which keeps equivalence proofs short
splitnets
yosys rename -wire t:*DFF*

# Technology mapping
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt -purge
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell sky130_fd_sc_hd__buf_4"
puts $constraints "set_load 0.010"
close $constraints
# The default ABC script maps adders to ripple chains (a registered 32-bit add took 13.2 ns at ss).
# Choice-based mapping at an 8 ns target, then buffering and sizing, brought it to 5.2 ns.
abc -liberty $cell_lib -constr $build/abc.constr -script "+strash;&get,-n;&dch,-f;&nf,-D,8000;&put;buffer;upsize,-D,8000;dnsize,-D,8000" {*}$dont_use_args
opt_clean -purge

# Constants and port buffers
setundef -zero
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X
opt_clean -purge
check -assert

# Reports and netlist
tee -q -o $build/1_synth_area.rpt stat -liberty $cell_lib -liberty $sram_lib
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
