# Steps of make signoff and make ci. Each step keeps its output in "$out/NAME.log". Each step, and
# each flow stage that it runs (scripts/timed.sh), adds a row to the table in TIME_TABLE: kind, name,
# threads, start and end in seconds since the epoch, and exit status. Steps may run side by side in
# the background; finish waits for them and judges the table.

record() {
  printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$@" >>"$TIME_TABLE"
}

step() {
  local name=$1
  local threads=$2
  shift 2
  local start status
  start=$(date +%s)
  echo "=== $name"
  "$@" >"$out/$name.log" 2>&1
  status=$?
  record step "$name" "$threads" "$start" "$(date +%s)" "$status"
  if ((status == 0)); then
    echo "PASS $name ($(($(date +%s) - start)) s)"
  else
    echo "FAIL $name ($(($(date +%s) - start)) s), last lines of $out/$name.log:"
    tail -n 40 "$out/$name.log"
  fi
}

# A step whose log has no row in the table did not end, and counts as failed.
finish() {
  wait
  local log name verdict passed=0 failures=()
  for log in "$out"/*.log; do
    name=$(basename "$log" .log)
    verdict=$(awk -F'\t' -v name="$name" '$1 == "step" && $2 == name {print ($6 == 0 ? "pass" : "fail")}' \
      "$TIME_TABLE")
    if [[ $verdict == pass ]]; then
      passed=$((passed + 1))
    else
      failures+=("$name")
    fi
  done
  if ! python3 scripts/time_table.py "$TIME_TABLE" >"$out/times.rst"; then
    failures+=(times)
  fi
  echo "$passed passed, ${#failures[@]} failed; times of every step and stage in $out/times.rst"
  if ((${#failures[@]})); then
    echo "failed: ${failures[*]}"
    exit 1
  fi
}
