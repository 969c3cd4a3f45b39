# Abstract LEF of the block for the chip team
source flow/settings.tcl
set_thread_count $::env(THREADS)

read_db $build/final.odb

# Every layer that the block uses is obstructed over the whole outline, which keeps the PLL
# keep-out closed on every routing layer as the block's own routing blockages do
write_abstract_lef -bloat_occupied_layers $build/handoff/$top.lef
