#!/usr/bin/env bash
# ==============================================================
# ci-tools.sh
# Presence and versions of the four flow tools
# ==============================================================
set -uo pipefail

missing=()
for tool in gatesyn laypnr poppy eqcheck; do
    command -v "$tool" >/dev/null 2>&1 || missing+=("$tool")
done
if [ ${#missing[@]} -gt 0 ]; then
    echo "ci-tools: missing from PATH: ${missing[*]} (synthesis gatesyn, layout laypnr, simulation poppy, equivalence eqcheck)" >&2
    exit 1
fi

# Versions
status=0
for command in "gatesyn --version" "laypnr -version" "poppy --version" "eqcheck --version"; do
    if version=$($command 2>&1 | grep -v '^\s*$' | head -1) && [ -n "$version" ]; then
        printf 'ci-tools: %-8s %s\n' "${command%% *}" "$version"
    else
        echo "ci-tools: ${command%% *} is on PATH but printed no version" >&2
        status=1
    fi
done
exit $status
