read_db $::env(STAGE_INPUT)
write_guides $::env(GUIDE_FILE)
