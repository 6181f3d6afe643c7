# the held first column of a two-column primitive drops its direction, so its
# records carry dir 0. the direction run must report them
s/9'd0, hold_direction\[h\], meta\[4\]\.level, hold_ty/9'd0, 1'b0, meta[4].level, hold_ty/
