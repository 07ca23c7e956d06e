#!/usr/bin/env bash
# Installed tools check

# check that every tool of the flow is on the path
status=0
for command in gatesyn laypnr poppy eqcheck signoff verilator openroad klayout; do
    if command -v "$command" > /dev/null; then
        echo "tools: $command found"
    else
        echo "tools: $command is not installed"
        status=1
    fi
done
exit $status
