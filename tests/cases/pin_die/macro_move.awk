# the first memory macro one placement site (0.054 um) to the east
/^COMPONENTS / { components = 1 }
/^END COMPONENTS/ { components = 0 }

components && !done && $1 == "-" && $3 ~ /^fakeram/ {
  match($0, /^ */)
  indent = substr($0, 1, RLENGTH)
  for (i = 4; i < NF; i++) {
    if ($i == "PLACED" || $i == "FIXED") {
      $(i + 2) += 54
      break
    }
  }
  $0 = indent $0
  done = 1
}

{ print }
