# the first signal pin two layers up, on the next layer of its direction
/^PINS / { pins = 1 }
/^END PINS/ { pins = 0 }
pins && $1 == "-" { signal = ($0 !~ /\+ SPECIAL/) }

pins && signal && !done && $2 == "LAYER" && $3 ~ /^M[0-9]$/ {
  sub(/LAYER M[0-9]/, "LAYER M" (substr($3, 2) + 2))
  done = 1
}

{ print }
