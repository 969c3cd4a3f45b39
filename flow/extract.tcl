# OpenRCX extraction of a routed database at the slow and fast corners, in a session of its own:
# extraction rewrites the wires in memory, and a router run after it in the same session broke
# wires on untouched nets (DRT-1010)
source flow/settings.tcl
set_thread_count $::env(THREADS)

read_db $::env(EXTRACT_DB)
read_timing constraints/func.sdc
source flow/rc.tcl
extract_corners $::env(EXTRACT_PREFIX)
