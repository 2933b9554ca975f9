# no rows under the macros or within their halos
set halo $::env(MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo
