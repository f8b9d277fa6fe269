#!/usr/bin/env bash
set -euo pipefail

action=$1
stamp=$2
shift 2

case $action in
  # CHECK STAMP OUTPUTS -- INPUTS
  check)
    outputs=()
    while [ "$1" != "--" ]; do
      outputs+=("$1")
      shift
    done
    shift
    # The digest is taken before the stage runs, so that an edit made while it
    # runs is not recorded as built.
    # The core period reaches the SDCs from the environment, so it is part of
    # the digest too.
    digest=$( (sha256sum -- "$@"; echo "BRC_CLK_PERIOD_PS ${BRC_CLK_PERIOD_PS:?}") | sha256sum | cut -d' ' -f1)
    missing=0
    for output in "${outputs[@]}"; do
      [ -e "$output" ] || missing=1
    done
    if [ $missing = 0 ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
      # One at a time, so that each output is newer than the one before it.
      for output in "${outputs[@]}"; do
        touch "$output"
      done
      exit 0
    fi
    mkdir -p "$(dirname "$stamp")"
    rm -f "$stamp"
    echo "$digest" >"$stamp.next"
    exit 1
    ;;

  # SAVE STAMP
  save)
    mv "$stamp.next" "$stamp"
    ;;

  *)
    echo "stage_stamp.sh: unknown action $action" >&2
    exit 2
    ;;
esac
