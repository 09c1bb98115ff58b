#!/usr/bin/env bash
# Content-stamped build stage
set -euo pipefail

# Read NAME STAMP 'INPUTS' 'OUTPUTS' 'SETTINGS' -- COMMAND...
name=$1
stamp=$2
inputs=$3
outputs=$4
settings=$5
shift 5
if [ "${1:-}" != "--" ]; then
  echo "stage.sh: expected -- before the command" >&2
  exit 2
fi
shift

# List mode: with STAGE_LIST set, append the stage's name and the digest of
# its committed inputs (those outside the build folder), its settings and its
# command to that file, and run nothing. Built inputs are left out, since the
# committed inputs and commands of the stages before them decide them, so the
# list is the same on a clean clone and in a built tree. The checkout's own
# path is taken out of the command, so the list holds wherever it lies.
if [ -n "${STAGE_LIST:-}" ]; then
  listed=$(
    {
      for file in $(printf '%s\n' $inputs | sort -u); do
        case $file in
          build/*) ;;
          *)
            if [ ! -f "$file" ]; then
              echo "$name: missing committed input $file" >&2
              exit 1
            fi
            printf '%s %s\n' "$(sha256sum < "$file" | cut -d' ' -f1)" "$file" ;;
        esac
      done
      printf 'settings %s\n' "$settings"
      command="$*"
      printf 'command %s\n' "${command//$PWD/.}"
    } | sha256sum | cut -d' ' -f1
  ) || exit 1
  echo "$name $listed" >> "$STAGE_LIST"
  exit 0
fi

# Hash the inputs, the settings and the command
# The content is hashed rather than compared by date, so a fresh checkout
# redoes only the stages whose inputs really differ.
missing=0
for file in $inputs; do
  if [ ! -f "$file" ]; then
    echo "$name: missing input $file" >&2
    missing=1
  fi
done
if [ $missing -ne 0 ]; then
  exit 1
fi
digest=$(
  {
    for file in $(printf '%s\n' $inputs | sort -u); do
      printf '%s %s\n' "$(sha256sum < "$file" | cut -d' ' -f1)" "$file"
    done
    printf 'settings %s\n' "$settings"
    printf 'command %s\n' "$*"
  } | sha256sum | cut -d' ' -f1
)

# Skip when nothing changed
current=yes
for file in $outputs; do
  [ -e "$file" ] || current=no
done
if [ $current = yes ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "$name: up to date"
  exit 0
fi

# Run the stage, stamping it only once it has passed
mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
log="${stamp%.stamp}.log"
echo "$name: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  echo "$name: FAILED after $(( $(date +%s) - start )) s, last lines of $log:" >&2
  tail -n 30 "$log" >&2
  exit 1
fi
for file in $outputs; do
  if [ ! -e "$file" ]; then
    echo "$name: FAILED, $file was not written" >&2
    exit 1
  fi
done
echo "$digest" > "$stamp"
echo "$name: done in $(( $(date +%s) - start )) s"
