read_db $::env(STAGE_IN)
save_image -width 600 $::env(STAGE_OUT)
