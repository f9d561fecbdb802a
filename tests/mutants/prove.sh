#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# prove.sh   proves mutant patches equal to the RTL
# ---------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."

work=$1
shift
table=tests/mutants/proofs.txt
status=0

for mutant in "$@"; do
    read -r patch method top first second third fourth <<< \
        "$(awk -v name="$mutant" '$1 == name { $1 = ""; print }' "$table")"
    if [ -z "${method:-}" ]; then
        echo "FAIL  $mutant  no row in $table"
        status=1
        continue
    fi

    # Patched copy of the RTL
    dir=$work/$mutant
    rm -rf "$dir"
    mkdir -p "$dir"
    cp -r rtl "$dir/rtl"
    if ! patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d "$dir" < "tests/mutants/$patch.patch"; then
        echo "FAIL  $mutant  the patch does not apply"
        status=1
        continue
    fi
    if diff -rq rtl "$dir/rtl" > /dev/null; then
        echo "FAIL  $mutant  the patch changes nothing"
        status=1
        continue
    fi

    # Proof against the RTL
    case $method in
        equivalence)
            target=(mutant_proof MUTANT_TOP="$top" MUTANT_CLOCKS="${first//,/ }" MUTANT_RESETS="${second//,/ }"
                    MUTANT_LEVEL="${third:-}")
            ;;
        induction)
            target=(mutant_induction MUTANT_TOP="$top" MUTANT_MODULE="$first" MUTANT_INSTANCE="$second"
                    MUTANT_CHANGED="$third" MUTANT_INVARIANTS="$fourth")
            ;;
        *)
            echo "FAIL  $mutant  unknown method $method"
            status=1
            continue
            ;;
    esac
    begin=$SECONDS
    if make --no-print-directory "${target[@]}" MUTANT_WORK="$dir" > "$dir/proof.log" 2>&1; then
        printf 'PASS  %-13s %-12s %-16s %5d s\n' "$mutant" "$method" "$top" $((SECONDS - begin))
    else
        printf 'FAIL  %-13s %-12s %-16s %5d s  (see %s)\n' "$mutant" "$method" "$top" \
            $((SECONDS - begin)) "$dir/proof.log"
        tail -n 6 "$dir/proof.log" | sed 's/^/      /'
        status=1
    fi
done

exit $status
