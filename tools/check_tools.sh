#!/bin/bash
# Every missing tool is named before the check fails.
missing=0
for tool in signoff gatesyn laypnr openroad verilator poppy eqcheck klayout make python3; do
    if ! command -v "$tool" >/dev/null; then
        echo "missing tool: $tool"
        missing=1
    fi
done
exit $missing
