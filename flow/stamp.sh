#!/usr/bin/env bash
# usage: stamp.sh STAMP INPUT...
# The stamp holds the hashes of the inputs and is replaced only when they differ, so
# that its date moves only when an input's content does.
set -euo pipefail

stamp="$1"
shift
build="${BUILD_DIR:-build}"

# names relative to the build folder and the kit, so that a moved folder keeps its stamps
hashes=$(sha1sum -- "$@" | while read -r hash name; do
    name="${name/#"$build"\//build/}"
    if [ -n "${FLOW_HOME:-}" ]; then
        name="${name/#"$FLOW_HOME"\//\$FLOW_HOME/}"
    fi
    echo "$hash  $name"
done)

if [ ! -f "$stamp" ] || [ "$hashes" != "$(cat "$stamp")" ]; then
    mkdir -p "$(dirname "$stamp")"
    temporary=$(mktemp "$stamp.XXXXXX")
    echo "$hashes" > "$temporary"
    chmod a+r "$temporary"
    mv -f "$temporary" "$stamp"
fi
echo "$stamp"
