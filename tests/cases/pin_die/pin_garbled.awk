# the first signal pin's placement without its y coordinate
/^PINS / { pins = 1 }
/^END PINS/ { pins = 0 }
pins && $1 == "-" { signal = ($0 !~ /\+ SPECIAL/) }

pins && signal && !done && ($2 == "PLACED" || $2 == "FIXED") {
  sub(/ -?[0-9]+ \)/, " )")
  done = 1
}

{ print }
