# ============================================================================
# reconnect_si.awk    Breaks one scan chain in a copy of a netlist
# ============================================================================
# Usage: awk -f reconnect_si.awk NETLIST NETLIST > BROKEN
# The SI pin of the 100th scan input in the file takes the net of the
# 101st, so that one chain skips registers or joins another chain.
BEGIN { target = 100 }

FNR == NR {
  if ($0 ~ /\.SI\(/ && ++seen == target + 1) {
    match($0, /\.SI\([^)]*\)/)
    donor = substr($0, RSTART, RLENGTH)
  }
  next
}

$0 ~ /\.SI\(/ && ++count == target {
  sub(/\.SI\([^)]*\)/, donor)
}

{ print }
