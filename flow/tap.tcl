# Well taps
source flow/settings.tcl

read_db $build/3_pdn.odb

tapcell -distance $tap_distance -tapcell_master $tap_master
global_connect

write_db $build/4_tap.odb
