#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# with_slot.sh   runs a command once one of a fixed number of slots is free
# ---------------------------------------------------------------------------
# Usage: flow/with_slot.sh FOLDER SLOTS command [argument ...]
# The slots are lock files in FOLDER, shared by every caller that names it,
# so that at most SLOTS such commands run at once. The command's exit status
# is returned; the slot is freed when it ends.
set -u
if [ $# -lt 3 ]; then
    echo "usage: $0 FOLDER SLOTS command [argument ...]" >&2
    exit 2
fi
folder=$1
slots=$2
shift 2
case "$slots" in
    ''|*[!0-9]*|0) echo "with_slot.sh: SLOTS is '$slots', expected a positive count" >&2; exit 2 ;;
esac
mkdir -p "$folder" || exit 2
while true; do
    for slot in $(seq 1 "$slots"); do
        exec {lock}>"$folder/slot$slot"
        if flock -n "$lock"; then
            "$@"
            status=$?
            exec {lock}>&-
            exit $status
        fi
        exec {lock}>&-
    done
    sleep 15
done
