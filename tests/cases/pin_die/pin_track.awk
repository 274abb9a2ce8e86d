# the first signal pin on the south edge, one track of its layer to the east
/^DIEAREA / { south = $4 }

$1 == "TRACKS" && $2 == "X" {
  for (i = 3; i < NF; i++) {
    if ($i == "STEP") step = $(i + 1)
    if ($i == "LAYER") pitch[$(i + 1)] = step
  }
}

/^PINS / { pins = 1 }
/^END PINS/ { pins = 0 }
pins && $1 == "-" { signal = ($0 !~ /\+ SPECIAL/) }
pins && $2 == "LAYER" { layer = $3; low = $6 }

pins && signal && !done && ($2 == "PLACED" || $2 == "FIXED") && $5 + low == south && $7 == "N" {
  sub(/\( -?[0-9]+ /, "( " ($4 + pitch[layer]) " ")
  done = 1
}

{ print }
