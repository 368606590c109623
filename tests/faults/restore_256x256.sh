#!/bin/sh
# ----------------------------------------------------------------
# restore_256x256.sh : withdrawn 256x256 SRAM back in the platform
# ----------------------------------------------------------------
# Test damage for the sign-off fault check. Every kit view of the
# withdrawn macro is copied back into the given platform folder, which
# must be the copy's and never the real build's.
set -eu

kit=${FLOW_HOME:?FLOW_HOME must name the flow scripts}/platforms/asap7
platform=${1:?platform folder of the copy}

views=$(cd "$kit" && find . -name '*256x256*')
if [ -z "$views" ]; then
    echo "restore_256x256: the kit holds no 256x256 view" >&2
    exit 1
fi

for view in $views; do
    mkdir -p "$platform/$(dirname "$view")"
    cp "$kit/$view" "$platform/$view"
    echo "restore_256x256: $platform/${view#./}"
done
