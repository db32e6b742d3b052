# Runs each step with its output in "$out/NAME.log", counting passes and failures.
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" >"$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $out/$name.log:"
    tail -n 40 "$out/$name.log"
  fi
}


finish() {
  echo "$passed passed, $failed failed"
  if ((failed)); then
    echo "failed: ${failures[*]}"
    exit 1
  fi
}
