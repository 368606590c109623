#!/bin/sh
# ----------------------------------------------------------------
# check_no_256x256.sh : no 256x256 SRAM in netlists, layouts, platform
# ----------------------------------------------------------------
# Arguments are netlists (.v), layouts (.def, .def.gz, .odb) or platform
# folders. Any name that holds 256x256 counts, so that a renamed copy of
# the withdrawn macro is caught as well.
set -u

pattern='256x256'
failed=0

if [ $# -eq 0 ]; then
    echo "check_no_256x256: FAIL, nothing to check" >&2
    exit 1
fi

for target in "$@"; do
    if [ -d "$target" ]; then
        hits=$( (find "$target" -name "*$pattern*"
                 grep -rla "$pattern" "$target"
                 find "$target" -name '*.gz' -exec zgrep -l "$pattern" {} +) | sort -u)
        for hit in $hits; do
            echo "check_no_256x256: FAIL, $hit holds a $pattern view" >&2
            failed=1
        done
        [ -z "$hits" ] && echo "check_no_256x256: ok, $target"
    elif [ -s "$target" ]; then
        case $target in
            *.gz) hits=$(zgrep -n "$pattern" "$target") ;;
            *.odb) hits=$(grep -ac "$pattern" "$target" | grep -v '^0$') ;;
            *) hits=$(grep -n "$pattern" "$target") ;;
        esac
        if [ -n "$hits" ]; then
            echo "check_no_256x256: FAIL, $target names a $pattern macro:" >&2
            echo "$hits" | head -5 >&2
            failed=1
        else
            echo "check_no_256x256: ok, $target"
        fi
    else
        echo "check_no_256x256: FAIL, $target is missing or empty" >&2
        failed=1
    fi
done

exit $failed
