#!/bin/sh
# Rewrite a stamp file only when the hash of its inputs changes

set -e
stamp=$1
shift
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "stamp: missing input $file" >&2
        exit 1
    fi
done

# Hash names and contents together, with names taken from the project root and then from the build folder, so that
# a level's folder can move to another build folder or checkout and keep its stamps
hash=$(for file in "$@"; do
    name=${file#"${PROJECT_ROOT:-}"/}
    printf '%s\n' "${name#"${BUILD_ROOT:-build}"/}"
    cat "$file"
done | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
    mkdir -p "$(dirname "$stamp")"
    echo "$hash" > "$stamp"
    echo "stamp: inputs of $stamp changed"
fi
