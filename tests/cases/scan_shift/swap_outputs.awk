# Bad input for the scan shift check: the first two chains of a chain list
# trade their scan outputs, so that each pattern arrives at the port that the
# other chain is read from and neither chain delivers its own.
{ lines[NR] = $0 }
$1 == "chain" && heads < 2 { head[++heads] = NR; output[heads] = $4 }
END {
  if (heads < 2) {
    print "swap_outputs: fewer than two chains" > "/dev/stderr"
    exit 1
  }
  for (i = 1; i <= NR; i++) {
    if (i == head[1] || i == head[2]) {
      split(lines[i], word, " ")
      lines[i] = word[1] " " word[2] " " word[3] " " output[i == head[1] ? 2 : 1] " " word[5]
    }
    print lines[i]
  }
}
