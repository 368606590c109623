#!/bin/sh
# ----------------------------------------------------------------
# platform.sh : run-time ASAP7 platform without withdrawn SRAMs
# ----------------------------------------------------------------
set -eu

source_dir=${FLOW_HOME:?FLOW_HOME must name the flow scripts}/platforms/asap7
target_dir=${1:-build/platform}
shift $(( $# > 0 ))
withdrawn_list=${*:-fakeram7_256x256}

# Fresh copy
work_dir=$target_dir.partial
rm -rf "$work_dir"
mkdir -p "$(dirname "$target_dir")"
cp -a "$source_dir" "$work_dir"

for withdrawn in $withdrawn_list; do
    # Views of the withdrawn macro
    find "$work_dir" -name "*$withdrawn*" -print -exec rm -f {} +

    # Lists that name it
    grep -rl --binary-files=without-match "$withdrawn" "$work_dir" | while read -r listed; do
        sed -i "/$withdrawn/d" "$listed"
        echo "removed $withdrawn from $listed"
    done
done

# Nothing else may differ from the kit
withdrawn_lines=$(echo "$withdrawn_list" | tr ' ' '|')
diff -rq "$source_dir" "$work_dir" | while read -r line; do
    case $line in
        "Only in $source_dir"*)
            name=${line##*: }
            echo "$name" | grep -Eq "^($withdrawn_lines)\." || {
                echo "platform.sh: unexpected difference: $line" >&2
                exit 1
            } ;;
        "Files $source_dir/"*" differ")
            kit_file=${line#Files }
            kit_file=${kit_file%% and *}
            copy_file=$work_dir/${kit_file#"$source_dir"/}
            if diff "$kit_file" "$copy_file" | grep '^[<>]' | grep -Eqv "^< .*($withdrawn_lines)"; then
                echo "platform.sh: $copy_file differs from the kit beyond $withdrawn_list" >&2
                exit 1
            fi ;;
        *)
            echo "platform.sh: unexpected difference: $line" >&2
            exit 1 ;;
    esac
done
for withdrawn in $withdrawn_list; do
    if grep -rq "$withdrawn" "$work_dir"; then
        echo "platform.sh: $withdrawn is still named in $work_dir" >&2
        exit 1
    fi
done

rm -rf "$target_dir"
mv "$work_dir" "$target_dir"
echo "platform.sh: $target_dir holds the kit without $withdrawn_list"
