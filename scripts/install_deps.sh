#!/usr/bin/env bash
set -euo pipefail

# tools the build runs, which come with the machine image
for tool in make python3 verilator yosys openroad signoff; do
    if ! command -v "$tool" >/dev/null; then
        echo "missing tool: $tool" >&2
        exit 1
    fi
done

# debian packages
packages=(tcllib patch)
missing=()
for package in "${packages[@]}"; do
    dpkg -s "$package" >/dev/null 2>&1 || missing+=("$package")
done
if [ "${#missing[@]}" -gt 0 ]; then
    apt-get update -qq
    DEBIAN_FRONTEND=noninteractive apt-get install -y -qq "${missing[@]}"
fi

# python packages of the scripts
for module in matplotlib; do
    if ! python3 -c "import $module" 2>/dev/null; then
        python3 -m pip install --quiet "$module"
    fi
done
