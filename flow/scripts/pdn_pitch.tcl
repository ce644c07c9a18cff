# strap pitches and widths, shared by the grid and its check
set ::grid_pitch(M8) [expr { 16 * 0.27 }]
set ::grid_pitch(M9) 6.4
set ::grid_width(M8) 0.4
set ::grid_width(M9) 1.6
