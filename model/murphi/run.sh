#!/bin/sh
# a variant passes only when it fails with the property it is meant to break
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=$(cd "$here/../.." && pwd)/build/murphi
threads=2
limit=300

for tool in rumur cc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "run.sh: $tool not found (rumur is the Debian package rumur)" >&2
    exit 1
  fi
done
mkdir -p "$build"
rumur --version

passed=0
failed=0

report() {
  if [ "$1" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  echo "$2: $1 ($3)"
}

# check NAME SOURCE [EXPECTED_FAILURE]
check() {
  name=$1
  source=$2
  expected=${3:-}
  log=$build/$name.log

  # A variant runs on one thread, so that the search meets its violations in
  # a fixed order; with two threads another property can fail first.
  count=$threads
  [ -n "$expected" ] && count=1
  if ! rumur --quiet --threads $count --output "$build/$name.c" "$source"; then
    report FAIL "$name" "rumur could not translate $source"
    return
  fi
  if ! cc -O2 -mcx16 -pthread -o "$build/$name" "$build/$name.c"; then
    report FAIL "$name" "the verifier did not compile"
    return
  fi

  start=$(date +%s)
  status=0
  timeout $limit "$build/$name" > "$log" 2>&1 || status=$?
  seconds=$(($(date +%s) - start))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log")
  summary="${states:-no} states in $seconds s, log $log"

  if [ $status -eq 124 ]; then
    report FAIL "$name" "timed out after $limit s"
  elif [ -z "$expected" ]; then
    if [ $status -eq 0 ] && grep -q "No error found" "$log" && ! grep -q "not hit" "$log"; then
      report pass "$name" "$summary"
    else
      grep -E "failed|violated|not hit|undefined|deadlock" "$log" | head -5
      report FAIL "$name" "$summary"
    fi
  else
    if [ $status -ne 0 ] && grep -qF ": $expected" "$log"; then
      report pass "$name" "fails as expected with \"$expected\", $summary"
    else
      report FAIL "$name" "expected the failure \"$expected\", $summary"
    fi
  fi
}

# variant CONSTANT VALUE SOURCE OUTPUT
variant() {
  sed "s/^  $1 : [0-9]*;\$/  $1 : $2;/" "$3" > "$4"
  grep -q "^  $1 : $2;\$" "$4"
}

check bridge "$here/bridge.m"
check replay "$here/replay.m"

if variant PRESETN_MIN 4 "$here/bridge.m" "$build/bridge_short_presetn.m"; then
  check bridge_short_presetn "$build/bridge_short_presetn.m" "access completes out of step"
else
  report FAIL bridge_short_presetn "constant PRESETN_MIN not found"
fi

if variant GAP 12 "$here/replay.m" "$build/replay_short_gap.m"; then
  check replay_short_gap "$build/replay_short_gap.m" "pilot writes a grid bank that a running replay reads"
else
  report FAIL replay_short_gap "constant GAP not found"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
