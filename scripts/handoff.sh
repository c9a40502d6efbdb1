#!/bin/bash
set -uo pipefail
level=$1
out=$2
database=$3
report=$4
shift 4
entries=("$@")
if [ ${#entries[@]} -eq 0 ] || [ $((${#entries[@]} % 3)) -ne 0 ]; then
    echo "handoff: $level: views must come as VIEW FILE SOURCE triples" >&2
    exit 2
fi

# CHECKOUT
commit=$(git rev-parse HEAD 2>/dev/null || echo unknown)
changed=$(git status --porcelain 2>/dev/null | wc -l)
if [ "$commit" = unknown ]; then
    tree="not a git checkout"
elif [ "$changed" -eq 0 ]; then
    tree=clean
else
    tree="modified ($changed paths)"
fi

# SIGN-OFF VERDICT
# The hand-off goes on from the best routed database when sign-off has not
# passed, so the verdict is recorded and does not stop the collection.
gds_source=
for ((i = 0; i < ${#entries[@]}; i += 3)); do
    if [ "${entries[i]}" = gds ]; then
        gds_source=${entries[i + 2]}
    fi
done
if [ -f "$report" ]; then
    signoff=$(python3 - "$report" "$gds_source" <<'PYTHON'
import hashlib, json, pathlib, sys
report = json.loads(pathlib.Path(sys.argv[1]).read_text())
verdict = report.get("verdict", "unknown") + (" (early run)" if report.get("early") else "")
gds = pathlib.Path(sys.argv[2]).resolve()
judged = [sha for name, sha in report.get("inputs", {}).items() if pathlib.Path(name).resolve() == gds]
if not judged:
    on = "GDS not among its inputs"
elif gds.is_file():
    digest = hashlib.sha256()
    with gds.open("rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    on = "on this GDS" if digest.hexdigest() == judged[0] else "on another GDS"
else:
    on = "on a GDS that is gone"
print(f"{verdict} {on}, {sys.argv[1]}")
PYTHON
    ) || signoff="unreadable report $report"
else
    signoff="no report at $report"
fi

# VIEWS
# A built view older than its level's final database was made from an
# earlier layout, so it counts as missing.
rows=()
faults=()
database_state=$database
if [ ! -f "$database" ]; then
    faults+=("final database: $database is missing")
    database_state="$database (missing)"
fi
for ((i = 0; i < ${#entries[@]}; i += 3)); do
    view=${entries[i]}
    file=${entries[i + 1]}
    source=${entries[i + 2]}
    if [ -z "$source" ]; then
        faults+=("$view: no file is named")
        rows+=("$view $file missing - (none named)")
    elif [ ! -s "$source" ]; then
        faults+=("$view: $source is missing or empty")
        rows+=("$view $file missing - $source")
    elif [[ $source == build/* || $source == "$PWD"/build/* ]] && [ "$source" -ot "$database" ]; then
        faults+=("$view: $source is older than $database")
        rows+=("$view $file stale - $source")
    else
        rows+=("$view $file found - $source")
    fi
done

write_manifest() {
    {
        echo "level $level"
        echo "commit $commit"
        echo "work_tree $tree"
        echo "database $database_state"
        echo "signoff $signoff"
        echo "complete $2"
        echo "# view file sha256 commit source"
        printf '%s\n' "${rows[@]}"
    } > "$1"
}

# INCOMPLETE SET
# Nothing is copied, and an earlier hand-off of the level is removed, so no
# partial or mixed set is left behind. The manifest alone stays.
rm -rf "$out" "$out.part"
mkdir -p "$out"
if [ ${#faults[@]} -ne 0 ]; then
    write_manifest "$out/MANIFEST" "no (${#faults[@]} missing or stale)"
    printf "handoff: $level: %s\n" "${faults[@]}" >&2
    echo "handoff: $level: FAIL, nothing copied; the manifest is $out/MANIFEST" >&2
    exit 1
fi

# COPY
# Each checksum is taken on the copy, because the build folder may still be
# written while the hand-off runs.
mkdir -p "$out.part"
for ((i = 0; i < ${#rows[@]}; i++)); do
    read -r view file _ _ source <<< "${rows[i]}"
    if ! cp -p "$source" "$out.part/$file"; then
        echo "handoff: $level: cannot copy $source" >&2
        rm -rf "$out.part"
        exit 1
    fi
    sha=$(sha256sum "$out.part/$file" | cut -d ' ' -f 1)
    rows[i]="$view $file $sha $commit $source"
done
write_manifest "$out.part/MANIFEST" yes
rm -rf "$out"
mv "$out.part" "$out"
echo "handoff: $level: ${#rows[@]} files in $out, commit $commit, work tree $tree, signoff $signoff"
