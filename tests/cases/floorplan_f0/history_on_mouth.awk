# the history pair at E0's place (x = 224.316 and 238.680 um), on the mouth
# of the east accumulator channel
/^COMPONENTS / { components = 1 }
/^END COMPONENTS/ { components = 0 }

components && $1 == "-" && $3 == "fakeram7_256x32" {
  match($0, /^ */)
  indent = substr($0, 1, RLENGTH)
  for (i = 4; i < NF; i++) {
    if ($i == "PLACED" || $i == "FIXED") {
      $(i + 2) = ($2 ~ /g_history\\\[0\\\]/) ? 224316 : 238680
      break
    }
  }
  $0 = indent $0
}

{ print }
