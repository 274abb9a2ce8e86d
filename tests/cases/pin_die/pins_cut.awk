# the file cut off in the middle of the pins
/^PINS / { pins = 1; half = $2 / 2 }
pins && $1 == "-" && ++seen > half { exit }

{ print }
