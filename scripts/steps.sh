# Step runner shared by the test command and the sign-off: each step logs to LOG_DIR, a failed
# step prints its last lines and any result line of its log whose exit is not the expected one,
# and finish prints the count of passed and failed steps.

passed=0
failed=0
failed_steps=()
mkdir -p "$LOG_DIR"

step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "== $name: $*"
  if "$@" >"$LOG_DIR/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "   FAILED in $((SECONDS - started)) s, last lines of $LOG_DIR/$name.log:"
    tail -n 15 "$LOG_DIR/$name.log" | sed 's/^/   | /'
    # Result lines whose exit is not the one expected, which the last lines may not hold
    awk 'match($0, /\(exit [0-9]+, expected [0-9]+\)/) {
           split(substr($0, RSTART + 1, RLENGTH - 2), f, /[ ,]+/)
           if (f[2] != f[4]) print "   ! " $0 }' "$LOG_DIR/$name.log" | head -n 10
  fi
}

finish() {
  if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failed_steps[*]}"
  fi
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
