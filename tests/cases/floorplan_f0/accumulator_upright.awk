# accumulator bank 3 in R0 instead of MX: its pins still face the channel,
# but clk stands at the channel's far end
/^COMPONENTS / { components = 1 }
/^END COMPONENTS/ { components = 0 }

components && $1 == "-" && $3 == "fakeram7_256x256" && $2 ~ /g_bank\\\[3\\\]/ {
  match($0, /^ */)
  indent = substr($0, 1, RLENGTH)
  for (i = 4; i < NF; i++) {
    if ($i == "PLACED" || $i == "FIXED") {
      $(i + 5) = "N"
      break
    }
  }
  $0 = indent $0
}

{ print }
