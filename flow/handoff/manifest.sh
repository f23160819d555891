#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# manifest.sh
# Hand-off manifest of one level's views
# -----------------------------------------------------------------------------
set -euo pipefail

# Verify
# With --verify, every view listed must still have the size and checksum
# that the manifest gives.
if [[ ${1:-} == --verify ]]; then
    folder=${2:?folder}
    [[ -s $folder/manifest.txt ]] || { echo "manifest: $folder/manifest.txt is missing" >&2; exit 1; }
    faults=0
    while read -r view bytes sum commit; do
        if [[ ! -f $folder/$view || $(stat -c %s "$folder/$view") != "$bytes" \
              || $(sha256sum < "$folder/$view" | cut -d' ' -f1) != "$sum" ]]; then
            echo "manifest: $folder/$view differs from its manifest entry" >&2
            faults=$((faults + 1))
        fi
    done < <(grep -v -E '^(#|file )' "$folder/manifest.txt")
    exit $((faults > 0))
fi

folder=${1:?folder}
title=${2:?title}
shift 2
sources=()
while [[ $# -gt 0 && $1 != -- ]]; do
    sources+=("$1")
    shift
done
[[ ${1:-} == -- ]] && shift
views=("$@")
[[ ${#views[@]} -gt 0 ]] || { echo "manifest: no view named" >&2; exit 1; }

# Every view must be there and hold data
missing=0
for view in "${views[@]}"; do
    if [[ ! -s $folder/$view ]]; then
        echo "manifest: $folder/$view is missing or empty" >&2
        missing=$((missing + 1))
    fi
done
unlisted=$(cd "$folder" && for file in *; do
    [[ $file == manifest.txt ]] && continue
    printf '%s\n' "${views[@]}" | grep -q -x -F "$file" || printf '%s ' "$file"
done)
if [[ -n $unlisted ]]; then
    echo "manifest: files in $folder that no view names: $unlisted" >&2
    missing=$((missing + 1))
fi
((missing == 0)) || exit 1

# Commit of the sources
# A working tree that differs from the commit in what builds the views is
# marked, and the differing files are listed.
commit=$(git rev-parse --short=12 HEAD)
changed=$(git status --porcelain -- rtl constraints flow scripts tools signoff designs design.json eco | cut -c4-)
[[ -z $changed ]] || commit="$commit+modified"

{
    echo "# $title"
    echo "# commit $commit"
    for file in $changed; do echo "# modified $file"; done
    for source in "${sources[@]}"; do
        echo "# from $source $(sha256sum < "$source" | cut -d' ' -f1)"
    done
    printf '%-26s %12s  %-64s  %s\n' file bytes sha256 commit
    for view in "${views[@]}"; do
        printf '%-26s %12d  %-64s  %s\n' "$view" "$(stat -c %s "$folder/$view")" \
            "$(sha256sum < "$folder/$view" | cut -d' ' -f1)" "$commit"
    done
} > "$folder/manifest.txt"
echo "manifest: ${#views[@]} views in $folder/manifest.txt, commit $commit"
