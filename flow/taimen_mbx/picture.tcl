read_db $::env(DB)
save_image -web -width 400 -display_option {net_power false} -display_option {net_ground false} $::env(OUT)
