# keep-outs around the srams
# Rows are removed within the halo of every macro, so no cell can stand there.
# IHP needs no tap or end cap cells.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
