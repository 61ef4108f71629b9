# the kit's hold cells, barred with every xp cell by the don't-use list, serve the hold repair
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
