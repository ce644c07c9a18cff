# strap pitches, shared by the grid and its check
set ::grid_pitch(M8) [expr { 48 * 0.27 }]
set ::grid_pitch(M9) 12.8
