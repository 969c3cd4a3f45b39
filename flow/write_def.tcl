# DEF of a checkpoint, for pictures
read_db $::env(DEF_FROM)
write_def $::env(DEF_TO)
