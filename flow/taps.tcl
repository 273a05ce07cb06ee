# Rows and tap cells

source [file join [file dirname [info script]] open.tcl]

# Remove rows under the macros and their halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Tap every row
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

write_db $::env(OUTPUT_DB)
