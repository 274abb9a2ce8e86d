# the die one standard-cell row (0.27 um) taller
/^DIEAREA / { $8 += 270 }

{ print }
