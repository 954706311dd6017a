# Bad input: an outline grown past the fixed box
set die_width 142.56
