# Step runner shared by flow/check.sh and flow/signoff.sh: each step runs a
# command, counts it as passed or failed by its exit status, and goes on

passed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: PASS in $((SECONDS - start)) s"
    else
        failures+=("$name")
        echo "=== $name: FAIL in $((SECONDS - start)) s"
    fi
}

# Print the count and exit with 1 when any step failed
finish_steps() {
    echo "$passed passed, ${#failures[@]} failed: ${failures[*]:-none}"
    [ ${#failures[@]} -eq 0 ]
}
