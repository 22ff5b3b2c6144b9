read_db $::env(RESULTS_DIR)/$::env(INPUT).odb
write_def $::env(RESULTS_DIR)/$::env(INPUT).def
