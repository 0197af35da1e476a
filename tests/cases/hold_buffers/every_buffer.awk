# Bad input for the hold-buffer check: every buffer and delay cell of a final
# netlist is named as hold repair names its own, so that the repair seems to
# have inserted all of them and the check must fail on their share.
$1 ~ /^sg13g2_(buf_[0-9]+|dlygate[0-9a-z_]+)$/ && $3 ~ /^\(/ {
  count++
  sub(/^ *[^ ]+ +[^ ]+/, " " $1 " hold" (900000 + count))
}
{ print }
