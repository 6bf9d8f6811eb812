read_db $::env(STAGE_IN)

# The supply straps on TopMetal2 cover the whole die and would hide the
# placement below them.
save_image -width 600 -display_option {Layers/TopMetal2 false} $::env(STAGE_OUT)
