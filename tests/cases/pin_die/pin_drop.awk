# the first signal pin left out, with the count of the section lowered to match
/^PINS / { pins = 1; $2 -= 1 }
/^END PINS/ { pins = 0 }

pins && !done && $1 == "-" && $0 !~ /\+ SPECIAL/ { dropping = 1 }
dropping {
  if ($NF == ";") {
    dropping = 0
    done = 1
  }
  next
}

{ print }
