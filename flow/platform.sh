#!/bin/sh
# ----------------------------------------------------------------
# platform.sh : run-time ASAP7 platform without the 256x256 SRAM
# ----------------------------------------------------------------
set -eu

source_dir=${FLOW_HOME:?FLOW_HOME must name the flow scripts}/platforms/asap7
target_dir=${1:-build/platform}
withdrawn=fakeram7_256x256

# Fresh copy
work_dir=$target_dir.partial
rm -rf "$work_dir"
mkdir -p "$(dirname "$target_dir")"
cp -a "$source_dir" "$work_dir"

# Views of the withdrawn macro
find "$work_dir" -name "*$withdrawn*" -print -exec rm -f {} +

# Lists that name it
grep -rl --binary-files=without-match "$withdrawn" "$work_dir" | while read -r listed; do
    sed -i "/$withdrawn/d" "$listed"
    echo "removed $withdrawn from $listed"
done

# Nothing else may differ from the kit
diff -rq "$source_dir" "$work_dir" | while read -r line; do
    case $line in
        "Only in $source_dir"*": $withdrawn."*) ;;
        "Files $source_dir/"*" differ")
            kit_file=${line#Files }
            kit_file=${kit_file%% and *}
            copy_file=$work_dir/${kit_file#"$source_dir"/}
            if diff "$kit_file" "$copy_file" | grep '^[<>]' | grep -qv "^< .*$withdrawn"; then
                echo "platform.sh: $copy_file differs from the kit beyond $withdrawn" >&2
                exit 1
            fi ;;
        *)
            echo "platform.sh: unexpected difference: $line" >&2
            exit 1 ;;
    esac
done
if grep -rq "$withdrawn" "$work_dir"; then
    echo "platform.sh: $withdrawn is still named in $work_dir" >&2
    exit 1
fi

rm -rf "$target_dir"
mv "$work_dir" "$target_dir"
echo "platform.sh: $target_dir holds the kit without $withdrawn"
