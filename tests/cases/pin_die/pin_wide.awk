# the first signal pin's rectangle 0.012 um wider on either side
/^PINS / { pins = 1 }
/^END PINS/ { pins = 0 }
pins && $1 == "-" { signal = ($0 !~ /\+ SPECIAL/) }

pins && signal && !done && $2 == "LAYER" {
  match($0, /^ */)
  indent = substr($0, 1, RLENGTH)
  $5 -= 12
  $9 += 12
  $0 = indent $0
  done = 1
}

{ print }
